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
# rewritten, and so made newer, only when the digest differs. Command-line
# settings count too, apart from those that name the inputs and outputs of
# the checks and hand-off steps, which do not change the layout.
LAYOUT_OVERRIDES = $(filter-out CLOCK_% HANDOFF% CHIP_% SCAN_NETLIST=% WRITTEN_NETLIST=% DFT_% GATING_%,$(MAKEOVERRIDES))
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

.PHONY: views synth floorplan place report image check check-final clean FORCE

views: $(VIEWS_DIR)/views.done
synth: $(RESULTS)/1_synth.odb
floorplan: $(DEFS)/2_floorplan.def
place: $(DEFS)/3_place.def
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
	$(call digest,$(FLOORPLAN_INPUTS),$(LAYOUT_OVERRIDES))

$(DEFS)/2_floorplan.def: $(STAMPS)/floorplan.sum | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	$(call write_defs,$(FLOORPLAN_STEPS))
	cp $(DEFS)/2_4_floorplan_pdn.def $@

# placement: global, pins, global, repair, detailed
$(STAMPS)/place.sum: $(STAMPS)/floorplan.sum FORCE
	$(call digest,$(STAMPS)/floorplan.sum $(PRE_GLOBAL_PLACE_SKIP_IO_TCL) $(POST_GLOBAL_PLACE_SKIP_IO_TCL) $(PRE_IO_PLACEMENT_TCL) $(DBA_ROOT)/flow/reference_pins.tcl $(REFERENCE_PINS) $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(PRE_RESIZE_TCL) $(POST_RESIZE_TCL) $(PRE_DETAIL_PLACE_TCL),$(LAYOUT_OVERRIDES))

$(DEFS)/3_place.def: $(STAMPS)/place.sum | $(DEFS)/2_floorplan.def
	$(ORFS) do-place
	$(call write_defs,$(PLACE_STEPS))
	cp $(DEFS)/3_5_place_dp.def $@

# timing after each stage, one mode and one corner a session
# The main mode's reports carry no mode in their name.
MODE_SDC_FILES = $(foreach entry,$(MODE_SDCS),$(lastword $(subst =, ,$(entry))))
REPORT_MODES = $(foreach entry,$(MODE_SDCS),$(firstword $(subst =, ,$(entry))))
MAIN_MODE = $(firstword $(REPORT_MODES))
REPORT_INPUTS = $(DBA_ROOT)/flow/report_stage.tcl $(MODE_SDC_FILES)

# $(1) stage, $(2) database, $(3) clock tree built, $(4) parasitics, $(5) corners, $(6) DEF
define stage_reports
$(1)_REPORTS = $$(foreach mode,$$(REPORT_MODES),$$(foreach corner,$(5),$$(REPORTS)/$(1)_$$(if $$(filter $$(MAIN_MODE),$$(mode)),,$$(mode)_)$$(corner).txt))

$$(REPORTS)/$(1)_%.txt: $$(STAMPS)/report_$(1).sum | $$(DEFS)/$(6).def
	@mkdir -p $$(REPORTS)
	corner=$$(lastword $$(subst _, ,$$*)); mode=$$(if $$(findstring _,$$*),$$(firstword $$(subst _, ,$$*)),$$(MAIN_MODE)); \
	REPORT_CORNER=$$$$corner REPORT_MODE=$$$$mode REPORT_TREE=$(3) REPORT_PARASITICS=$(4) \
	  ODB_FILE=$$(RESULTS)/$(2).odb PLATFORM_DIR=$$(PLATFORM_DIR) \
	  $$(LAYOUT) $$(DBA_ROOT)/flow/report_stage.tcl > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }
	grep -E '^[a-z0-9_]+( -?[0-9.]+)+$$$$|^(corner|mode) ' $$@.log > $$@
endef

$(STAMPS)/report_place.sum: $(STAMPS)/place.sum FORCE
	$(call digest,$(STAMPS)/place.sum $(REPORT_INPUTS),)

$(eval $(call stage_reports,place,3_place,0,placement,slow fast,3_place))

report: $(place_REPORTS)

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

# clock tree, then setup and hold repair in every mode
CTS_INPUTS = $(PRE_CTS_TCL) $(POST_CTS_TCL) $(DBA_ROOT)/flow/modes.tcl $(DBA_ROOT)/flow/padding.tcl $(MODE_SDC_FILES)

