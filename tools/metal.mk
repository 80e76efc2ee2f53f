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

# the layout of the change: the edit list on the finished release 1.4
# layout, the stubs that the moved pins leave trimmed, the changed nets
# routed on met1 to met3, and the fill mended where the new wires pass
METAL_DEFS = $(METAL_BUILD)/def
METAL_EDITS = $(METAL_PLAN)/edits.txt
METAL_LAYOUT = $(OPENROAD_EXE) -exit -no_init -threads $(METAL_THREADS)

# The stage reads the finished layout's files by their content only, so that
# it never starts the finishing stage's rules.
METAL_FINISH_INPUTS = $(FINISH_ODB) $(FINISH_DEF) $(FINISH_PLAN)/fill.txt $(FINISH_REPORTS)/added_cells.txt \
  $(FINISH_PLACED_GDS) $(FINISH_CHAIN_FILE) $(FINISH_BUILD)/gds/ef_cells.gds

.PHONY: metal-layout metal-reports metal-nets metal-stage-tests

metal-layout: $(METAL_DEF) $(METAL_GDS) $(METAL_CHAIN_FILE) metal-reports metal-nets

$(METAL_STAMPS)/inputs.sum: $(METAL_EDITS) FORCE
	@for file in $(METAL_FINISH_INPUTS); do test -f $$file || { echo "metal: no $$file"; exit 1; }; done
	$(call digest,$(METAL_FINISH_INPUTS) $(METAL_EDITS),)

# first session: the fill out, the pins moved
METAL_CHANGED = $(METAL_REPORTS)/changed_nets.txt
METAL_MOVES = $(METAL_REPORTS)/moves.txt
METAL_EDITED_ODB = $(METAL_RESULTS)/edited.odb
METAL_EDITED_DEF = $(METAL_DEFS)/edited.def

$(METAL_STAMPS)/edit.sum: $(METAL_STAMPS)/inputs.sum FORCE
	$(call digest,$(METAL_STAMPS)/inputs.sum $(DBA_ROOT)/flow/metal/edit.tcl,$(LAYOUT_OVERRIDES))

$(METAL_EDITED_DEF): $(METAL_STAMPS)/edit.sum
	@mkdir -p $(METAL_RESULTS) $(METAL_REPORTS) $(dir $@)
	METAL_START_ODB=$(FINISH_ODB) METAL_OLD_FILL=$(FINISH_PLAN)/fill.txt METAL_SPARES=$(FINISH_REPORTS)/added_cells.txt \
	  METAL_EDITS=$(METAL_EDITS) METAL_CHANGED=$(METAL_CHANGED) METAL_MOVES=$(METAL_MOVES) \
	  METAL_EDITED_ODB=$(METAL_EDITED_ODB) METAL_EDITED_DEF=$@.new $(METAL_LAYOUT) $(DBA_ROOT)/flow/metal/edit.tcl \
	  > $(METAL_REPORTS)/edit.log 2>&1 || { tail -30 $(METAL_REPORTS)/edit.log; exit 1; }
	grep -E '^metal:' $(METAL_REPORTS)/edit.log
	mv $@.new $@

# the wiring that served only a pin that left its net, down to a branch, a
# pin or a via3, which stays as a dangling stub
METAL_TRIMMED_DEF = $(METAL_DEFS)/trimmed.def
METAL_STUBS = $(METAL_REPORTS)/stubs.txt

$(METAL_STAMPS)/trim.sum: $(METAL_STAMPS)/edit.sum FORCE
	$(call digest,$(METAL_STAMPS)/edit.sum $(DBA_ROOT)/flow/metal/trim.py,)

$(METAL_TRIMMED_DEF): $(METAL_STAMPS)/trim.sum $(METAL_EDITED_DEF)
	$(PYTHON) $(DBA_ROOT)/flow/metal/trim.py --def $(METAL_EDITED_DEF) --moves $(METAL_MOVES) --tech-lef $(TECH_LEF) \
	  --lef $(SC_LEF) $(ADDITIONAL_LEFS) --out $@.new --report $(METAL_REPORTS)/trim.txt --stubs $(METAL_STUBS)
	mv $@.new $@

