# the change's layout, as the change's stage writes it
ECO_LAYOUT ?= $(ECO_BUILD)
ECO_LAYOUT_ODB = $(ECO_LAYOUT)/results/eco.odb
ECO_LAYOUT_DEF = $(ECO_LAYOUT)/def/dba_eco.def
ECO_LAYOUT_NETLIST = $(ECO_LAYOUT)/final/$(DESIGN_NAME).v
ECO_LAYOUT_GDS = $(ECO_LAYOUT)/gds/$(DESIGN_NAME).gds
ECO_LAYOUT_CHAINS = $(ECO_LAYOUT)/scan/chains.txt
ECO_CHECKS ?= $(DBA_ROOT)/build/eco-checks

# The checks run the frozen layout's targets of flow.mk with the change's files
# on the command line. flow.mk counts command-line settings into its layout
# digests, so only targets without a layout stage among their prerequisites
# are called that way, and the others run their scripts here.
ECO_FLOW = $(MAKE) --no-print-directory -f $(DBA_ROOT)/tools/flow.mk
ECO_MAKE = $(MAKE) --no-print-directory -f $(DBA_ROOT)/tools/eco.mk
# the checks' sources; a later release that names its own builds them first and clears this
ECO_SOURCES_READY ?= eco-sources

.PHONY: eco-own-checks eco-clock-spef eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift \
  eco-xcheck eco-check-final eco-gating-compare eco-gate-activity