$(STAMPS)/cts.sum: $(STAMPS)/place.sum FORCE
	$(call digest,$(STAMPS)/place.sum $(CTS_INPUTS),$(LAYOUT_OVERRIDES))

$(DEFS)/4_cts.def: $(STAMPS)/cts.sum | $(DEFS)/3_place.def
	$(ORFS) do-cts
	$(call write_defs,4_1_cts)
	cp $(DEFS)/4_1_cts.def $@

$(STAMPS)/report_cts.sum: $(STAMPS)/cts.sum FORCE
	$(call digest,$(STAMPS)/cts.sum $(REPORT_INPUTS),)

$(eval $(call stage_reports,cts,4_cts,1,placement,slow fast typ,4_cts))

# global route with antenna repair, then detailed route and filler cells
ROUTE_INPUTS = $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(DBA_ROOT)/flow/modes.tcl $(DBA_ROOT)/flow/padding.tcl

$(STAMPS)/grt.sum: $(STAMPS)/cts.sum FORCE
	$(call digest,$(STAMPS)/cts.sum $(ROUTE_INPUTS),$(LAYOUT_OVERRIDES))

# The router writes a congestion report only where it leaves overflow, and
# says so in the log; detailed routing starts only without either.
GRT_LOG = $(WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base/5_1_grt.log
GRT_REPORTS = $(WORK)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

$(DEFS)/5_1_grt.def: $(STAMPS)/grt.sum | $(DEFS)/4_cts.def
	rm -f $(GRT_REPORTS)/congestion*.rpt
	$(ORFS) do-5_1_grt
	$(call write_defs,5_1_grt)
	@! grep -E 'GRT-9010|left an overflow' $(GRT_LOG) || { echo "global route left overflow"; exit 1; }
	@! ls $(GRT_REPORTS)/congestion*.rpt 2> /dev/null || { echo "global route left overflow"; exit 1; }

$(STAMPS)/report_grt.sum: $(STAMPS)/grt.sum FORCE
	$(call digest,$(STAMPS)/grt.sum $(REPORT_INPUTS),)

$(eval $(call stage_reports,grt,5_1_grt,1,global_routing,slow fast,5_1_grt))

$(STAMPS)/route.sum: $(STAMPS)/grt.sum FORCE
	$(call digest,$(STAMPS)/grt.sum,$(LAYOUT_OVERRIDES))

$(DEFS)/5_route.def: $(STAMPS)/route.sum | $(DEFS)/5_1_grt.def
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_defs,5_2_route 5_route)

# final database, DEF, netlist and GDS
# The merged GDS has the pin shapes on datatype 16 only; they are copied to
# the drawing datatype 20, or the wires of the chip stop short of them.
KLAYOUT ?= klayout
FINAL = $(FLOW_BUILD)/final
GDS = $(FLOW_BUILD)/gds/$(DESIGN_NAME).gds

$(STAMPS)/final.sum: $(STAMPS)/route.sum FORCE
	$(call digest,$(STAMPS)/route.sum $(DBA_ROOT)/flow/pin_shapes.py,$(LAYOUT_OVERRIDES))

$(DEFS)/6_final.def: $(STAMPS)/final.sum | $(DEFS)/5_route.def
	$(ORFS) do-finish
	@mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.v $(FINAL)/$(DESIGN_NAME).v
	cp $(RESULTS)/6_final.def $@

$(GDS): $(DEFS)/6_final.def
	$(ORFS) do-gds
	@mkdir -p $(dir $@)
	$(KLAYOUT) -zz -r $(DBA_ROOT)/flow/pin_shapes.py -rd input=$(RESULTS)/6_final.gds -rd output=$@ \
	  > $(FINAL)/pin_shapes.log 2>&1 || { tail -20 $(FINAL)/pin_shapes.log; exit 1; }
	cat $(FINAL)/pin_shapes.log

$(STAMPS)/report_final.sum: $(STAMPS)/final.sum FORCE
	$(call digest,$(STAMPS)/final.sum $(REPORT_INPUTS),)

$(eval $(call stage_reports,final,6_final,1,extraction,slow fast typ,6_final))

