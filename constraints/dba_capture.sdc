# clock
create_clock -name test_clk -period 50.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.5 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# capture mode puts test_clk on all four trees through the test muxes and holds rst_core_n and hresetn off
set_case_analysis 1 [get_ports test_mode]

# scan_en has no case analysis here. It falls after the last shift edge and rises after the capture edge, so it
# is timed as an input at the port budget into every scan flop and into the test enable of every clock gate.

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only, so they take twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# same design slew limit as in functional mode, sized for the SRAM address and mask pins
set_max_transition 0.40 [current_design]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_core hclk test_clk}]
set data_inputs [get_ports {
    rst_core_n rst_us_n rst_map_n test_mode scan_en scan_in[*]
    us_valid us_class[*] us_alloc[*] us_start us_end us_sof map_ready frame_sync
    hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready
}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ports against test_clk
# rst_us_n and rst_map_n reach their two-flop synchronizers on test_clk here, so they are timed like any other
# input, with no exception
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 20.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
