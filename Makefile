SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/kadina.toml

UNITS := kadina_routing_unit kadina_record_ingest kadina_index_expander kadina_bank_picker \
         kadina_staging_writer kadina_drain kadina_mbist kadina_reg_bridge

.PHONY: all ci units model vectors bench design-check signoff clean

all: place

include flow/flow.mk
include flow/backend.mk

# UNIT TESTS
units:
	@pass=0; fail=0; \
	for unit in $(UNITS); do \
	    if tests/unit/run.sh $$unit >build/unit_$$unit.log 2>&1; then \
	        pass=$$((pass+1)); echo "unit $$unit: pass"; \
	    else \
	        fail=$$((fail+1)); echo "unit $$unit: FAIL"; tail -5 build/unit_$$unit.log; \
	    fi; \
	done; \
	echo "units: $$pass passed, $$fail failed"; \
	test $$fail -eq 0

# MODEL
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/cycle.py --report

vectors:
	$(PYTHON) model/vectors.py

# SIGN-OFF, FUNCTION GROUP
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

design-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

ci:
	scripts/ci_tests.sh

clean:
	rm -rf build/flow build/unit build/bench build/model

# OWN CHECKS
OPENROAD ?= openroad
CHECK_ODB ?= build/flow/signoff.odb
CHECK_NETLIST ?= build/flow/signoff.v
IR_DIR ?= build/signoff/kadina/ir

.PHONY: latency xcheck check-scan check-slvt check-clock check-power check-ir clock-branches

latency:
	tests/latency/run.sh

xcheck:
	tests/xcheck/run.sh

SCAN_NETLIST ?= build/flow/signoff.v
SCAN_REPORT ?= build/flow/reports/scan_chains.txt

check-scan:
	tests/scan/run.sh $(SCAN_NETLIST) $(SCAN_REPORT)

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(CHECK_ODB) --work build/checks/slvt

check-clock:
	ODB=$(CHECK_ODB) SDC=constraints/func.sdc FLOW_BUILD=build/checks/clock $(OPENROAD) -no_init -exit scripts/check_clock.tcl

# The parasitics of the last sign-off run, which extracts the routed database once and writes
# the same file for each corner; the typical corner's is read, where the power cap is judged.
CHECK_SPEF ?= build/signoff/kadina/parasitics/TT.spef

check-power:
	$(PYTHON) scripts/check_power.py --odb $(CHECK_ODB) --netlist $(CHECK_NETLIST) --spef $(CHECK_SPEF) --work build/checks/power

check-ir:
	$(PYTHON) scripts/check_ir_map.py --ir-dir $(IR_DIR) --nets VDD VSS --out build/checks/ir

# An analysis, not a check: setup and hold slack at SS by clock branch, with the tree's clocks and
# with ideal clocks, on the final database and the last sign-off run's slow-corner parasitics.
BRANCH_SPEF ?= build/signoff/kadina/parasitics/SS.spef

clock-branches:
	ODB=$(CHECK_ODB) SPEF=$(BRANCH_SPEF) OUT=build/checks/clock_branch_slack.txt $(OPENROAD) -no_init -exit scripts/clock_branch_slack.tcl
	ODB=$(CHECK_ODB) SPEF=$(BRANCH_SPEF) OUT=build/checks/clock_branch_slack_ideal.txt IDEAL=1 $(OPENROAD) -no_init -exit scripts/clock_branch_slack.tcl

# BUMP MAP AS USED
# The grid stage generates both files with its strap geometry; rerun after the floorplan or grid changes and commit them.
power-sources: $(PDN_ODB)
	cp $(FLOW_BUILD)/bump_map.csv signoff/bump_map.csv
	cp $(FLOW_BUILD)/power_sources.toml signoff/power_sources.toml

# WHOLE SIGN-OFF
# Rebuilds every stage to GDS, runs the sign-off command, then the project's own checks.
signoff: $(FINAL_GDS)
	signoff run $(SIGNOFF_CONFIG) ; \
	status=$$? ; \
	$(MAKE) -k latency xcheck check-scan check-slvt check-clock check-power check-ir || status=1 ; \
	exit $$status