# picture of the routed layout
$(STAMPS)/image_final.sum: $(STAMPS)/final.sum FORCE
	$(call digest,$(STAMPS)/final.sum $(DBA_ROOT)/flow/route_image.tcl,)

$(IMAGES)/6_final_routing.png: $(STAMPS)/image_final.sum | $(DEFS)/6_final.def
	@mkdir -p $(IMAGES)
	rm -f $(IMAGES)/6_final_*.png
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(DEFS)/6_final.def IMAGE_STEM=$(IMAGES)/6_final \
	  IMAGE_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  $(IMAGE_EXE) -exit $(DBA_ROOT)/flow/route_image.tcl > $(IMAGES)/image_final.log 2>&1 \
	  || { tail -20 $(IMAGES)/image_final.log; exit 1; }
	test -s $@ || { grep -i warn $(IMAGES)/image_final.log; exit 1; }

# the chains of the final database against the chain list
CHAIN_ODB ?= $(RESULTS)/6_final.odb

chains: $(DEFS)/6_final.def
	CHECK_ODB=$(CHAIN_ODB) SCAN_CHAIN_FILE=$(SCAN_CHAIN_FILE) $(LAYOUT) $(DBA_ROOT)/flow/check_chains.tcl

.PHONY: cts grt route final image-final chains

cts: $(DEFS)/4_cts.def $(cts_REPORTS)
grt: $(DEFS)/5_1_grt.def $(grt_REPORTS)
route: $(DEFS)/5_route.def $(grt_REPORTS)
final: $(DEFS)/6_final.def $(GDS) $(final_REPORTS)
image-final: $(IMAGES)/6_final_routing.png

check:
	$(PYTHON) $(DBA_ROOT)/scripts/check_floorplan.py --config $(DBA_ROOT)/flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(DEFS)/2_floorplan.def --placed $(DEFS)/3_place.def

# the same rules, and the utilization target on the routed layout
check-final: $(DEFS)/6_final.def
	$(PYTHON) $(DBA_ROOT)/scripts/check_floorplan.py --config $(DBA_ROOT)/flow/config.mk \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --floorplan $(DEFS)/2_floorplan.def --placed $(DEFS)/3_place.def --routed $(DEFS)/6_final.def

clean:
	rm -rf $(WORK) $(STAMPS) $(DEFS) $(REPORTS) $(IMAGES) $(dir $(NETLIST)) $(FINAL) $(dir $(GDS)) $(dir $(SCAN_CHAIN_FILE))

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

# flow checks on the placed layout and every mode's constraints
FLOWCHECK = $(FLOW_BUILD)/flowcheck
CHECK_SDCS ?= $(MODE_SDC_FILES)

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
	  --capture-sdc $(DBA_ROOT)/constraints/dba_capture.sdc --work $(FLOW_BUILD)/flowcheck-tests

# the four tools of the flow must be installed; CI stops here when one is missing
tools-present:
	@for tool in $(SYNTH_EXE) $(OPENROAD_EXE) poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# scan shift and unknown outputs after reset
SIM_EXE ?= poppy
DFT_BUILD ?= $(DBA_ROOT)/build/dft
DFT_THREADS ?= 4
DFT_SEED ?= 1
DFT_TIMEOUT ?= 1800
CELL_MODEL_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
DFT_MODELS = $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v $(foreach m,$(SRAMS),$(DBA_ROOT)/tb/sram/$(m).v)
ROUTED_NETLIST = $(patsubst $(RESULTS)/%.odb,$(DFT_BUILD)/%.v,$(wildcard $(RESULTS)/5_route.odb))
SCAN_NETLIST ?= $(firstword $(wildcard $(FINAL)/$(DESIGN_NAME).v) $(ROUTED_NETLIST) $(DFT_BUILD)/3_place.v)
WRITTEN_NETLIST = $(filter $(DFT_BUILD)/3_place.v $(DFT_BUILD)/5_route.v,$(SCAN_NETLIST))
XCHECK = $(DFT_BUILD)/xcheck

# Flops get 1 ns from clock to output and gates no delay, so that the
# zero-delay clock tree cannot race the scan and data paths.
GATE_SIM = $(SIM_EXE) sim --threads $(DFT_THREADS) --seed $(DFT_SEED) -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify

.PHONY: scan-shift scan-shift-tests xcheck xcheck-tests

