SIGNOFF ?= signoff
CONFIG = signoff/dba.toml
PYTHON ?= python3
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk
OUT = build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
CLOCK_SPEFS = CLOCK_SPEF_SLOW=build/flow/clocks/slow.spef CLOCK_SPEF_FAST=build/flow/clocks/fast.spef
# the clock measurement and the clock-pair table of make signoff read the sign-off run's own extraction
SIGNOFF_SPEFS = CLOCK_SPEF_SLOW=$(OUT)/dba/parasitics/ss_100C_1v60.spef CLOCK_SPEF_FAST=$(OUT)/dba/parasitics/ff_n40C_1v95.spef

.PHONY: ci gating function function-ci synth floorplan place image final flowcheck flowcheck-tests equiv early \
  floorplan-check own-tests tools-present signoff own-checks handoff chip-sta chip-sta-tests clean

# continuous integration
ci: function-ci place flowcheck flowcheck-tests equiv early floorplan-check own-tests gating

function-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(OUT)/function

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/function

# flow
synth floorplan place image final handoff:
	$(FLOW) $@

flowcheck flowcheck-tests equiv tools-present:
	$(FLOW) $@

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/def/3_place.def --out $(OUT)/early

floorplan-check: place
	$(FLOW) check
	$(PYTHON) scripts/test_check_floorplan.py

# negative tests of the project's own checks that need no routed layout
own-tests:
	$(FLOW) xcheck-tests

# clock gating: the gated RTL against the same RTL with every gate open, the closed share of each gate in the
# workload, and the negative tests of both
GATING_CHECKS = gating-compare gating-compare-tests gate-activity gate-activity-tests

gating:
	@failed=""; \
	for check in $(GATING_CHECKS); do \
	  $(FLOW) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "gating checks failed:$$failed"; exit 1; fi

# sign-off: the layout from the RTL to GDS, the sign-off command, then the project's own checks on its parasitics
OWN_CHECKS = clocks clock-pairs gating-checks chains scan-shift xcheck check-final gating-compare gate-activity \
  clocks-tests gating-checks-tests

own-checks: final
	$(if $(findstring $(OUT),$(CLOCK_SPEFS)),,$(FLOW) clock-spef)
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(FLOW) $$check $(CLOCK_SPEFS) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

signoff: final
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(OUT)/dba || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_SPEFS="$(SIGNOFF_SPEFS)" || status=1; \
	exit $$status

# four copies in a small top, timed with the chip SDCs on the hand-off views of the final layout
HANDOFF ?= build/handoff
CHIP_STA ?= build/chip-sta
CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHIP_SDC_FUNC = constraints/chip/dba_x4_func.sdc
CHIP_SDC_SHIFT = constraints/chip/dba_x4_shift.sdc
CHIP_SDC_CAPTURE = constraints/chip/dba_x4_capture.sdc

chip-sta:
	$(FLOW) handoff-views HANDOFF=$(HANDOFF)
	$(PYTHON) scripts/chip_sta.py --handoff $(HANDOFF) --cell-libs $(CELL_LIB_DIR) \
	  --sdc func=$(CHIP_SDC_FUNC) --sdc shift=$(CHIP_SDC_SHIFT) --sdc capture=$(CHIP_SDC_CAPTURE) \
	  --work $(CHIP_STA)/run

# each multicycle of func and each timing control of capture dropped in turn, a misspelt pin and a chip input
# without a budget must fail
chip-sta-tests:
	$(FLOW) handoff-views HANDOFF=$(HANDOFF)
	$(PYTHON) tests/chip/run.py --func-sdc $(CHIP_SDC_FUNC) --shift-sdc $(CHIP_SDC_SHIFT) \
	  --capture-sdc $(CHIP_SDC_CAPTURE) \
	  --handoff $(HANDOFF) --cell-libs $(CELL_LIB_DIR) --work $(CHIP_STA)/tests

clean:
	rm -rf build/flow build/signoff build/handoff build/handoff-tests build/chip-sta