# second session, in scratch: the changed nets routed with every other net
# held, without the antenna cure, which could add a diode
# The top layer is met4, so that the met4 that the changed nets have stays in
# the route. Blockages in the scratch DEF and a range of their own keep the
# changed nets' new wires on met1 to met3, and the router wants a clock range
# of two layers at least.
METAL_SCRATCH_DEF = $(METAL_DEFS)/scratch.def
METAL_BLOCKED_DEF = $(METAL_DEFS)/scratch_blocked.def
METAL_SCRATCH_ROUTED_DEF = $(METAL_DEFS)/scratch_routed.def
METAL_ROUTES_DEF = $(METAL_DEFS)/edited_routed.def
METAL_RESTORED_DEF = $(METAL_DEFS)/restored.def
METAL_ROUTED_ODB = $(METAL_RESULTS)/routed.odb
METAL_ROUTED_DEF = $(METAL_DEFS)/routed.def
METAL_ROUTE_SETTINGS = MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met2 \
  METAL_NET_LAYERS=met1-met3 METAL_ROUTE_ARGS=-skip_antennas
METAL_ROUTE_SCRIPTS = $(DBA_ROOT)/flow/finish/hold_nets.py $(DBA_ROOT)/flow/metal/scratch.py \
  $(DBA_ROOT)/flow/metal/route.tcl $(DBA_ROOT)/tools/metal_nets.tcl $(DBA_ROOT)/flow/metal/routes.tcl \
  $(DBA_ROOT)/flow/metal/compare_nets.py

$(METAL_STAMPS)/routes.sum: $(METAL_STAMPS)/trim.sum FORCE
	$(call digest,$(METAL_STAMPS)/trim.sum $(METAL_ROUTE_SCRIPTS),$(METAL_ROUTE_SETTINGS) $(ROUTE_LAYER_ADJUSTMENTS))

$(METAL_ROUTED_DEF): $(METAL_STAMPS)/routes.sum $(METAL_TRIMMED_DEF)
	$(PYTHON) $(DBA_ROOT)/flow/finish/hold_nets.py hold --def $(METAL_TRIMMED_DEF) --changed $(METAL_CHANGED) \
	  --lef $(TECH_LEF) --out $(METAL_SCRATCH_DEF)
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/flow/metal/scratch.py block --def $(METAL_SCRATCH_DEF) --changed $(METAL_CHANGED) \
	  --stubs $(METAL_STUBS) --lef $(TECH_LEF) --out $(METAL_BLOCKED_DEF)
	METAL_LEFS="$(FINISH_LEFS)" METAL_SCRATCH_DEF=$(METAL_BLOCKED_DEF) METAL_SCRATCH_ROUTED_DEF=$(METAL_SCRATCH_ROUTED_DEF) \
	  METAL_DRC_REPORT=$(METAL_REPORTS)/route_drc.rpt METAL_ROUTE_NETS_TCL=$(DBA_ROOT)/tools/metal_nets.tcl \
	  ROUTE_LAYER_ADJUSTMENTS="$(ROUTE_LAYER_ADJUSTMENTS)" $(METAL_ROUTE_SETTINGS) \
	  $(METAL_LAYOUT) $(DBA_ROOT)/flow/metal/route.tcl \
	  > $(METAL_REPORTS)/route.log 2>&1 || { tail -30 $(METAL_REPORTS)/route.log; exit 1; }
	grep -E '^metal:|GRT-00(2[01]|96)|DRT-0199|DRT-99|ANT-|Violations left' $(METAL_REPORTS)/route.log || true
	$(PYTHON) $(DBA_ROOT)/flow/finish/hold_nets.py take --def $(METAL_SCRATCH_ROUTED_DEF) --into $(METAL_TRIMMED_DEF) \
	  --changed $(METAL_CHANGED) --out $(METAL_ROUTES_DEF)
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/flow/metal/scratch.py restore --def $(METAL_ROUTES_DEF) --before $(METAL_TRIMMED_DEF) \
	  --changed $(METAL_CHANGED) --stubs $(METAL_STUBS) --lef $(TECH_LEF) --out $(METAL_RESTORED_DEF)
	METAL_LEFS="$(FINISH_LEFS)" METAL_ROUTES_DEF=$(METAL_RESTORED_DEF) METAL_CHANGED=$(METAL_CHANGED) \
	  METAL_AREA_DRC=$(METAL_REPORTS)/area_drc.rpt METAL_ROUTED_ODB=$(METAL_ROUTED_ODB) METAL_ROUTED_DEF=$@.new \
	  $(METAL_LAYOUT) $(DBA_ROOT)/flow/metal/routes.tcl \
	  > $(METAL_REPORTS)/routes.log 2>&1 || { tail -30 $(METAL_REPORTS)/routes.log; exit 1; }
	grep -E '^metal:|ANT-' $(METAL_REPORTS)/routes.log || true
	$(PYTHON) $(DBA_ROOT)/flow/metal/compare_nets.py --before $(FINISH_DEF) --after $@.new --changed $(METAL_CHANGED) \
	  --lef $(TECH_LEF) --report $(METAL_REPORTS)/wiring.txt
	mv $@.new $@

