# the project's own checks and the hand-off of a layout that a later stage writes
CHECKED_ODB ?= $(RESULTS)/6_final.odb
CHECKED_DEF ?= $(DEFS)/6_final.def
CHECKED_NETLIST ?= $(FINAL)/$(DESIGN_NAME).v
CHECKED_GDS ?= $(GDS)
CHECKED_CHAINS ?= $(SCAN_CHAIN_FILE)
CHECKED_DIR ?= $(DBA_ROOT)/build/layout-checks

# The checks run the targets of flow.mk with the stage's files on the command
# line. flow.mk counts command-line settings into its layout digests, so only
# targets without a layout stage among their prerequisites are called that
# way, and the others run their scripts here.
CHECKED_FLOW = $(MAKE) --no-print-directory -f $(DBA_ROOT)/tools/flow.mk

.PHONY: layout-clock-spef layout-clocks layout-clock-pairs layout-gating-checks layout-chains layout-scan-shift \
  layout-xcheck layout-check-final

# clock trees, clock pairs and gating checks, by default on extracted SPEFs of the layout
CHECKED_CLOCKS = $(CHECKED_DIR)/clocks
CHECKED_CLOCK_SPEF_SLOW ?= $(CHECKED_CLOCKS)/slow.spef
CHECKED_CLOCK_SPEF_FAST ?= $(CHECKED_CLOCKS)/fast.spef
CHECKED_CLOCK_PAIRS_DOC ?= $(CHECKED_CLOCKS)/clock_pairs.rst
CHECKED_CLOCK_SETTINGS = CLOCK_ODB=$(CHECKED_ODB) CLOCK_DEF= CLOCKS=$(CHECKED_CLOCKS) \
  CLOCK_SPEF_SLOW=$(CHECKED_CLOCK_SPEF_SLOW) CLOCK_SPEF_FAST=$(CHECKED_CLOCK_SPEF_FAST)

layout-clock-spef:
	$(CHECKED_FLOW) clock-spef CLOCK_ODB=$(CHECKED_ODB) CLOCK_DEF= CLOCKS=$(CHECKED_CLOCKS)

layout-clocks:
	$(CHECKED_FLOW) clocks $(CHECKED_CLOCK_SETTINGS)

layout-clock-pairs:
	$(CHECKED_FLOW) clock-pairs $(CHECKED_CLOCK_SETTINGS) CLOCK_PAIRS_DOC=$(CHECKED_CLOCK_PAIRS_DOC)

layout-gating-checks:
	$(CHECKED_FLOW) gating-checks $(CHECKED_CLOCK_SETTINGS)

layout-chains:
	CHECK_ODB=$(CHECKED_ODB) SCAN_CHAIN_FILE=$(CHECKED_CHAINS) $(LAYOUT) $(DBA_ROOT)/flow/check_chains.tcl

# scan shift and four-state check on the layout's netlist
CHECKED_DFT_SETTINGS = SCAN_NETLIST=$(CHECKED_NETLIST) SCAN_CHAIN_FILE=$(CHECKED_CHAINS) DFT_BUILD=$(CHECKED_DIR)/dft

layout-scan-shift:
	$(CHECKED_FLOW) scan-shift $(CHECKED_DFT_SETTINGS)

layout-xcheck:
	$(CHECKED_FLOW) xcheck $(CHECKED_DFT_SETTINGS)

# floorplan rules and the routed utilization target
# The rules for placed cells read li1 via points of a routed DEF as li1 wires,
# so they get a copy of the DEF without its routes.
CHECKED_PLACED_DEF = $(CHECKED_DIR)/floorplan/placed.def

layout-check-final:
	@mkdir -p $(dir $(CHECKED_PLACED_DEF))
	$(PYTHON) $(DBA_ROOT)/scripts/placed_def.py $(CHECKED_DEF) $(CHECKED_PLACED_DEF)
	$(PYTHON) $(DBA_ROOT)/scripts/check_floorplan.py --config $(DBA_ROOT)/flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(CHECKED_DEF) --placed $(CHECKED_PLACED_DEF) --routed $(CHECKED_DEF)

