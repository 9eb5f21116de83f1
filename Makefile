SHELL := /bin/bash
THREADS ?= 4
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/kadina.toml

UNITS := kadina_routing_unit kadina_record_ingest kadina_index_expander kadina_bank_picker \
         kadina_staging_writer kadina_drain kadina_mbist kadina_reg_bridge

.PHONY: all ci units model vectors bench design-check signoff clean

all: place

include flow/flow.mk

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