# GDS of the routed layout without fill, which the refill reads
# The technology file names the LEFs relative to the DEF's folder.
METAL_KLAYOUT_TECH = $(METAL_BUILD)/gds/klayout.lyt
METAL_ROUTED_GDS = $(METAL_BUILD)/gds/routed.gds

$(METAL_KLAYOUT_TECH): $(DBA_ROOT)/flow/finish/gds_setup.py
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt --output $@.base \
	  --lef-files $(WORK)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(METAL_DEFS)/
	$(PYTHON) $(DBA_ROOT)/flow/finish/gds_setup.py technology --tech $@.base --out $@

$(METAL_ROUTED_GDS): $(METAL_ROUTED_DEF) $(METAL_KLAYOUT_TECH)
	$(call finish_stream,$(METAL_ROUTED_DEF),$(METAL_KLAYOUT_TECH),$(METAL_BUILD)/gds/routed_merged.gds,$@,$(METAL_BUILD)/gds/routed)

# third step: release 1.4's fill less the shapes within the layer's largest
# spacing of the new metal on met1 to met3, each tile that lost fill refilled
METAL_FILL = $(METAL_PLAN)/fill.txt

$(METAL_STAMPS)/fill.sum: $(METAL_STAMPS)/routes.sum FORCE
	$(call digest,$(METAL_STAMPS)/routes.sum $(DBA_ROOT)/flow/metal/refill.py $(DBA_ROOT)/flow/finish/fill.py,)

$(METAL_FILL): $(METAL_STAMPS)/fill.sum $(METAL_ROUTED_GDS)
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/flow/metal/refill.py --gds $(METAL_ROUTED_GDS) --old-gds $(FINISH_PLACED_GDS) \
	  --def $(METAL_ROUTED_DEF) --lef $(ADDITIONAL_LEFS) --fill $(FINISH_PLAN)/fill.txt --changed $(METAL_CHANGED) \
	  --out $@.new --report $(METAL_REPORTS)/fill.json --threads $(METAL_THREADS) > $(METAL_REPORTS)/refill.log \
	  || { cat $(METAL_REPORTS)/refill.log; exit 1; }
	cat $(METAL_REPORTS)/refill.log
	mv $@.new $@

# last session: the routed layout with the new fill, final database, DEF and
# netlist, and the same comparison with release 1.4, the met4 and met5 fill
# included
$(METAL_STAMPS)/final.sum: $(METAL_STAMPS)/fill.sum FORCE
	$(call digest,$(METAL_STAMPS)/fill.sum $(DBA_ROOT)/flow/finish/fill.tcl,)

$(METAL_DEF): $(METAL_STAMPS)/final.sum $(METAL_FILL)
	@mkdir -p $(dir $(METAL_FINAL_NETLIST))
	FINISH_PLACED_ODB=$(METAL_ROUTED_ODB) FINISH_FILL=$(METAL_FILL) FINISH_ODB=$(METAL_ODB) \
	  FINISH_DEF=$@.new FINISH_NETLIST=$(METAL_FINAL_NETLIST) \
	  $(METAL_LAYOUT) $(DBA_ROOT)/flow/finish/fill.tcl \
	  > $(METAL_REPORTS)/final.log 2>&1 || { tail -30 $(METAL_REPORTS)/final.log; exit 1; }
	grep -E '^finish:|DPL-' $(METAL_REPORTS)/final.log || true
	$(PYTHON) $(DBA_ROOT)/flow/metal/compare_nets.py --before $(FINISH_DEF) --after $@.new --changed $(METAL_CHANGED) \
	  --lef $(TECH_LEF) --frozen-fill met4,met5 --report $(METAL_REPORTS)/wiring_final.txt
	mv $@.new $@

