# FLOW SETTINGS
FLOW_BUILD ?= build/flow
THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SIGNOFF_CONFIG ?= signoff/kadina.toml
export FLOW_BUILD THREADS RTL_FILES

OPENROAD ?= openroad
YOSYS ?= yosys
FLOW_LOGS := $(FLOW_BUILD)/logs

SYNTH_NETLIST := $(FLOW_BUILD)/synth.v
FLOORPLAN_ODB := $(FLOW_BUILD)/floorplan.odb
PDN_ODB := $(FLOW_BUILD)/pdn.odb
PLACED_ODB := $(FLOW_BUILD)/place.odb

FLOW_COMMON := flow/settings.tcl flow/common.tcl
FLOW_SDC := constraints/func.sdc

# Each stage keeps its log, and a failure prints the end of it.
define run_stage
	@mkdir -p $(FLOW_LOGS)
	$(1) > $(FLOW_LOGS)/$(2).log 2>&1 || { tail -30 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan pdn place check-floorplan early

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_ODB)
pdn: $(PDN_ODB)
place: $(PLACED_ODB)

# STAGES
$(SYNTH_NETLIST): $(RTL_FILES) flow/synth.tcl flow/settings.tcl
	$(call run_stage,$(YOSYS) -c flow/synth.tcl,synth)

$(FLOORPLAN_ODB): $(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/floorplan.tcl,floorplan)

$(PDN_ODB): $(FLOORPLAN_ODB) flow/pdn.tcl scripts/bump_map.py $(FLOW_COMMON)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/pdn.tcl,pdn)

$(PLACED_ODB): $(PDN_ODB) flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/place.tcl,place)

# CHECKS
check-floorplan: $(PLACED_ODB)
	$(OPENROAD) -no_init -exit flow/check_floorplan.tcl

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)
