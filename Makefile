SIGNOFF ?= signoff
CONFIG = signoff/dba.toml
ECO_CONFIG = signoff/dba_eco.toml
PYTHON ?= python3
FLOW = $(MAKE) --no-print-directory -f tools/flow.mk
ECO = $(MAKE) --no-print-directory -f tools/eco.mk
FINISH = $(MAKE) --no-print-directory -f tools/finish.mk
FINISH_CONFIG = signoff/dba_finish.toml
METAL = $(MAKE) --no-print-directory -f tools/metal.mk
METAL_CONFIG = signoff/dba_metal.toml
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OUT = build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=
CLOCK_SPEFS = CLOCK_SPEF_SLOW=build/flow/clocks/slow.spef CLOCK_SPEF_FAST=build/flow/clocks/fast.spef
# the clock measurement and the clock-pair table of make signoff read the sign-off run's own extraction
SIGNOFF_SPEFS = CLOCK_SPEF_SLOW=$(OUT)/dba/parasitics/ss_100C_1v60.spef CLOCK_SPEF_FAST=$(OUT)/dba/parasitics/ff_n40C_1v95.spef
ECO_SIGNOFF_SPEFS = ECO_CLOCK_SPEF_SLOW=$(OUT)/dba_eco/parasitics/ss_100C_1v60.spef \
  ECO_CLOCK_SPEF_FAST=$(OUT)/dba_eco/parasitics/ff_n40C_1v95.spef
FINISH_SIGNOFF_SPEFS = FINISH_CLOCK_SPEF_SLOW=$(OUT)/dba_finish/parasitics/ss_100C_1v60.spef \
  FINISH_CLOCK_SPEF_FAST=$(OUT)/dba_finish/parasitics/ff_n40C_1v95.spef
METAL_SIGNOFF_SPEFS = METAL_CLOCK_SPEF_SLOW=$(OUT)/dba_metal/parasitics/ss_100C_1v60.spef \
  METAL_CLOCK_SPEF_FAST=$(OUT)/dba_metal/parasitics/ff_n40C_1v95.spef

.PHONY: ci gating function function-eco function-metal function-ci eco-bench-frozen synth floorplan place image final \
  flowcheck flowcheck-tests equiv early floorplan-check own-tests tools-present signoff own-checks eco-layout \
  eco-own-checks finish-layout finish-own-checks finish-fill-timing metal-layout metal-own-checks metal-fill-timing \
  eco-mutants metal-mutants handoff handoff-tests chip-sta chip-sta-tests clean

# continuous integration
ci: function-ci eco-bench-frozen place flowcheck flowcheck-tests equiv early floorplan-check own-tests gating

# function checks of release 1.2 and of release 1.5, whose sources hold the change of release 1.3, side by
# side, four jobs each; make signoff still runs those of release 1.3
FUNCTION_CHECKS = lock,design,bench,mutants,coverage

function-ci:
	$(METAL) metal-sources
	@mkdir -p $(OUT)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) -j 4 --out $(OUT)/function \
	  > $(OUT)/function.log 2>&1 & frozen=$$!; \
	$(SIGNOFF) run $(METAL_CONFIG) --only $(FUNCTION_CHECKS) -j 4 --out $(OUT)/function-metal \
	  > $(OUT)/function-metal.log 2>&1 & change=$$!; \
	wait $$frozen || status=1; \
	wait $$change || status=1; \
	cat $(OUT)/function.log $(OUT)/function-metal.log; \
	exit $$status

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/function

function-eco:
	$(ECO) eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(OUT)/function-eco

function-metal:
	$(METAL) metal-sources
	$(SIGNOFF) run $(METAL_CONFIG) --only lock,design,bench --out $(OUT)/function-metal

# each patched testbench fails on the RTL before its change where it tests the change: release 1.3's on the
# frozen RTL, release 1.5's on the RTL of release 1.4
eco-bench-frozen:
	@status=0; \
	$(ECO) eco-bench-frozen || status=1; \
	$(METAL) metal-bench-frozen || status=1; \
	exit $$status

# mutant draws on the modules that the change touches, the others kept as written (not in ci)
ECO_MUTANT_CONFIG = signoff/dba_eco_mutants.toml
ECO_MUTANT_SEEDS = 105 166 170 253

eco-mutants:
	$(ECO) eco-sources
	@mkdir -p $(OUT)
	@failed=""; \
	for seed in $(ECO_MUTANT_SEEDS); do \
	  $(SIGNOFF) run $(ECO_MUTANT_CONFIG) --only mutants --seed $$seed -j 4 --out $(OUT)/eco-mutants-$$seed \
	    || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant draws failed, seeds:$$failed"; exit 1; fi; \
	echo "mutant draws passed, seeds: $(ECO_MUTANT_SEEDS)"

# mutant draws that fall only into the sequencer, on the release 1.5 sources (not in ci)
METAL_MUTANT_CONFIG = signoff/dba_metal_mutants.toml
METAL_MUTANT_SEEDS = 1 2 3 4