$(METAL_GDS): $(METAL_DEF) $(METAL_KLAYOUT_TECH)
	$(call finish_stream,$(METAL_DEF),$(METAL_KLAYOUT_TECH),$(METAL_BUILD)/gds/merged.gds,$@,$(METAL_BUILD)/gds/final)
	cat $(METAL_BUILD)/gds/final_pins.log

# no scan flop is touched, so the chains are release 1.4's
$(METAL_CHAIN_FILE): $(METAL_DEF)
	@mkdir -p $(dir $@)
	cp $(FINISH_CHAIN_FILE) $@

# timing of the stage, one mode and one corner a session, on the database's own extraction
METAL_REPORT_CORNERS = slow fast
METAL_STAGE_REPORTS = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(METAL_REPORT_CORNERS),$(METAL_REPORTS)/metal_$(mode)_$(corner).txt))

metal-reports: $(METAL_STAGE_REPORTS)

$(METAL_REPORTS)/metal_%.txt: $(METAL_DEF) $(REPORT_INPUTS)
	mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_TREE=1 REPORT_PARASITICS=extraction \
	  ODB_FILE=$(METAL_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(METAL_LAYOUT) $(DBA_ROOT)/flow/report_stage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z0-9_]+( -?[0-9.]+)+$$|^(corner|mode) ' $@.log > $@

# the changed nets in func at ss: driver, length, capacitance and slews
METAL_SLEW_LIMIT ?= 0.40

metal-nets: $(METAL_REPORTS)/nets_func_slow.txt

$(METAL_REPORTS)/nets_func_slow.txt: $(METAL_DEF) $(DBA_ROOT)/flow/metal/nets.tcl $(REPORT_INPUTS)
	REPORT_CORNER=slow REPORT_MODE=func ODB_FILE=$(METAL_ODB) NETS_CHANGED=$(METAL_CHANGED) NETS_REPORT=$@.new \
	  NETS_SLEW_LIMIT=$(METAL_SLEW_LIMIT) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(METAL_LAYOUT) $(DBA_ROOT)/flow/metal/nets.tcl > $(METAL_REPORTS)/nets_func_slow.log 2>&1; \
	  status=$$?; cat $@.new 2> /dev/null || tail -20 $(METAL_REPORTS)/nets_func_slow.log; \
	  test $$status -eq 0 || exit 1
	mv $@.new $@

# the stage's own scripts on copies with one fault each, which must fail
metal-stage-tests:
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/tests/metal/run.py --edited $(METAL_EDITED_DEF) --moves $(METAL_MOVES) \
	  --trimmed $(METAL_TRIMMED_DEF) --stubs $(METAL_STUBS) --routes $(METAL_ROUTES_DEF) --routed $(METAL_ROUTED_DEF) \
	  --before $(FINISH_DEF) --changed $(METAL_CHANGED) --tech-lef $(TECH_LEF) --lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --work $(METAL_BUILD)/stage-tests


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
  metal-masks-tests metal-stage-tests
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

# picture of the change: met1 to met3 around cluster spare_g25, with the metal that differs from release 1.4 in red
METAL_IMAGES = $(METAL_BUILD)/images
METAL_IMAGE_BOX ?= 1450,1095,1600,1205

.PHONY: metal-image

metal-image: $(METAL_IMAGES)/metal_change.png

$(METAL_IMAGES)/metal_change.png: $(METAL_GDS) $(DBA_ROOT)/flow/metal/image.py
	@mkdir -p $(METAL_IMAGES)
	$(KLAYOUT_PYTHON) $(DBA_ROOT)/flow/metal/image.py --earlier $(FINISH_GDS) --later $(METAL_GDS) \
	  --box $(METAL_IMAGE_BOX) --out $@