# hand-off views of the layout, its hand-off check and tests
.PHONY: layout-handoff layout-handoff-views layout-handoff-check layout-handoff-tests layout-lef-check \
  layout-lef-check-tests

CHECKED_HANDOFF_SETTINGS = HANDOFF_ODB=$(CHECKED_ODB) GDS=$(CHECKED_GDS) FINAL=$(dir $(CHECKED_NETLIST))

layout-handoff-views:
	$(CHECKED_FLOW) handoff-views $(CHECKED_HANDOFF_SETTINGS)

layout-handoff-check: layout-handoff-views
	@mkdir -p $(HANDOFF_REPORTS)
	@$(PYTHON) $(DBA_ROOT)/scripts/check_handoff.py --dir $(HANDOFF) --def $(CHECKED_DEF) \
	  --name $(DESIGN_NAME) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --test-ports $(TEST_PORTS) \
	  --mode-sdcs "$(MODE_SDCS)" --layout "$(HANDOFF_LAYOUT)" --lefs "$(HANDOFF_TIMING_LEFS)" $(HANDOFF_TIMING_LIBS) \
	  --work $(HANDOFF_WORK)/sdc-check \
	  > $(HANDOFF_REPORTS)/check.txt; status=$$?; cat $(HANDOFF_REPORTS)/check.txt; exit $$status

# The chip keeps the outline and pins of release 1.2, which the committed
# reference holds.
REFERENCE_PINS ?= $(DBA_ROOT)/flow/reference/dba_release_1_2_pins.def

layout-lef-check: layout-handoff-views
	$(PYTHON) $(DBA_ROOT)/scripts/compare_lef.py --reference $(REFERENCE_PINS) --name $(DESIGN_NAME) \
	  $(HANDOFF)/$(DESIGN_NAME).lef

layout-lef-check-tests: layout-handoff-views
	$(PYTHON) $(DBA_ROOT)/tests/lef/run.py --reference $(REFERENCE_PINS) --lef $(HANDOFF)/$(DESIGN_NAME).lef \
	  --name $(DESIGN_NAME) --work $(CHECKED_DIR)/lef-tests

layout-handoff:
	@status=0; \
	$(CHECKED_MAKE) layout-handoff-check || status=1; \
	$(CHECKED_MAKE) layout-lef-check || status=1; \
	exit $$status

# The GDS before its pin shapes were copied is a bad input of the tests. It is
# made here from the layout's GDS by taking the copies out again.
CHECKED_UNPINNED_GDS = $(CHECKED_DIR)/handoff/unpinned.gds

layout-handoff-tests: layout-handoff-views
	@mkdir -p $(dir $(CHECKED_UNPINNED_GDS))
	$(KLAYOUT) -zz -r $(DBA_ROOT)/tests/handoff/unpinned_gds.py -rd input=$(CHECKED_GDS) \
	  -rd output=$(CHECKED_UNPINNED_GDS) > $(CHECKED_UNPINNED_GDS).log 2>&1 \
	  || { tail -20 $(CHECKED_UNPINNED_GDS).log; exit 1; }
	cat $(CHECKED_UNPINNED_GDS).log
	@status=0; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(DBA_ROOT)/tests/handoff/run.py --handoff $(HANDOFF) \
	  --def $(CHECKED_DEF) --name $(DESIGN_NAME) --abstract $(HANDOFF_WORK)/abstract.lef \
	  --merged-gds $(CHECKED_UNPINNED_GDS) --constraints $(firstword $(MODE_SDC_FILES)) \
	  --layout "$(HANDOFF_LAYOUT)" --lefs "$(TECH_LEF) $(SC_LEF)" --mode-sdcs "$(MODE_SDCS)" \
	  --timing-lefs "$(HANDOFF_TIMING_LEFS)" $(HANDOFF_TIMING_LIBS) --work $(HANDOFF_TESTS) || status=1; \
	$(CHECKED_MAKE) layout-lef-check-tests || status=1; \
	exit $$status
