SIGNOFF ?= signoff
CONFIG = signoff/dba.toml
FINISH_CONFIG = signoff/dba_finish.toml
PYTHON ?= python3
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk
FINISH = $(MAKE) --no-print-directory -f tools/finish.mk
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OUT = build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
CLOCK_SPEFS = CLOCK_SPEF_SLOW=build/flow/clocks/slow.spef CLOCK_SPEF_FAST=build/flow/clocks/fast.spef
# the clock measurement and the clock-pair table of make signoff read the sign-off run's own extraction
SIGNOFF_SPEFS = CLOCK_SPEF_SLOW=$(OUT)/dba/parasitics/ss_100C_1v60.spef CLOCK_SPEF_FAST=$(OUT)/dba/parasitics/ff_n40C_1v95.spef
FINISH_SIGNOFF_SPEFS = FINISH_CLOCK_SPEF_SLOW=$(OUT)/dba_finish/parasitics/ss_100C_1v60.spef \
  FINISH_CLOCK_SPEF_FAST=$(OUT)/dba_finish/parasitics/ff_n40C_1v95.spef

.PHONY: ci gating gate-variants function function-ci synth floorplan place image final flowcheck flowcheck-tests equiv early \
  floorplan-check own-tests tools-present signoff own-checks finish-layout finish-own-checks finish-fill-timing \
  handoff handoff-tests chip-sta chip-sta-tests clean

# continuous integration
ci: function-ci place flowcheck flowcheck-tests equiv early floorplan-check own-tests gating

FUNCTION_CHECKS = lock,design,bench,mutants,coverage

function-ci:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) -j 8 --out $(OUT)/function

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/function

# the SRAM gate variants that the bench and the wrapper's reset bench must fail (not in ci)
gate-variants:
	$(MAKE) --no-print-directory -f tools/variants.mk gate-variants

# flow
synth floorplan place image final:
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
	$(KLAYOUT_PYTHON) scripts/test_layer_density.py
	$(KLAYOUT_PYTHON) scripts/test_check_fill.py
	$(PYTHON) scripts/test_drc_markers.py
	$(PYTHON) tests/finish/test_hold_nets.py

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

# the finishing stage of release 1.4 on the change's layout, its own checks and the fill's effect on timing
finish-layout:
	$(FINISH) finish-layout

finish-own-checks:
	$(FINISH) finish-own-checks

finish-fill-timing:
	$(FINISH) finish-fill-timing

# The finished layout is built after the checks of the routed one. When it
# fails, its sign-off and own checks have nothing to judge and count as failed.
signoff: final
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(OUT)/dba || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_SPEFS="$(SIGNOFF_SPEFS)" || status=1; \
	if $(FINISH) finish-layout; then \
	  $(SIGNOFF) run $(FINISH_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(OUT)/dba_finish || status=1; \
	  $(FINISH) finish-own-checks $(FINISH_SIGNOFF_SPEFS) || status=1; \
	  $(FINISH) finish-fill-timing || status=1; \
	else \
	  echo "the finished layout failed, so its sign-off and own checks did not run"; status=1; \
	fi; \
	exit $$status

# hand-off views from the finished layout, with the check that its outline and pins are those of release 1.2
handoff:
	$(FINISH) finish-layout
	$(FINISH) finish-handoff

handoff-tests:
	$(FINISH) finish-handoff-tests

# four copies in a small top, timed with the chip SDCs on the hand-off views
HANDOFF ?= build/handoff
CHIP_STA ?= build/chip-sta
CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHIP_SDC_FUNC = constraints/chip/dba_x4_func.sdc
CHIP_SDC_SHIFT = constraints/chip/dba_x4_shift.sdc
CHIP_SDC_CAPTURE = constraints/chip/dba_x4_capture.sdc

chip-sta:
	$(FINISH) finish-handoff-views HANDOFF=$(HANDOFF)
	$(PYTHON) scripts/chip_sta.py --handoff $(HANDOFF) --cell-libs $(CELL_LIB_DIR) \
	  --sdc func=$(CHIP_SDC_FUNC) --sdc shift=$(CHIP_SDC_SHIFT) --sdc capture=$(CHIP_SDC_CAPTURE) \
	  --work $(CHIP_STA)/run

# each multicycle of func and each timing control of capture dropped in turn, a misspelt pin and a chip input
# without a budget must fail
chip-sta-tests:
	$(FINISH) finish-handoff-views HANDOFF=$(HANDOFF)
	$(PYTHON) tests/chip/run.py --func-sdc $(CHIP_SDC_FUNC) --shift-sdc $(CHIP_SDC_SHIFT) \
	  --capture-sdc $(CHIP_SDC_CAPTURE) \
	  --handoff $(HANDOFF) --cell-libs $(CELL_LIB_DIR) --work $(CHIP_STA)/tests

clean:
	rm -rf build/flow build/signoff build/handoff build/handoff-tests build/chip-sta build/finish build/finish-checks \
	  build/gating build/dft
