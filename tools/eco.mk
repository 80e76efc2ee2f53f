include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

# the idle-threshold change of release 1.3, as patches on the frozen sources and a stage on the frozen layout
ECO_BUILD ?= $(DBA_ROOT)/build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = $(addprefix $(DBA_ROOT)/eco/idle_threshold_,model.patch rtl.patch tb.patch)
ECO_FROZEN_SOURCES = $(sort $(wildcard $(DBA_ROOT)/rtl/*.sv $(DBA_ROOT)/model/*.sv $(DBA_ROOT)/tb/*.sv $(DBA_ROOT)/tb/sram/*.v))
ECO_VERILOG_FILES = $(patsubst $(DBA_ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(VERILOG_FILES))

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

# patched copies of the RTL, the reference model and the testbench; a patch that does not apply fails
$(ECO_STAMPS)/sources.sum: FORCE
	$(call digest,$(ECO_PATCHES) $(ECO_FROZEN_SOURCES),)

$(ECO_SRC)/applied: $(ECO_STAMPS)/sources.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(DBA_ROOT)/rtl $(DBA_ROOT)/model $(DBA_ROOT)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$(basename $$patch)"; \
	  patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- -s < $$patch \
	    || { echo "eco: $$(basename $$patch) does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	done
	touch $@

# synthesis of the patched RTL with the frozen script
ECO_NETLIST = $(ECO_BUILD)/synth/$(DESIGN_NAME).v
ECO_SYNTH_INPUTS = $(ECO_SRC)/applied $(SDC_FILE) $(SLOW_LIB_FILES) $(ADDITIONAL_LEFS) $(DBA_ROOT)/tools/synth.tcl

.PHONY: eco-synth eco-plan eco-layout eco-reports eco-image

eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth.sum: $(ECO_SRC)/applied $(VIEWS_DIR)/views.done FORCE
	$(call digest,$(ECO_SYNTH_INPUTS) $(ECO_VERILOG_FILES),$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(ECO_NETLIST): $(ECO_STAMPS)/synth.sum
	@mkdir -p $(dir $@) $(ECO_BUILD)/reports
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_BUILD)/reports NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  VERILOG_FILES="$(ECO_VERILOG_FILES)" SDC_FILE=$(SDC_FILE) SDC_READ_DIRS="$(SDC_READ_DIRS)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) TMPDIR=/tmp \
	  $(SYNTH_EXE) $(DBA_ROOT)/tools/synth.tcl > $(ECO_BUILD)/reports/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/reports/synth.log; rm -f $@; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO_BUILD)/reports/synth.log || true

# the plan: changed and new registers, the cones to copy, dead cells, places and stitching
ECO_PLAN = $(ECO_BUILD)/plan
ECO_START_ODB = $(RESULTS)/6_final.odb
ECO_PLAN_INPUTS = $(ECO_NETLIST) $(FINAL)/$(DESIGN_NAME).v $(DEFS)/6_final.def $(SCAN_CHAIN_FILE) \
  $(wildcard $(DBA_ROOT)/flow/eco/*.py)

eco-plan: $(ECO_PLAN)/edits.tcl

$(ECO_STAMPS)/plan.sum: $(ECO_STAMPS)/synth.sum $(DEFS)/6_final.def FORCE
	$(call digest,$(ECO_PLAN_INPUTS),)

$(ECO_PLAN)/edits.tcl: $(ECO_STAMPS)/plan.sum | $(ECO_NETLIST)
	@mkdir -p $(ECO_PLAN)
	$(PYTHON) $(DBA_ROOT)/flow/eco/plan.py --new $(ECO_NETLIST) --database $(FINAL)/$(DESIGN_NAME).v \
	  --def $(DEFS)/6_final.def --chains $(SCAN_CHAIN_FILE) --liberty $(SLOW_LIB_FILES) \
	  --edits $@.new --chains-out $(ECO_PLAN)/chains.txt --nets-out $(ECO_PLAN)/nets.txt \
	  --report $(ECO_PLAN)/report.json --except-out $(ECO_PLAN)/frozen_except.toml | tee $(ECO_PLAN)/plan.log
	mv $@.new $@

# the stage: edits, placement among locked cells, repair of the new nets, incremental routing, fill
ECO_RESULTS = $(ECO_BUILD)/results
ECO_ODB = $(ECO_RESULTS)/eco.odb
ECO_DEF = $(ECO_BUILD)/def/$(DESIGN_NAME)_eco.def
ECO_FINAL_NETLIST = $(ECO_BUILD)/final/$(DESIGN_NAME).v
ECO_GDS = $(ECO_BUILD)/gds/$(DESIGN_NAME).gds
ECO_CHAIN_FILE = $(ECO_BUILD)/scan/chains.txt
ECO_FILL_CELLS ?= sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_GDS_FILES = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(ADDITIONAL_GDS)
ECO_KLAYOUT_TECH = $(ECO_BUILD)/gds/klayout.lyt

eco-layout: $(ECO_DEF) $(ECO_GDS) $(ECO_CHAIN_FILE)

$(ECO_STAMPS)/layout.sum: $(ECO_STAMPS)/plan.sum FORCE
	$(call digest,$(ECO_STAMPS)/plan.sum $(DBA_ROOT)/flow/eco/eco.tcl $(DBA_ROOT)/flow/modes.tcl \
	  $(MODE_SDC_FILES),$(ECO_FILL_CELLS) $(LAYOUT_OVERRIDES))

$(ECO_DEF): $(ECO_STAMPS)/layout.sum | $(ECO_PLAN)/edits.tcl
	@mkdir -p $(ECO_RESULTS) $(dir $@) $(dir $(ECO_FINAL_NETLIST)) $(ECO_BUILD)/reports
	ECO_START_ODB=$(ECO_START_ODB) ECO_EDITS=$(ECO_PLAN)/edits.tcl ECO_NETS=$(ECO_PLAN)/nets.txt \
	  ECO_ODB=$(ECO_ODB) ECO_DEF=$@.new ECO_NETLIST=$(ECO_FINAL_NETLIST) ECO_ADDED=$(ECO_BUILD)/reports/added_cells.txt \
	  ECO_DRC_REPORT=$(ECO_BUILD)/reports/route_drc.rpt FILL_CELLS="$(ECO_FILL_CELLS)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(DBA_ROOT)/flow/eco/eco.tcl > $(ECO_BUILD)/reports/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/reports/eco.log; exit 1; }
	grep -E '^(eco|plan|after)|modes:|WNS' $(ECO_BUILD)/reports/eco.log || true
	mv $@.new $@

$(ECO_CHAIN_FILE): $(ECO_DEF)
	@mkdir -p $(dir $@)
	cp $(ECO_PLAN)/chains.txt $@

# GDS: cells and SRAMs merged into the DEF, pin shapes copied to the drawing datatype
# The technology file names the LEFs relative to the DEF's folder, so the
# change has its own, made as the flow makes the frozen one.
$(ECO_KLAYOUT_TECH): $(ECO_DEF)
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/$(PLATFORM).lyt --output $@ \
	  --lef-files $(WORK)/objects/$(PLATFORM)/$(DESIGN_NICKNAME)/base/klayout_tech.lef $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(dir $(ECO_DEF))

$(ECO_GDS): $(ECO_DEF) $(ECO_KLAYOUT_TECH)
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_DEF) -rd in_files="$(ECO_GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$(ECO_BUILD)/gds/merged.gds -rd tech_file=$(ECO_KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds/merge.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds/merge.log; exit 1; }
	$(KLAYOUT) -zz -r $(DBA_ROOT)/flow/pin_shapes.py -rd input=$(ECO_BUILD)/gds/merged.gds -rd output=$@ \
	  > $(ECO_BUILD)/gds/pin_shapes.log 2>&1 || { tail -20 $(ECO_BUILD)/gds/pin_shapes.log; exit 1; }
	cat $(ECO_BUILD)/gds/pin_shapes.log

# timing of the stage, one mode and one corner a session, on the database's own extraction
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_REPORT_CORNERS = slow fast typ
ECO_STAGE_REPORTS = $(foreach mode,$(REPORT_MODES),$(foreach corner,$(ECO_REPORT_CORNERS),$(ECO_REPORTS)/eco_$(mode)_$(corner).txt))

eco-reports: $(ECO_STAGE_REPORTS)

$(ECO_REPORTS)/eco_%.txt: $(ECO_DEF) $(REPORT_INPUTS)
	@mkdir -p $(ECO_REPORTS)
	mode=$(firstword $(subst _, ,$*)); corner=$(lastword $(subst _, ,$*)); \
	REPORT_CORNER=$$corner REPORT_MODE=$$mode REPORT_TREE=1 REPORT_PARASITICS=extraction \
	  ODB_FILE=$(ECO_ODB) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(DBA_ROOT)/flow/report_stage.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z0-9_]+( -?[0-9.]+)+$$|^(corner|mode) ' $@.log > $@

# checks and hand-off of the change's layout
include $(DBA_ROOT)/tools/eco_checks.mk

# pictures of the change's layout, its added cells highlighted
ECO_IMAGES = $(ECO_BUILD)/images

eco-image: $(ECO_IMAGES)/eco_routing.png

$(ECO_IMAGES)/eco_routing.png: $(ECO_DEF) $(DBA_ROOT)/flow/eco/image.tcl
	@mkdir -p $(ECO_IMAGES)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO_DEF) IMAGE_STEM=$(ECO_IMAGES)/eco \
	  IMAGE_ADDED=$(ECO_BUILD)/reports/added_cells.txt IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(IMAGE_EXE) -exit $(DBA_ROOT)/flow/eco/image.tcl > $(ECO_IMAGES)/image.log 2>&1 \
	  || { tail -20 $(ECO_IMAGES)/image.log; exit 1; }
	test -s $@ || { grep -i warn $(ECO_IMAGES)/image.log; exit 1; }

# the patched testbench fails on the frozen RTL in the runs that test the change, and passes on the patched RTL
ECO_BENCH_FAILS ?= bus usage resets

.PHONY: eco-bench-frozen

eco-bench-frozen: $(ECO_SRC)/applied
	$(PYTHON) $(DBA_ROOT)/tests/eco/bench_on_frozen.py --config signoff/dba_eco.toml \
	  --expect-fail $(ECO_BENCH_FAILS) --work $(ECO_BUILD)/bench-on-frozen

# the frozen check's exceptions in the change's configuration are those that the plan writes
.PHONY: eco-except-check

# It reads the plan as it stands and builds nothing, so that the settings of
# the own checks on make's command line cannot rebuild the layouts.
eco-except-check:
	@test -f $(ECO_PLAN)/frozen_except.toml || { echo "except list: FAIL, no plan in $(ECO_PLAN)"; exit 1; }
	@sed -n '/^except = \[/,/^\]/p' $(DBA_ROOT)/signoff/dba_eco.toml > $(ECO_PLAN)/configured_except.toml
	@if cmp -s $(ECO_PLAN)/configured_except.toml $(ECO_PLAN)/frozen_except.toml; then \
	  echo "except list: PASS, $$(grep -c '"' $(ECO_PLAN)/frozen_except.toml) lines as the plan writes them"; \
	else \
	  diff $(ECO_PLAN)/configured_except.toml $(ECO_PLAN)/frozen_except.toml | head -20; \
	  echo "except list: FAIL, signoff/dba_eco.toml differs from $(ECO_PLAN)/frozen_except.toml"; exit 1; \
	fi
