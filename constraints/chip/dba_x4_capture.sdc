# clock
create_clock -name test_clk -period 50.0 [get_ports test_clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 1.5 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# capture mode: the test muxes of the chip and of every copy put test_clk on every flop, and the framers'
# dividers are bypassed, so no port path needs a multicycle. The functional clocks are held low.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports {clk_core hclk}]

# derates
# The delay arcs of the copies' views carry no derate, so these apply to them as to the chip's own cells.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_max_transition 0.40 [current_design]

# drivers
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_16 -pin X [get_ports {clk_core hclk test_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {test_mode scan_en frame_sync ahb_*}]

# chip inputs, counted from test_clk at the flops that sample them
set_input_delay -clock test_clk -reference_pin [get_pins u_frame_sync_flop/CLK] -max 20.0 [get_ports frame_sync]
set_input_delay -clock test_clk -reference_pin [get_pins u_frame_sync_flop/CLK] -min 0.3 [get_ports frame_sync]
set_input_delay -clock test_clk -reference_pin [get_pins u_ahb_hsel_0/CLK] -max 20.0 [get_ports ahb_*]
set_input_delay -clock test_clk -reference_pin [get_pins u_ahb_hsel_0/CLK] -min 0.3 [get_ports ahb_*]

# scan enable from the test controller
# scan_en is not held here. It falls after the last shift edge and rises after the capture edge, and the copies'
# capture views time it into their scan flops and clock gates, so it has the block's budget of 20.0 ns, counted
# from test_clk at the controller's flops that drive the chains.
set_input_delay -clock test_clk -reference_pin [get_pins u_core_scan_in0_0/CLK] -max 20.0 [get_ports scan_en]
set_input_delay -clock test_clk -reference_pin [get_pins u_core_scan_in0_0/CLK] -min 0.3 [get_ports scan_en]
