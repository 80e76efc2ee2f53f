DBA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(DBA_ROOT)/build/flow
VIEWS_DIR ?= $(FLOW_BUILD)/views
PDK_ROOT ?= /opt/pdk
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# design
export PLATFORM = sky130hd
export DESIGN_NAME = dba
export DESIGN_NICKNAME = dba
export VERILOG_FILES ?= $(DBA_ROOT)/rtl/dba_pkg.sv $(filter-out %/dba_pkg.sv,$(sort $(wildcard $(DBA_ROOT)/rtl/*.sv)))
export SDC_FILE ?= $(DBA_ROOT)/constraints/dba_func.sdc
# Threads are pinned, not taken from the environment. The layout came out the
# same on 4 threads as on 8.
export NUM_CORES = 8

# corners and macro views
# Both corners read the same typical SRAM view, the only one the kit has.
# The copies in VIEWS_DIR carry antenna areas and lack the 0.04 ns pin limit.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(VIEWS_DIR)/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# floorplan
export PRE_FLOORPLAN_TCL = $(DBA_ROOT)/flow/floorplan.tcl
export KEEP_CELLS = u_clocks.u_*_mux.u_cell u_clocks.u_*_buffer.u_cell u_clocks.u_*_delay.u_stage*
export POST_FLOORPLAN_TCL = $(DBA_ROOT)/flow/scan.tcl
export DIE_AREA = 0 0 2470.2 1803.36
export CORE_AREA = 2.3 2.72 2467.9 1800.64
export FLOORPLAN_ASPECT_RANGE = 1.0 1.5
export MACRO_EDGE_CHANNEL = 50
export MACRO_SPACING = 60
export MACRO_PLACE_HALO = 4 4
export MACRO_MOUTH_DEPTH = 30
export MACRO_TOP_GRID = 6.9 0.8
export MACRO_PLACEMENT_TCL = $(DBA_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(DBA_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(DBA_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(DBA_ROOT)/flow/supply_pins.tcl
export SCAN_KEEP_PLAIN = u_clocks.u_divider.u_*_flop

# routing layers
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# scan chains and the clock root
# The chains are stitched by location after the first global placement, one
# clock domain each. The root cells sit in a fence in the middle of the band.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DBA_ROOT)/flow/clock_root.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DBA_ROOT)/flow/scan_chains.tcl
# sixteen gates at the SRAM clock pins, two in each table wrapper
export SRAM_GATE_CELLS = u_core.u_*.u_gate0.u_cell u_core.u_*.u_gate1.u_cell
export CLOCK_GATE_CELLS = u_core.u_search_gate.u_cell u_core.g_lane*.u_gate.u_cell u_registers.u_register_gate.u_cell \
  $(SRAM_GATE_CELLS)
export CLOCK_ROOT_CELLS = u_clocks.u_*_mux.u_cell u_clocks.u_divider.u_*_flop u_clocks.u_*_buffer.u_cell u_clocks.u_*_delay.u_stage* $(CLOCK_GATE_CELLS)
# The sixteen SRAM gates would fill 73% of the fence at 30 um, against 33%
# with the four older gates. At 40 um its cells fill 41%.
export CLOCK_ROOT_SIZE = 40
export SCAN_DOMAINS = clk_core=u_clocks.u_core_mux.u_cell clk_map=u_clocks.u_map_mux.u_cell clk_us=u_clocks.u_us_mux.u_cell hclk=u_clocks.u_hclk_mux.u_cell
export SCAN_CHAIN_LIMIT = 600
export SCAN_SYNC_FIRST = *.first_stage*
export SCAN_OUT_GATE_CELL = sky130_fd_sc_hd__and2_1
export SCAN_CHAIN_FILE = $(FLOW_BUILD)/scan/chains.txt
export TEST_PORTS = scan_en test_mode
# the levels that each mode holds; capture times scan_en as an input
export TEST_PORT_LEVELS = func=scan_en:0,test_mode:0 shift=scan_en:1,test_mode:1 capture=test_mode:1
export TEST_PORT_BUFFER = sky130_fd_sc_hd__buf_8
export PORT_BUFFER = sky130_fd_sc_hd__buf_4
export PORT_BUFFER_SKIP = clk_core hclk test_clk

# placement
export PRE_IO_PLACEMENT_TCL = $(DBA_ROOT)/flow/pins.tcl
# the pins of release 1.2, which the chip keeps, fixed ahead of the placer
export REFERENCE_PINS = $(DBA_ROOT)/flow/reference/dba_release_1_2_pins.def
export PRE_GLOBAL_PLACE_TCL = $(DBA_ROOT)/flow/fences.tcl
export POST_GLOBAL_PLACE_TCL = $(DBA_ROOT)/flow/fence_members.tcl
export PRE_RESIZE_TCL = $(DBA_ROOT)/flow/port_buffers.tcl
export POST_RESIZE_TCL = $(DBA_ROOT)/flow/repair.tcl
export PRE_DETAIL_PLACE_TCL = $(DBA_ROOT)/flow/padding.tcl
# The timing-driven placer buffers long nets, so a denser placement needs
# fewer buffers. At 0.45 the SRAM gates and release 1.2's pins left the routed
# utilization at 48.29%, and the spares on top out of its band. 0.62 gives
# 48.12% routed and 48.24% finished; 0.58, 0.60, 0.63 and 0.65 left one gcell
# edge at the AHB gap mouth over by one track.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
export OR_SEED = 1

# clock tree
# Every mode is loaded before the tree, and the SDCs are read again once it
# stands, so that port budgets follow the mean arrival.
export MODE_SDCS = func=$(DBA_ROOT)/constraints/dba_func.sdc shift=$(DBA_ROOT)/constraints/dba_shift.sdc \
  capture=$(DBA_ROOT)/constraints/dba_capture.sdc
export PRE_CTS_TCL = $(DBA_ROOT)/flow/cts_setup.tcl
export POST_CTS_TCL = $(DBA_ROOT)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_ROOT_DRIVER = u_clocks.u_core_mux.u_cell
export CLOCK_ROOT_LOADS = u_clocks.u_divider.u_*_flop
export CLOCK_TRUNK_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CLOCK_PORT_BUFFERS = hclk
# branches of the SRAM gates, a buffer 30 um off the macro face, beyond the
# fences along it, and inverter pairs at most 500 um apart
export SRAM_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_8
export SRAM_CLOCK_BUFFER_OFFSET = 30
export SRAM_CLOCK_INVERTER = sky130_fd_sc_hd__clkinv_16
export SRAM_CLOCK_SPACING = 500
export CROSSING_CLOCKS = clk_core clk_map clk_core clk_us
# Inverters are allowed in the tree. A clkinv_16 stage takes 0.10 to 0.25 ns
# at ss against 0.28 to 0.46 ns for a clkbuf_16, so the tree is 0.6 ns shorter.
CTS_BUFFERS = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
export CTS_ARGS = -buf_list {$(CTS_BUFFERS)} -distance_between_buffers 1000

# routing
export PRE_GLOBAL_ROUTE_TCL = $(DBA_ROOT)/flow/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(DBA_ROOT)/flow/antennas.tcl
# met1 keeps 35% back. At 40%, the subtrees of the clock gates left one met1
# edge at the corner of the AHB gap mouth over by one track.
export ROUTE_LAYER_ADJUSTMENTS = met1=0.35 met2=0.25 met3=0 met4=0
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
