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

# equivalence of the placed netlist with the RTL
EQUIV_EXE ?= eqcheck
EQUIV = $(FLOW_BUILD)/equiv
EQUIV_REMOVE_PORTS ?= scan_out
EQUIV_WALL ?= 1200
PHYSICAL_CELLS ?= sky130_fd_sc_hd__tapvpwrvgnd_1

.PHONY: equiv flowcheck flowcheck-tests

equiv: $(EQUIV)/equiv.pass

$(STAMPS)/equiv.sum: $(STAMPS)/place.sum FORCE
	$(call digest,$(STAMPS)/place.sum $(wildcard $(DBA_ROOT)/tools/equiv/*),$(EQUIV_REMOVE_PORTS) $(EQUIV_WALL) $(PHYSICAL_CELLS))

# The checker refuses a path through a link, and inputs in the folder it runs
# in, so it runs in the real path of $(EQUIV) and reads everything from in/.
$(EQUIV)/equiv.pass: $(STAMPS)/equiv.sum | $(DEFS)/3_place.def
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/in
	DESIGN_NAME=$(DESIGN_NAME) SYNTH_NETLIST=$(EQUIV)/synth/$(DESIGN_NAME).v SYNTH_REPORTS=$(EQUIV)/synth \
	  NUM_CORES=$(NUM_CORES) SYNTH_LIB_FILES="$(SLOW_LIB_FILES)" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
	  VERILOG_FILES="$(VERILOG_FILES)" SDC_FILE=$(SDC_FILE) SDC_READ_DIRS="$(SDC_READ_DIRS)" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_STAGES=$(EQUIV)/in/stages TMPDIR=/tmp \
	  $(SYNTH_EXE) $(DBA_ROOT)/tools/equiv/stages.tcl > $(EQUIV)/stages.log 2>&1 \
	  || { tail -20 $(EQUIV)/stages.log; exit 1; }
	cmp -s $(EQUIV)/synth/$(DESIGN_NAME).v $(NETLIST) \
	  || { echo "equiv: the stages come from another netlist than $(NETLIST)"; exit 1; }
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) --ignore-assertions \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) --findings $(EQUIV)/ref.findings \
	  -o $(EQUIV)/in/ref.v $(VERILOG_FILES) > $(EQUIV)/ref.log 2>&1 || { tail -20 $(EQUIV)/ref.log; exit 1; }
	ODB_FILE=$(RESULTS)/3_place.odb NETLIST_FILE=$(EQUIV)/placed.v PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  $(LAYOUT) $(DBA_ROOT)/tools/equiv/netlist.tcl > $(EQUIV)/netlist.log 2>&1 || { tail -20 $(EQUIV)/netlist.log; exit 1; }
	$(PYTHON) $(DBA_ROOT)/tools/equiv/drop_ports.py $(EQUIV)/placed.v $(EQUIV)/in/net.v $(EQUIV_REMOVE_PORTS)
	{ cat $(DBA_ROOT)/tools/equiv/dba.yaml; \
	  echo "liberty_files: [$$(realpath $(SLOW_LIB_FILES) | sed "s/.*/'&'/" | paste -sd,)]"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; } > $(EQUIV)/job.yaml
	cd $$(realpath $(EQUIV)) && start=$$(date +%s); \
	  $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -5 eqcheck.out; \
	  echo "equiv: exit $$status after $$(($$(date +%s) - start)) s"; exit $$status
	touch $@

# flow checks on the placed layout and both modes' constraints
FLOWCHECK = $(FLOW_BUILD)/flowcheck
CHECK_SDCS ?= $(DBA_ROOT)/constraints/dba_func.sdc $(DBA_ROOT)/constraints/dba_shift.sdc

# Every run goes ahead whatever the one before found, and the target fails
# at the end if any of them failed.
flowcheck: $(DEFS)/3_place.def
	@mkdir -p $(FLOWCHECK)
	@status=0; \
	echo "layout:"; \
	PLACE_CHECKS=layout CHECK_ODB=$(RESULTS)/3_place.odb \
	  $(LAYOUT) $(DBA_ROOT)/flow/check_place.tcl > $(FLOWCHECK)/layout.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL|NOTE) |passed, ' $(FLOWCHECK)/layout.log || { tail -20 $(FLOWCHECK)/layout.log; status=1; }; \
	for sdc in $(CHECK_SDCS); do \
	  log=$(FLOWCHECK)/$$(basename $$sdc .sdc).log; \
	  echo "$$(basename $$sdc):"; \
	  PLACE_CHECKS=constraints CHECK_SDC=$$sdc CHECK_LIBS="$(SLOW_LIB_FILES)" CHECK_ODB=$(RESULTS)/3_place.odb \
	    $(LAYOUT) $(DBA_ROOT)/flow/check_place.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|NOTE) |passed, ' $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

flowcheck-tests: $(DEFS)/3_place.def
	$(PYTHON) $(DBA_ROOT)/tests/flowcheck/run.py --layout "$(LAYOUT)" \
	  --odb $(RESULTS)/3_place.odb --def $(DEFS)/3_place.def \
	  --lefs "$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" --libs "$(SLOW_LIB_FILES)" \
	  --func-sdc $(DBA_ROOT)/constraints/dba_func.sdc --shift-sdc $(DBA_ROOT)/constraints/dba_shift.sdc \
	  --work $(FLOW_BUILD)/flowcheck-tests

# the four tools of the flow must be installed; CI stops here when one is missing
tools-present:
	@for tool in $(SYNTH_EXE) $(OPENROAD_EXE) poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
