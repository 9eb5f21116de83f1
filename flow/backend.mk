# BACKEND CHECKPOINTS
SCAN_ODB := $(FLOW_BUILD)/scan.odb
CTS_ODB := $(FLOW_BUILD)/cts.odb
ROUTED_ODB := $(FLOW_BUILD)/routed.odb
ECO_ODB := $(FLOW_BUILD)/eco.odb
FINAL_ODB := $(FLOW_BUILD)/final.odb
SIGNOFF_ODB := $(FLOW_BUILD)/signoff.odb
FINAL_GDS := $(FLOW_BUILD)/signoff.gds
KLAYOUT ?= klayout

SCAN_SDC := constraints/func.sdc constraints/scan.sdc

# The detailed router grew to 48 GB with the C library's allocator in run W6. The route stage takes
# jemalloc where the machine has it. Whether the allocator changes the route was not compared.
ROUTE_MALLOC ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

.PHONY: scan cts route eco eco-vt gds

scan: $(SCAN_ODB)
cts: $(CTS_ODB)
route: $(ROUTED_ODB)
eco: $(FINAL_ODB)
eco-vt: $(SIGNOFF_ODB)
gds: $(FINAL_GDS)

# STAGES
$(SCAN_ODB): $(PLACED_ODB) flow/scan.tcl $(FLOW_COMMON) $(SCAN_SDC)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/scan.tcl,scan)

$(CTS_ODB): $(SCAN_ODB) flow/cts.tcl $(FLOW_COMMON) $(SCAN_SDC)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/cts.tcl,cts)

# grt.odb, route.odb (before the fill), routed.def, routed.v and routed.spef come with routed.odb.
$(ROUTED_ODB): $(CTS_ODB) flow/route.tcl flow/repair.tcl $(FLOW_COMMON) $(SCAN_SDC)
	$(call run_stage,LD_PRELOAD=$(ROUTE_MALLOC) $(OPENROAD) -no_init -exit flow/route.tcl,route)

# The ECO repairs the routed database on its extracted wires, and the ECO route routes what it
# touched; final.def, final.v and final.spef come with final.odb.
$(ECO_ODB): $(ROUTED_ODB) flow/eco.tcl flow/repair.tcl flow/port_skew.tcl $(FLOW_COMMON) $(SCAN_SDC)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/eco.tcl,eco)

# HOLD_WIRES=1 routes only the nets that the ECO left without wires, every other wire held as it
# is (flow/eco_held.tcl, then scripts/def_splice.py); otherwise every signal net is routed again.
HOLD_WIRES ?= 0
$(FINAL_ODB): $(ECO_ODB) flow/eco_route.tcl flow/eco_held.tcl scripts/def_splice.py $(FLOW_COMMON) $(SCAN_SDC)
ifeq ($(HOLD_WIRES),1)
	$(call run_stage,LD_PRELOAD=$(ROUTE_MALLOC) $(OPENROAD) -no_init -exit flow/eco_held.tcl,eco_held)
	$(call run_stage,$(PYTHON) scripts/def_splice.py $(FLOW_BUILD)/eco.def $(FLOW_BUILD)/eco_held.def $(FLOW_BUILD)/eco_spliced.def,def_splice)
	$(call run_stage,HOLD_WIRES=1 $(OPENROAD) -no_init -exit flow/eco_route.tcl,eco_route)
else
	$(call run_stage,LD_PRELOAD=$(ROUTE_MALLOC) $(OPENROAD) -no_init -exit flow/eco_route.tcl,eco_route)
endif

# The last ECO changes threshold voltage flavours only, on the routed wires; signoff.def, signoff.v
# come with signoff.odb, which sign-off reads, and final.spef still holds its parasitics.
$(SIGNOFF_ODB): $(FINAL_ODB) flow/eco_vt.tcl flow/repair.tcl $(FLOW_COMMON) $(SCAN_SDC)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/eco_vt.tcl,eco_vt)

$(FINAL_GDS): $(SIGNOFF_ODB) scripts/write_gds.py
	$(call run_stage,$(KLAYOUT) -zz -r scripts/write_gds.py,gds)
