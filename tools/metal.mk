include $(dir $(lastword $(MAKEFILE_LIST)))finish.mk

# release 1.5: the abandonment term as a metal-only change on the finished release 1.4 layout
METAL_BUILD ?= $(DBA_ROOT)/build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_STAMPS = $(METAL_BUILD)/stamps
METAL_PATCHES = $(addprefix $(DBA_ROOT)/eco/abandonment_,rtl.patch tb.patch)
METAL_VERILOG_FILES = $(patsubst $(DBA_ROOT)/rtl/%,$(METAL_SRC)/rtl/%,$(VERILOG_FILES))

.PHONY: metal-sources

metal-sources: $(METAL_SRC)/applied

# the sources of release 1.3 with the patches of release 1.5 on top
$(METAL_STAMPS)/sources.sum: $(ECO_SRC)/applied FORCE
	$(call digest,$(ECO_PATCHES) $(ECO_FROZEN_SOURCES) $(METAL_PATCHES),)

$(METAL_SRC)/applied: $(METAL_STAMPS)/sources.sum
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(METAL_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "metal: $$(basename $$patch) does not apply"; rm -rf $(METAL_SRC); exit 1; }; \
	done
	touch $@

# the release 1.5 bench fails on the release 1.4 RTL in the runs that hold the abandonment cases, each case of
# the change failing on its own, and passes on the release 1.5 RTL
METAL_BENCH_FAILS ?= map stall
METAL_BENCH_CASES = 'rst_map_n acting 0 cycles from the last hand-over' \
  'rst_map_n acting 2 cycles from the last hand-over' \
  'last hand-over 0 cycles from the abandon point' \
  'last hand-over -2 cycles from the abandon point'

.PHONY: metal-bench-frozen

metal-bench-frozen: $(METAL_SRC)/applied
	$(PYTHON) $(DBA_ROOT)/tests/eco/bench_on_frozen.py --config signoff/dba_metal.toml \
	  --patched build/metal/src/ --frozen build/eco/src/ --frozen-name 'release 1.4 RTL' \
	  --expect-fail $(METAL_BENCH_FAILS) --failing-cases $(METAL_BENCH_CASES) --work $(METAL_BUILD)/bench-on-frozen

# synthesis of the patched RTL with the frozen script, for the proofs and the sign-off's equivalence check
METAL_NETLIST = $(METAL_BUILD)/synth/$(DESIGN_NAME).v

.PHONY: metal-synth

metal-synth: $(METAL_NETLIST)