# netlist of a flow database, written again whenever the database is newer
$(DFT_BUILD)/3_place.v $(DFT_BUILD)/5_route.v: FORCE
	@test -f $(RESULTS)/$(basename $(@F)).odb || { echo "FAIL: no database $(RESULTS)/$(basename $(@F)).odb"; exit 1; }
	@mkdir -p $(@D)
	@test $@ -nt $(RESULTS)/$(basename $(@F)).odb || \
	  ODB_FILE=$(RESULTS)/$(basename $(@F)).odb NETLIST_FILE=$@ PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  $(OPENROAD_EXE) -exit -no_init -threads $(DFT_THREADS) $(DBA_ROOT)/tools/equiv/netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; rm -f $@; exit 1; }

scan-shift: $(WRITTEN_NETLIST)
	$(PYTHON) $(DBA_ROOT)/scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --work $(DFT_BUILD)/scan-shift --sources "$(DFT_MODELS)" --seed $(DFT_SEED) --timeout $(DFT_TIMEOUT) \
	  --simulate "$(GATE_SIM) --top scan_shift_tb -f"

scan-shift-tests: $(WRITTEN_NETLIST)
	$(PYTHON) $(DBA_ROOT)/tests/scan/run.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAIN_FILE) \
	  --work $(DFT_BUILD)/scan-shift-tests --sources "$(DFT_MODELS)" --seed $(DFT_SEED) \
	  --simulate "$(GATE_SIM) --top scan_shift_tb -f"

# $(1) run, $(2) design sources and plusargs, status=1 on a failure
define xcheck_run
	( cd $(XCHECK) && timeout $(DFT_TIMEOUT) $(GATE_SIM) --top xcheck_tb $(DFT_MODELS) $(2) \
	    $(DBA_ROOT)/scripts/xcheck_tb.sv > $(1).log 2>&1 ); code=$$?; \
	grep -E ' unknown at | never judged|^released:|^activity:|^the run did not|^cannot read' $(XCHECK)/$(1).log; \
	if [ $$code -eq 0 ] && grep -q '^xcheck: PASS' $(XCHECK)/$(1).log; then echo "$(1): PASS"; \
	else echo "$(1): FAIL, exit $$code, log $(XCHECK)/$(1).log"; status=1; fi
endef

# Both runs go ahead, and the target fails if either failed.
xcheck: $(WRITTEN_NETLIST)
	@mkdir -p $(XCHECK)
	@status=0; \
	echo "rtl:"; \
	$(call xcheck_run,rtl,$(VERILOG_FILES)); \
	echo "netlist $(SCAN_NETLIST):"; \
	$(call xcheck_run,netlist,$(SCAN_NETLIST) +chains=$(SCAN_CHAIN_FILE)); \
	if [ $$status -eq 0 ]; then echo "xcheck: PASS"; else echo "xcheck: FAIL"; fi; \
	exit $$status

xcheck-tests:
	$(PYTHON) $(DBA_ROOT)/tests/xcheck/run.py --rtl "$(VERILOG_FILES)" --sources "$(DFT_MODELS)" \
	  --simulate "$(GATE_SIM) --top xcheck_tb" --work $(DFT_BUILD)/xcheck-tests

# clock trees and clock pairs of a laid-out database, one mode and corner a session
# Without a SPEF for a corner, the router's estimate stands in, and the
# reports say which. clock-spef extracts both at the kit's RC corners.
CLOCKS = $(FLOW_BUILD)/clocks
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_DEF ?=
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_LIMITS ?=
CLOCK_PAIRS_DOC ?= $(DBA_ROOT)/doc/clock_pairs.rst
RC_RULES_SLOW ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
CLOCK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
CLOCK_INPUTS = --odb "$(CLOCK_ODB)" --def "$(CLOCK_DEF)" --lefs "$(CLOCK_LEFS)" \
  --spef-slow "$(CLOCK_SPEF_SLOW)" --spef-fast "$(CLOCK_SPEF_FAST)"

.PHONY: clocks clock-pairs clock-spef clocks-tests

clocks:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(DBA_ROOT)/scripts/clock_tree.py --layout "$(LAYOUT)" \
	  $(CLOCK_INPUTS) $(if $(CLOCK_LIMITS),--limit "$(CLOCK_LIMITS)") --out $(CLOCKS)