# clock trees, clock pairs and gating checks, by default on extracted SPEFs of the change's layout
ECO_CLOCKS = $(ECO_CHECKS)/clocks
ECO_CLOCK_SPEF_SLOW ?= $(ECO_CLOCKS)/slow.spef
ECO_CLOCK_SPEF_FAST ?= $(ECO_CLOCKS)/fast.spef
ECO_CLOCK_PAIRS_DOC ?= $(DBA_ROOT)/doc/clock_pairs_eco.rst
ECO_CLOCK_SETTINGS = CLOCK_ODB=$(ECO_LAYOUT_ODB) CLOCK_DEF= CLOCKS=$(ECO_CLOCKS) \
  CLOCK_SPEF_SLOW=$(ECO_CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(ECO_CLOCK_SPEF_FAST)

eco-clock-spef:
	$(ECO_FLOW) clock-spef CLOCK_ODB=$(ECO_LAYOUT_ODB) CLOCK_DEF= CLOCKS=$(ECO_CLOCKS)

eco-clocks:
	$(ECO_FLOW) clocks $(ECO_CLOCK_SETTINGS)

eco-clock-pairs:
	$(ECO_FLOW) clock-pairs $(ECO_CLOCK_SETTINGS) CLOCK_PAIRS_DOC=$(ECO_CLOCK_PAIRS_DOC)

eco-gating-checks:
	$(ECO_FLOW) gating-checks $(ECO_CLOCK_SETTINGS)

# scan chains against the change's chain list
eco-chains:
	CHECK_ODB=$(ECO_LAYOUT_ODB) SCAN_CHAIN_FILE=$(ECO_LAYOUT_CHAINS) $(LAYOUT) $(DBA_ROOT)/flow/check_chains.tcl

# scan shift and four-state check on the patched sources and the change's netlist
ECO_DFT_MODELS = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v \
  $(foreach macro,$(SRAMS),$(ECO_SRC)/tb/sram/$(macro).v)
ECO_DFT_SETTINGS = SCAN_NETLIST=$(ECO_LAYOUT_NETLIST) SCAN_CHAIN_FILE=$(ECO_LAYOUT_CHAINS) \
  DFT_BUILD=$(ECO_CHECKS)/dft DFT_MODELS="$(ECO_DFT_MODELS)"

eco-scan-shift: $(ECO_SOURCES_READY)
	$(ECO_FLOW) scan-shift $(ECO_DFT_SETTINGS)

eco-xcheck: $(ECO_SOURCES_READY)
	$(ECO_FLOW) xcheck $(ECO_DFT_SETTINGS) VERILOG_FILES="$(ECO_VERILOG_FILES)"

# floorplan rules and the routed utilization target on the change's DEF
# The rules for placed cells read li1 via points of a routed DEF as li1 wires,
# so they get a copy of the DEF without its routes.
ECO_PLACED_DEF = $(ECO_CHECKS)/floorplan/placed.def

eco-check-final:
	@mkdir -p $(dir $(ECO_PLACED_DEF))
	$(PYTHON) $(DBA_ROOT)/scripts/placed_def.py $(ECO_LAYOUT_DEF) $(ECO_PLACED_DEF)
	$(PYTHON) $(DBA_ROOT)/scripts/check_floorplan.py --config $(DBA_ROOT)/flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(ECO_LAYOUT_DEF) --placed $(ECO_PLACED_DEF) --routed $(ECO_LAYOUT_DEF)

# gating comparison and gate activity on the patched RTL and bench
# eco/design.json names its files from the project's root, and the gating
# scripts read them from the description's folder, so they get a copy with
# the paths made absolute.
ECO_DESIGN = $(ECO_CHECKS)/gating/design.json
ECO_GATING_INPUTS = --rtl "$(ECO_VERILOG_FILES)" --models "$(GATING_MODELS)" --design $(ECO_DESIGN) \
  --simulate "$(GATING_SIM)" --timeout $(GATING_TIMEOUT)

$(ECO_DESIGN): $(ECO_SOURCES_READY) FORCE
	@mkdir -p $(@D)
	$(PYTHON) $(DBA_ROOT)/scripts/design_paths.py --root $(DBA_ROOT) --move build/eco/src=$(ECO_SRC) \
	  $(DBA_ROOT)/eco/design.json $@

eco-gating-compare: $(ECO_DESIGN)
	$(PYTHON) $(DBA_ROOT)/tests/gating/compare.py $(ECO_GATING_INPUTS) --jobs $(GATING_JOBS) \
	  --runs $(GATING_RUNS) --work $(ECO_CHECKS)/gating/compare

eco-gate-activity: $(ECO_DESIGN)
	$(PYTHON) $(DBA_ROOT)/tests/gating/activity.py $(ECO_GATING_INPUTS) $(GATING_LIMITS) \
	  --work $(ECO_CHECKS)/gating/activity

# every check runs, and the target fails at the end if any failed
ECO_OWN_CHECKS = eco-except-check eco-clocks eco-clock-pairs eco-gating-checks eco-chains eco-scan-shift eco-xcheck \
  eco-check-final eco-gating-compare eco-gate-activity

eco-own-checks:
	@failed=""; \
	$(if $(filter $(ECO_CLOCKS)/%,$(ECO_CLOCK_SPEF_SLOW) $(ECO_CLOCK_SPEF_FAST)), \
	  $(ECO_MAKE) eco-clock-spef || failed=" eco-clock-spef";) \
	for check in $(ECO_OWN_CHECKS); do \
	  $(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of the change failed:$$failed"; exit 1; fi; \
	echo "own checks of the change passed: $(ECO_OWN_CHECKS)"

# hand-off views of the change's layout, its hand-off check and tests
.PHONY: eco-handoff eco-handoff-views eco-handoff-check eco-handoff-tests eco-lef-check eco-lef-check-tests

ECO_HANDOFF_SETTINGS = HANDOFF_ODB=$(ECO_LAYOUT_ODB) GDS=$(ECO_LAYOUT_GDS) FINAL=$(dir $(ECO_LAYOUT_NETLIST))

eco-handoff-views:
	$(ECO_FLOW) handoff-views $(ECO_HANDOFF_SETTINGS)

eco-handoff-check: eco-handoff-views
	@mkdir -p $(HANDOFF_REPORTS)
	@$(PYTHON) $(DBA_ROOT)/scripts/check_handoff.py --dir $(HANDOFF) --def $(ECO_LAYOUT_DEF) \
	  --name $(DESIGN_NAME) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --test-ports $(TEST_PORTS) \
	  --mode-sdcs "$(MODE_SDCS)" --layout "$(HANDOFF_LAYOUT)" --lefs "$(HANDOFF_TIMING_LEFS)" $(HANDOFF_TIMING_LIBS) \
	  --work $(HANDOFF_WORK)/sdc-check \
	  > $(HANDOFF_REPORTS)/check.txt; status=$$?; cat $(HANDOFF_REPORTS)/check.txt; exit $$status

# The chip keeps the abstract of release 1.2, so the change's abstract must
# have its size and pins. The reference is written from the frozen layout.
ECO_FROZEN_VIEWS ?= $(ECO_CHECKS)/frozen-views
ECO_REFERENCE_LEF = $(ECO_FROZEN_VIEWS)/$(DESIGN_NAME).lef

eco-lef-check: eco-handoff-views
	$(ECO_FLOW) $(ECO_REFERENCE_LEF) HANDOFF=$(ECO_FROZEN_VIEWS)
	$(PYTHON) $(DBA_ROOT)/scripts/compare_lef.py --reference $(ECO_REFERENCE_LEF) --name $(DESIGN_NAME) \
	  $(HANDOFF)/$(DESIGN_NAME).lef

eco-lef-check-tests: eco-handoff-views
	$(ECO_FLOW) $(ECO_REFERENCE_LEF) HANDOFF=$(ECO_FROZEN_VIEWS)
	$(PYTHON) $(DBA_ROOT)/tests/lef/run.py --reference $(ECO_REFERENCE_LEF) --lef $(HANDOFF)/$(DESIGN_NAME).lef \
	  --name $(DESIGN_NAME) --work $(ECO_CHECKS)/lef-tests

eco-handoff:
	@status=0; \
	$(ECO_MAKE) eco-handoff-check || status=1; \
	$(ECO_MAKE) eco-lef-check || status=1; \
	exit $$status

# The GDS before its pin shapes were copied is a bad input of the tests. It is
# made here from the change's GDS by taking the copies out again.
ECO_UNPINNED_GDS = $(ECO_CHECKS)/handoff/unpinned.gds

eco-handoff-tests: eco-handoff-views
	@mkdir -p $(dir $(ECO_UNPINNED_GDS))
	$(KLAYOUT) -zz -r $(DBA_ROOT)/tests/handoff/unpinned_gds.py -rd input=$(ECO_LAYOUT_GDS) \
	  -rd output=$(ECO_UNPINNED_GDS) > $(ECO_UNPINNED_GDS).log 2>&1 || { tail -20 $(ECO_UNPINNED_GDS).log; exit 1; }
	cat $(ECO_UNPINNED_GDS).log
	@status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(DBA_ROOT)/tests/handoff/run.py --handoff $(HANDOFF) \
	  --def $(ECO_LAYOUT_DEF) --name $(DESIGN_NAME) --abstract $(HANDOFF_WORK)/abstract.lef \
	  --merged-gds $(ECO_UNPINNED_GDS) --constraints $(firstword $(MODE_SDC_FILES)) \
	  --layout "$(HANDOFF_LAYOUT)" --lefs "$(TECH_LEF) $(SC_LEF)" --mode-sdcs "$(MODE_SDCS)" \
	  --timing-lefs "$(HANDOFF_TIMING_LEFS)" $(HANDOFF_TIMING_LIBS) --work $(HANDOFF_TESTS) || status=1; \
	$(ECO_MAKE) eco-lef-check-tests || status=1; \
	exit $$status