$(METAL_STAMPS)/synth.sum: $(METAL_SRC)/applied $(VIEWS_DIR)/views.done FORCE
	$(call digest,$(SDC_FILE) $(SLOW_LIB_FILES) $(ADDITIONAL_LEFS) $(DBA_ROOT)/tools/synth.tcl $(METAL_VERILOG_FILES),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(METAL_NETLIST): $(METAL_STAMPS)/synth.sum
	@mkdir -p $(dir $@) $(METAL_BUILD)/reports
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(METAL_BUILD)/reports NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  VERILOG_FILES="$(METAL_VERILOG_FILES)" SDC_FILE=$(SDC_FILE) SDC_READ_DIRS="$(SDC_READ_DIRS)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) TMPDIR=/tmp \
	  $(SYNTH_EXE) $(DBA_ROOT)/tools/synth.tcl > $(METAL_BUILD)/reports/synth.log 2>&1 \
	  || { tail -20 $(METAL_BUILD)/reports/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(METAL_BUILD)/reports/synth.log || true

# the plan: the term's cone in the release 1.4 netlist, the spare gates and nets that rebuild it, their slew at ss
# on the planned routes, and the proof that the edited netlist equals the new synthesis
METAL_PLAN = $(METAL_BUILD)/plan
METAL_SPEF_SLOW = $(FINISH_TIMING)/filled_slow.spef
METAL_PLAN_INPUTS = $(METAL_NETLIST) $(FINISH_NETLIST) $(FINISH_DEF) $(DBA_ROOT)/flow/metal/plan.py \
  $(wildcard $(DBA_ROOT)/flow/eco/*.py)

.PHONY: metal-plan

metal-plan: $(METAL_PLAN)/edits.txt

$(METAL_STAMPS)/plan.sum: $(METAL_STAMPS)/synth.sum $(FINISH_DEF) $(METAL_SPEF_SLOW) FORCE
	$(call digest,$(METAL_PLAN_INPUTS) $(METAL_SPEF_SLOW),)

# the loads of the existing nets come from the extraction of the finished
# layout at ss that the fill-timing table uses
$(METAL_PLAN)/edits.txt: $(METAL_STAMPS)/plan.sum | $(METAL_NETLIST)
	@mkdir -p $(METAL_PLAN)
	$(PYTHON) $(DBA_ROOT)/flow/metal/plan.py --new $(METAL_NETLIST) --database $(FINISH_NETLIST) --def $(FINISH_DEF) \
	  --lef $(SC_LEF) --liberty $(SLOW_LIB_FILES) --spef $(METAL_SPEF_SLOW) \
	  --edits $@.new --report $(METAL_PLAN)/report.json > $(METAL_PLAN)/plan.log 2>&1 \
	  || { cat $(METAL_PLAN)/plan.log; exit 1; }
	cat $(METAL_PLAN)/plan.log
	mv $@.new $@

# the stage's outputs, as the finishing stage names its own
METAL_RESULTS = $(METAL_BUILD)/results
METAL_REPORTS = $(METAL_BUILD)/reports
METAL_ODB = $(METAL_RESULTS)/metal.odb
METAL_DEF = $(METAL_BUILD)/def/$(DESIGN_NAME)_metal.def
METAL_FINAL_NETLIST = $(METAL_BUILD)/final/$(DESIGN_NAME).v
METAL_GDS = $(METAL_BUILD)/gds/$(DESIGN_NAME).gds
METAL_CHAIN_FILE = $(METAL_BUILD)/scan/chains.txt
METAL_THREADS ?= 8

# own checks of the change's layout: those of release 1.4 on its files, the spares that it uses, and the masks
METAL_CHECKS ?= $(DBA_ROOT)/build/metal-checks
METAL_CLOCK_SPEF_SLOW ?= $(METAL_CHECKS)/clocks/slow.spef
METAL_CLOCK_SPEF_FAST ?= $(METAL_CHECKS)/clocks/fast.spef
METAL_LAYOUT_SETTINGS = ECO_LAYOUT_ODB=$(METAL_ODB) ECO_LAYOUT_DEF=$(METAL_DEF) ECO_LAYOUT_NETLIST=$(METAL_FINAL_NETLIST) \
  ECO_LAYOUT_GDS=$(METAL_GDS) ECO_LAYOUT_CHAINS=$(METAL_CHAIN_FILE) ECO_CHECKS=$(METAL_CHECKS) \
  ECO_CLOCK_PAIRS_DOC=$(DBA_ROOT)/doc/clock_pairs_metal.rst ECO_SRC=$(METAL_SRC) ECO_SOURCES_READY= \
  ECO_VERILOG_FILES="$(METAL_VERILOG_FILES)" \
  ECO_CLOCK_SPEF_SLOW=$(METAL_CLOCK_SPEF_SLOW) ECO_CLOCK_SPEF_FAST=$(METAL_CLOCK_SPEF_FAST)
METAL_ECO_CHECKS = eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift eco-xcheck eco-check-final \
  eco-gating-compare eco-gate-activity
METAL_OWN = metal-chains-equal metal-density metal-fill-check metal-spares metal-spares-tests metal-masks \
  metal-masks-tests
METAL_MAKE = $(MAKE) --no-print-directory -f $(DBA_ROOT)/tools/metal.mk

.PHONY: metal-own-checks metal-clock-spef metal-chains-equal metal-density metal-fill-check metal-spares \
  metal-spares-tests metal-masks metal-masks-tests

metal-clock-spef:
	$(ECO_MAKE) eco-clock-spef $(METAL_LAYOUT_SETTINGS)

# the chains of the change are those of release 1.4
metal-chains-equal:
	cmp $(METAL_CHAIN_FILE) $(FINISH_CHAIN_FILE) && echo "chains: PASS, equal to release 1.4's"

metal-density:
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/scripts/layer_density.py $(METAL_GDS) --threads $(METAL_THREADS)

metal-fill-check:
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/scripts/check_fill.py $(METAL_GDS) --threads $(METAL_THREADS) \
	  --filled $(FINISH_FILLED) $(foreach entry,$(FINISH_KEEP_OFF),--keep-off $(entry))

# the spare map of the hand-off marks the spares that the change uses
metal-spares:
	$(PYTHON) $(DBA_ROOT)/scripts/check_spares.py --def $(METAL_DEF) --lef $(FINISH_LEFS) --plan $(FINISH_PLAN)/plan.json \
	  --used $(METAL_PLAN)/edits.txt --map $(DBA_ROOT)/doc/spare_map.rst

metal-spares-tests:
	$(PYTHON) $(DBA_ROOT)/tests/spares/run.py --def $(METAL_DEF) --lef $(FINISH_LEFS) --plan $(FINISH_PLAN)/plan.json \
	  --used $(METAL_PLAN)/edits.txt --before $(FINISH_DEF) --work $(METAL_CHECKS)/spares-tests

# every mask but mcon to met3 equal to release 1.4's
METAL_MASKS = $(METAL_CHECKS)/masks

metal-masks:
	@mkdir -p $(METAL_MASKS)
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/scripts/compare_masks.py $(FINISH_GDS) $(METAL_GDS) --threads $(METAL_THREADS) \
	  > $(METAL_MASKS)/compare.txt; status=$$?; cat $(METAL_MASKS)/compare.txt; exit $$status

metal-masks-tests:
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/tests/masks/run.py $(METAL_GDS) --threads $(METAL_THREADS) --work $(METAL_MASKS)/tests

# every check runs, and the target fails at the end if any failed
metal-own-checks: metal-sources
	@failed=""; \
	$(if $(filter $(METAL_CHECKS)/%,$(METAL_CLOCK_SPEF_SLOW) $(METAL_CLOCK_SPEF_FAST)), \
	  $(METAL_MAKE) metal-clock-spef || failed=" metal-clock-spef";) \
	for check in $(METAL_ECO_CHECKS); do \
	  $(ECO_MAKE) $$check $(METAL_LAYOUT_SETTINGS) || failed="$$failed $$check"; \
	done; \
	for check in $(METAL_OWN); do \
	  $(METAL_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the change's layout failed:$$failed"; exit 1; fi; \
	echo "own checks of the change's layout passed: $(METAL_ECO_CHECKS) $(METAL_OWN)"

# the fill's effect on the change's timing: the layout with its fill against the same layout without it
METAL_TIMING = $(METAL_BUILD)/fill-timing
METAL_TIMING_ODB_placed = $(METAL_RESULTS)/routed.odb
METAL_TIMING_ODB_filled = $(METAL_ODB)
METAL_TIMING_REPORTS = $(foreach variant,$(FINISH_TIMING_VARIANTS),$(foreach mode,$(REPORT_MODES),\
  $(foreach corner,slow fast,$(METAL_TIMING)/$(variant)_$(mode)_$(corner).txt)))

.PHONY: metal-fill-timing

metal-fill-timing: $(METAL_TIMING_REPORTS) $(foreach variant,$(FINISH_TIMING_VARIANTS),$(METAL_TIMING)/$(variant)_typ.spef)
	$(PYTHON) $(DBA_ROOT)/scripts/fill_timing.py --reports $(METAL_TIMING) --modes $(REPORT_MODES) \
	  --spefs $(METAL_TIMING) --out $(METAL_TIMING)/fill_timing.rst

$(METAL_TIMING)/%.spef: $(METAL_DEF)
	@mkdir -p $(METAL_TIMING)
	CLOCK_ODB=$(METAL_TIMING_ODB_$(firstword $(subst _, ,$*))) CLOCK_DEF= CLOCK_RC_RULES=$(FINISH_RC_$(lastword $(subst _, ,$*))) \
	  CLOCK_SPEF=$@ $(LAYOUT) $(DBA_ROOT)/scripts/clock_spef.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(METAL_TIMING)/%.txt: $(METAL_DEF) $(REPORT_INPUTS) \
  $(METAL_TIMING)/$$(firstword $$(subst _, ,$$*))_$$(lastword $$(subst _, ,$$*)).spef
	variant=$(firstword $(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_TREE=1 REPORT_PARASITICS=spef \
	  REPORT_SPEF=$(METAL_TIMING)/$${variant}_$${corner}.spef ODB_FILE=$(METAL_TIMING_ODB_$(firstword $(subst _, ,$*))) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) $(DBA_ROOT)/flow/report_stage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z0-9_]+( -?[0-9.]+)+$$|^(corner|mode) ' $@.log > $@

# hand-off views of release 1.5 from the change's layout, with the abstract held to release 1.2's
.PHONY: metal-handoff metal-handoff-views metal-handoff-tests

metal-handoff-views:
	$(ECO_MAKE) eco-handoff-views $(METAL_LAYOUT_SETTINGS)

metal-handoff:
	$(ECO_MAKE) eco-handoff $(METAL_LAYOUT_SETTINGS)

metal-handoff-tests:
	$(ECO_MAKE) eco-handoff-tests $(METAL_LAYOUT_SETTINGS)
