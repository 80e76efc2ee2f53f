SIGNOFF ?= signoff
CONFIG = signoff/dba.toml
PYTHON ?= python3
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk
OUT = build/signoff

.PHONY: ci function synth floorplan place image flowcheck flowcheck-tests equiv early floorplan-check tools-present clean

# continuous integration
ci: function place flowcheck flowcheck-tests equiv early floorplan-check

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/function

# flow through placement
synth floorplan place image:
	$(FLOW) $@

flowcheck flowcheck-tests equiv tools-present:
	$(FLOW) $@

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/def/3_place.def --out $(OUT)/early

floorplan-check: place
	$(FLOW) check
	$(PYTHON) scripts/test_check_floorplan.py

clean:
	rm -rf build/flow build/signoff
