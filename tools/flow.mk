DBA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(DBA_ROOT)/flow/config.mk

FLOW_HOME ?= /opt/orfs/flow
SYNTH_EXE ?= gatesyn
OPENROAD_EXE ?= /usr/local/bin/laypnr
IMAGE_EXE ?= openroad
PYTHON ?= python3
SYNTH_EFFORT ?= medium
SDC_READ_DIRS ?= /opt/signoff
SYNTH_DONT_USE ?= sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

WORK = $(FLOW_BUILD)/work
RESULTS = $(WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS = $(FLOW_BUILD)/stamps
DEFS = $(FLOW_BUILD)/def
REPORTS = $(FLOW_BUILD)/reports
IMAGES = $(FLOW_BUILD)/images
NETLIST = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(DBA_ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_BUILD=$(FLOW_BUILD) \
  OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(NUM_CORES)
LAYOUT = $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES)

FLOORPLAN_STEPS = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STEPS = 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# A stage reruns when the digest of its inputs changes: the stamp file is
# rewritten, and so made newer, only when the digest differs.
define digest
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

define write_defs
	@mkdir -p $(DEFS)
	for step in $(1); do \
	  ODB_FILE=$(RESULTS)/$$step.odb DEF_FILE=$(DEFS)/$$step.def \
	    $(LAYOUT) $(DBA_ROOT)/flow/write_def.tcl > $(DEFS)/$$step.log 2>&1 || exit 1; \
	done
endef

.PHONY: views synth floorplan place report image check clean FORCE

views: $(VIEWS_DIR)/views.done
synth: $(RESULTS)/1_synth.odb
floorplan: $(DEFS)/2_floorplan.def
place: $(DEFS)/3_place.def
report: $(REPORTS)/place_slow.txt $(REPORTS)/place_fast.txt
image: $(IMAGES)/3_place_placement.png

# views
$(STAMPS)/views.sum: FORCE
	$(call digest,$(DBA_ROOT)/flow/make_views.py,$(PDK_ROOT) $(SRAMS))

$(VIEWS_DIR)/views.done: $(STAMPS)/views.sum
	$(PYTHON) $(DBA_ROOT)/flow/make_views.py --pdk $(PDK_ROOT)/sky130A --out $(VIEWS_DIR)
	touch $@

# synthesis
SYNTH_INPUTS = $(VERILOG_FILES) $(SDC_FILE) $(SLOW_LIB_FILES) $(ADDITIONAL_LEFS) $(DBA_ROOT)/tools/synth.tcl

$(STAMPS)/synth.sum: $(VIEWS_DIR)/views.done FORCE
	$(call digest,$(SYNTH_INPUTS),$(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(VERILOG_FILES))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	@mkdir -p $(dir $(NETLIST)) $(REPORTS) $(RESULTS)
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_NETLIST=$(NETLIST) SYNTH_REPORTS=$(REPORTS) NUM_CORES=$(NUM_CORES) \
	  SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(SDC_FILE) SDC_READ_DIRS="$(SDC_READ_DIRS)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) TMPDIR=/tmp \
	  $(SYNTH_EXE) $(DBA_ROOT)/tools/synth.tcl > $(REPORTS)/synth.log 2>&1 \
	  || { tail -20 $(REPORTS)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(REPORTS)/synth.log || true
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# floorplan: outline, scan twins, macros, taps, grid
FLOORPLAN_INPUTS = $(STAMPS)/synth.sum $(DBA_ROOT)/flow/config.mk $(DBA_ROOT)/tools/flow.mk \
  $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) $(PDN_TCL) $(POST_PDN_TCL)

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.sum FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(MAKEOVERRIDES))

$(DEFS)/2_floorplan.def: $(STAMPS)/floorplan.sum | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	$(call write_defs,$(FLOORPLAN_STEPS))
	cp $(DEFS)/2_4_floorplan_pdn.def $@

# placement: global, pins, global, repair, detailed
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call digest,$(STAMPS)/floorplan.sum $(PRE_IO_PLACEMENT_TCL) $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(POST_RESIZE_TCL) $(PRE_DETAIL_PLACE_TCL),$(MAKEOVERRIDES))

$(DEFS)/3_place.def: $(STAMPS)/place.sum | $(DEFS)/2_floorplan.def
	$(ORFS) do-place
	$(call write_defs,$(PLACE_STEPS))
	cp $(DEFS)/3_5_place_dp.def $@

# timing after placement, one corner a session
$(STAMPS)/report.sum: $(STAMPS)/place.sum FORCE
	$(call digest,$(STAMPS)/place.sum $(SDC_FILE) $(DBA_ROOT)/flow/report_place.tcl,)

$(REPORTS)/place_%.txt: $(STAMPS)/report.sum | $(DEFS)/3_place.def
	@mkdir -p $(REPORTS)
	REPORT_CORNER=$* ODB_FILE=$(RESULTS)/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(DBA_ROOT)/flow/report_place.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^[a-z0-9_]+ -?[0-9.]+$$|^corner ' $@.log > $@

# pictures of the placed layout
$(STAMPS)/image.sum: $(STAMPS)/place.sum FORCE
	$(call digest,$(STAMPS)/place.sum $(DBA_ROOT)/flow/layout_image.tcl,)

$(IMAGES)/3_place_placement.png: $(STAMPS)/image.sum | $(DEFS)/3_place.def
	@mkdir -p $(IMAGES)
	rm -f $(IMAGES)/3_place_*.png
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(DEFS)/3_place.def IMAGE_STEM=$(IMAGES)/3_place \
	  IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(IMAGE_EXE) -exit $(DBA_ROOT)/flow/layout_image.tcl > $(IMAGES)/image.log 2>&1 \
	  || { tail -20 $(IMAGES)/image.log; exit 1; }
	test -s $@ || { grep -i warn $(IMAGES)/image.log; exit 1; }

check:
	$(PYTHON) $(DBA_ROOT)/scripts/check_floorplan.py --config $(DBA_ROOT)/flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(DEFS)/2_floorplan.def --placed $(DEFS)/3_place.def

clean:
	rm -rf $(WORK) $(STAMPS) $(DEFS) $(REPORTS) $(IMAGES) $(dir $(NETLIST))