clock-pairs:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(DBA_ROOT)/scripts/clock_pairs.py --layout "$(LAYOUT)" \
	  $(CLOCK_INPUTS) --doc $(CLOCK_PAIRS_DOC) --out $(CLOCKS)

# $(1) corner, $(2) RC rules
define extract_spef
	CLOCK_ODB="$(CLOCK_ODB)" CLOCK_DEF="$(CLOCK_DEF)" CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_RC_RULES=$(2) \
	  CLOCK_SPEF=$(CLOCKS)/$(1).spef $(LAYOUT) $(DBA_ROOT)/scripts/clock_spef.tcl > $(CLOCKS)/spef_$(1).log 2>&1 \
	  || { tail -20 $(CLOCKS)/spef_$(1).log; exit 1; }
endef

clock-spef:
	@mkdir -p $(CLOCKS)
	$(call extract_spef,slow,$(RC_RULES_SLOW))
	$(call extract_spef,fast,$(RC_RULES_FAST))

# each clock gate in func at ss: place, arrivals at CLK and GCLK, sinks, tree
# cells, levels and the farthest sink
.PHONY: gate-tree

gate-tree:
	@mkdir -p $(CLOCKS)
	CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_ODB="$(CLOCK_ODB)" CLOCK_DEF="$(CLOCK_DEF)" CLOCK_LEFS="$(CLOCK_LEFS)" \
	  CLOCK_SPEF="$(CLOCK_SPEF_SLOW)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT) $(DBA_ROOT)/scripts/gate_tree.tcl > $(CLOCKS)/gate_tree.log 2>&1 \
	  || { tail -20 $(CLOCKS)/gate_tree.log; exit 1; }
	grep -q '^end$$' $(CLOCKS)/gate_tree.log || { tail -20 $(CLOCKS)/gate_tree.log; exit 1; }
	{ printf 'gate\tmaster\tx\ty\tclk\tgclk\tsinks\tcells\tlevels_min\tlevels_max\treach_um\n'; \
	  grep '^gate' $(CLOCKS)/gate_tree.log | cut -f2-; } > $(CLOCKS)/gate_tree.txt
	column -t -s "$$(printf '\t')" $(CLOCKS)/gate_tree.txt

# each SRAM clock pin in every mode at ss and ff: mid arrival, worst read
# setup from the pin, worst setup and hold into the port's other inputs
.PHONY: sram-paths

sram-paths:
	@mkdir -p $(CLOCKS)/sram-paths
	@printf 'mode\tcorner\tmacro\tpin\tarrival\tread_setup\tinput_setup\tinput_hold\n' > $(CLOCKS)/sram_paths.txt
	@status=0; \
	$(foreach mode,$(REPORT_MODES),$(foreach corner,slow fast, \
	log=$(CLOCKS)/sram-paths/$(mode)_$(corner).log; \
	CLOCK_MODE=$(mode) CLOCK_CORNER=$(corner) CLOCK_ODB="$(CLOCK_ODB)" CLOCK_DEF="$(CLOCK_DEF)" \
	  CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_SPEF="$(CLOCK_SPEF_$(if $(filter slow,$(corner)),SLOW,FAST))" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) $(DBA_ROOT)/scripts/sram_paths.tcl > $$log 2>&1 || status=1; \
	grep -q '^end$$' $$log || { echo "sram paths: $(mode) at $(corner) stopped, see $$log"; status=1; }; \
	grep -q '^port' $$log || { echo "sram paths: no SRAM clock pin in $(mode) at $(corner)"; status=1; }; \
	grep '^port' $$log | sed 's/^port/$(mode)\t$(corner)/' >> $(CLOCKS)/sram_paths.txt;)) \
	column -t -s "$$(printf '\t')" $(CLOCKS)/sram_paths.txt; \
	exit $$status

# the tests move a sink, so they take the tree before global routing
CLOCK_TEST_TREE ?= $(RESULTS)/4_cts.odb
CLOCK_TEST_PLACED ?= $(RESULTS)/3_place.odb

clocks-tests:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(DBA_ROOT)/tests/clocks/run.py --layout "$(LAYOUT)" \
	  --tree-odb $(CLOCK_TEST_TREE) --placed-odb $(CLOCK_TEST_PLACED) --work $(CLOCKS)-tests