metal-mutants:
	$(METAL) metal-sources
	@mkdir -p $(OUT)
	@failed=""; \
	for seed in $(METAL_MUTANT_SEEDS); do \
	  $(SIGNOFF) run $(METAL_MUTANT_CONFIG) --only mutants --seed $$seed -j 4 --out $(OUT)/metal-mutants-$$seed \
	    || failed="$$failed $$seed"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant draws failed, seeds:$$failed"; exit 1; fi; \
	echo "mutant draws passed, seeds: $(METAL_MUTANT_SEEDS)"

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
	$(KLAYOUT_PYTHON) scripts/test_compare_masks.py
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

# the change of release 1.3 on the frozen layout, and the own checks of its layout
eco-layout:
	$(ECO) eco-layout

eco-own-checks:
	$(ECO) eco-own-checks

# the finishing stage of release 1.4 on the change's layout, its own checks and the fill's effect on timing
finish-layout:
	$(FINISH) finish-layout

finish-own-checks:
	$(FINISH) finish-own-checks

finish-fill-timing:
	$(FINISH) finish-fill-timing

# the metal-only change of release 1.5 on the finished layout, its own checks and the fill's effect on timing
metal-layout:
	$(METAL) metal-layout

metal-own-checks:
	$(METAL) metal-own-checks

metal-fill-timing:
	$(METAL) metal-fill-timing

# Each later layout is built after the checks of the one it starts from, and
# the final DEFs of releases 1.2, 1.3 and 1.4 must be those of their release
# runs (flow/release_defs.sha256). When
# a layout fails, its sign-off and own checks have nothing to judge and count
# as failed.
signoff: final
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(OUT)/dba || status=1; \
	$(MAKE) --no-print-directory own-checks CLOCK_SPEFS="$(SIGNOFF_SPEFS)" || status=1; \
	if $(ECO) eco-layout; then \
	  $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(OUT)/dba_eco || status=1; \
	  $(ECO) eco-own-checks $(ECO_SIGNOFF_SPEFS) || status=1; \
	  if $(FINISH) finish-layout; then \
	    $(SIGNOFF) run $(FINISH_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(OUT)/dba_finish || status=1; \
	    $(FINISH) finish-own-checks $(FINISH_SIGNOFF_SPEFS) || status=1; \
	    $(FINISH) finish-fill-timing || status=1; \
	    sha256sum -c flow/release_defs.sha256 || status=1; \
	    if $(METAL) metal-layout; then \
	      $(SIGNOFF) run $(METAL_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(OUT)/dba_metal || status=1; \
	      $(METAL) metal-own-checks $(METAL_SIGNOFF_SPEFS) || status=1; \
	      $(METAL) metal-fill-timing || status=1; \
	    else \
	      echo "the change's layout of release 1.5 failed, so its sign-off and own checks did not run"; status=1; \
	    fi; \
	  else \
	    echo "the finished layout failed, so its sign-off and own checks and release 1.5 did not run"; status=1; \
	  fi; \
	else \
	  echo "the change's layout failed, so its sign-off and own checks and the finishing stage did not run"; status=1; \
	fi; \
	exit $$status

# hand-off views of release 1.5 from the change's layout, with the check that its abstract is that of release 1.2
handoff:
	$(METAL) metal-layout
	$(METAL) metal-handoff

handoff-tests:
	$(METAL) metal-handoff-tests

# four copies in a small top, timed with the chip SDCs on the hand-off views of release 1.5
HANDOFF ?= build/handoff
CHIP_STA ?= build/chip-sta
CELL_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHIP_SDC_FUNC = constraints/chip/dba_x4_func.sdc
CHIP_SDC_SHIFT = constraints/chip/dba_x4_shift.sdc
CHIP_SDC_CAPTURE = constraints/chip/dba_x4_capture.sdc

chip-sta:
	$(METAL) metal-handoff-views HANDOFF=$(HANDOFF)
	$(PYTHON) scripts/chip_sta.py --handoff $(HANDOFF) --cell-libs $(CELL_LIB_DIR) \
	  --sdc func=$(CHIP_SDC_FUNC) --sdc shift=$(CHIP_SDC_SHIFT) --sdc capture=$(CHIP_SDC_CAPTURE) \
	  --work $(CHIP_STA)/run

# each multicycle of func and each timing control of capture dropped in turn, a misspelt pin and a chip input
# without a budget must fail
chip-sta-tests:
	$(METAL) metal-handoff-views HANDOFF=$(HANDOFF)
	$(PYTHON) tests/chip/run.py --func-sdc $(CHIP_SDC_FUNC) --shift-sdc $(CHIP_SDC_SHIFT) \
	  --capture-sdc $(CHIP_SDC_CAPTURE) \
	  --handoff $(HANDOFF) --cell-libs $(CELL_LIB_DIR) --work $(CHIP_STA)/tests

clean:
	rm -rf build/flow build/signoff build/handoff build/handoff-tests build/chip-sta build/eco-checks build/eco \
	  build/finish build/finish-checks build/metal build/metal-checks