# hand-off views of the final layout, one mode and corner a session
HANDOFF ?= $(DBA_ROOT)/build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = ss tt ff
HANDOFF_LAYOUT = $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_ODB = $(RESULTS)/6_final.odb
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_REPORTS = $(HANDOFF)/reports
HANDOFF_LIBS_ss = $(SLOW_LIB_FILES)
HANDOFF_LIBS_tt = $(TYP_LIB_FILES)
HANDOFF_LIBS_ff = $(FAST_LIB_FILES)
HANDOFF_RC_ss = $(RC_RULES_SLOW)
RC_RULES_TYP ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
HANDOFF_RC_tt = $(RC_RULES_TYP)
HANDOFF_RC_ff = $(RC_RULES_FAST)
HANDOFF_FILES = $(HANDOFF)/$(DESIGN_NAME).gds $(HANDOFF)/$(DESIGN_NAME).lef $(HANDOFF)/$(DESIGN_NAME).v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(DESIGN_NAME)_$(mode).sdc) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(DESIGN_NAME)_$(mode)_$(corner).sdc)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(DESIGN_NAME)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(DESIGN_NAME)_$(mode)_$(corner).lib))
HANDOFF_INPUTS = $(HANDOFF_ODB) $(GDS) $(FINAL)/$(DESIGN_NAME).v $(MODE_SDC_FILES) \
  $(wildcard $(DBA_ROOT)/flow/handoff_*) $(sort $(SLOW_LIB_FILES) $(TYP_LIB_FILES) $(FAST_LIB_FILES)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RC_$(corner)))

.PHONY: handoff handoff-views handoff-check handoff-tests

# The layout is brought up to date first, then the views follow its content.
handoff: final
	$(MAKE) --no-print-directory -f $(DBA_ROOT)/tools/flow.mk handoff-check

handoff-views: $(HANDOFF_FILES)

$(HANDOFF_WORK)/inputs.sum: FORCE
	$(call digest,$(HANDOFF_INPUTS),$(HANDOFF_MODES) $(HANDOFF_CORNERS))

$(HANDOFF)/$(DESIGN_NAME).gds: $(HANDOFF_WORK)/inputs.sum
	cp $(GDS) $@

$(HANDOFF)/$(DESIGN_NAME).v: $(HANDOFF_WORK)/inputs.sum
	cp $(FINAL)/$(DESIGN_NAME).v $@

$(HANDOFF)/$(DESIGN_NAME).lef: $(HANDOFF_WORK)/inputs.sum
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$(HANDOFF_WORK)/abstract.lef \
	  $(HANDOFF_LAYOUT) $(DBA_ROOT)/flow/handoff_lef.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	$(PYTHON) $(DBA_ROOT)/flow/handoff_lef.py $(HANDOFF_WORK)/abstract.lef $@

# The budgets count from the clock arrival at the block's registers, so every
# corner has an SDC of its own. A tool that takes one SDC a mode gets the file
# of the corner that binds the port paths: setup at ss in func, where the
# budgets divide the periods, and hold at ff in shift and capture, whose setup
# keeps 15 ns of slack or more at every corner. The least is scan_en's in
# capture at ss (15.0 ns), timed against the same 20.0 ns budget of test_clk.
HANDOFF_SDC_CORNER_func = ss
HANDOFF_SDC_CORNER_shift = ff
HANDOFF_SDC_CORNER_capture = ff
mode_sdc = $(lastword $(subst =, ,$(filter $(1)=%,$(MODE_SDCS))))

# $(1) mode, $(2) corner
define handoff_sdc
$$(HANDOFF)/sdc/$$(DESIGN_NAME)_$(1)_$(2).sdc: $$(HANDOFF)/spef/$$(DESIGN_NAME)_$(2).spef
	@mkdir -p $$(@D) $$(HANDOFF_WORK)
	HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_ODB=$$(HANDOFF_ODB) HANDOFF_SPEF=$$< HANDOFF_SDC=$$@ \
	  HANDOFF_SOURCE_SDC=$$(call mode_sdc,$(1)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
	  HANDOFF_MODE_CORNER=$$(HANDOFF_SDC_CORNER_$(1)) HANDOFF_WORK=$$(HANDOFF_WORK) DBA_ROOT=$$(DBA_ROOT) \
	  $$(HANDOFF_LAYOUT) $$(DBA_ROOT)/flow/handoff_sdc.tcl > $$(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -20 $$(HANDOFF_WORK)/sdc_$(1)_$(2).log; rm -f $$@; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

$(foreach mode,$(HANDOFF_MODES),$(eval $$(HANDOFF)/sdc/$$(DESIGN_NAME)_$(mode).sdc: \
  $$(HANDOFF)/sdc/$$(DESIGN_NAME)_$(mode)_$$(HANDOFF_SDC_CORNER_$(mode)).sdc ; cp $$< $$@))

$(HANDOFF)/spef/$(DESIGN_NAME)_%.spef: $(HANDOFF_WORK)/inputs.sum
	@mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RC_RULES=$(HANDOFF_RC_$*) HANDOFF_SPEF=$@ \
	  $(HANDOFF_LAYOUT) $(DBA_ROOT)/flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef_$*.log; rm -f $@; exit 1; }

# $(1) mode, $(2) corner
define handoff_model
$$(HANDOFF)/lib/$$(DESIGN_NAME)_$(1)_$(2).lib: $$(HANDOFF)/spef/$$(DESIGN_NAME)_$(2).spef $$(HANDOFF)/sdc/$$(DESIGN_NAME)_$(1)_$(2).sdc
	@mkdir -p $$(@D) $$(HANDOFF_REPORTS)
	HANDOFF_LIBS="$$(HANDOFF_LIBS_$(2))" HANDOFF_ODB=$$(HANDOFF_ODB) HANDOFF_SDC=$$(word 2,$$^) HANDOFF_SPEF=$$< \
	  HANDOFF_LIB=$$@ HANDOFF_LIBRARY=$$(DESIGN_NAME)_$(1)_$(2) \
	  $$(HANDOFF_LAYOUT) $$(DBA_ROOT)/flow/handoff_model.tcl > $$(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $$(HANDOFF_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep -E '^(insertion_|setup_wns_ns|hold_worst_ns)' $$(HANDOFF_WORK)/model_$(1)_$(2).log \
	  > $$(HANDOFF_REPORTS)/model_$(1)_$(2).txt
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

# inputs of the timing sessions that compare each hand-off SDC with the block's own
HANDOFF_TIMING_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
HANDOFF_TIMING_LIBS = $(foreach corner,$(HANDOFF_CORNERS),--libs "$(corner)=$(HANDOFF_LIBS_$(corner))")

handoff-check: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_REPORTS)
	@$(PYTHON) $(DBA_ROOT)/scripts/check_handoff.py --dir $(HANDOFF) --def $(DEFS)/6_final.def \
	  --name $(DESIGN_NAME) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --test-ports $(TEST_PORTS) \
	  --mode-sdcs "$(MODE_SDCS)" --layout "$(HANDOFF_LAYOUT)" --lefs "$(HANDOFF_TIMING_LEFS)" $(HANDOFF_TIMING_LIBS) \
	  --work $(HANDOFF_WORK)/sdc-check \
	  > $(HANDOFF_REPORTS)/check.txt; status=$$?; cat $(HANDOFF_REPORTS)/check.txt; exit $$status

# bad inputs for the hand-off check, and a trial route of the abstract in a top
HANDOFF_TESTS ?= $(HANDOFF)-tests

handoff-tests: $(HANDOFF_FILES)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) $(DBA_ROOT)/tests/handoff/run.py --handoff $(HANDOFF) \
	  --def $(DEFS)/6_final.def --name $(DESIGN_NAME) --abstract $(HANDOFF_WORK)/abstract.lef \
	  --merged-gds $(RESULTS)/6_final.gds --constraints $(firstword $(MODE_SDC_FILES)) \
	  --layout "$(HANDOFF_LAYOUT)" --lefs "$(TECH_LEF) $(SC_LEF)" --mode-sdcs "$(MODE_SDCS)" \
	  --timing-lefs "$(HANDOFF_TIMING_LEFS)" $(HANDOFF_TIMING_LIBS) --work $(HANDOFF_TESTS)

# clock gating checks
include $(DBA_ROOT)/tools/gating.mk
include $(DBA_ROOT)/tools/gating_checks.mk
