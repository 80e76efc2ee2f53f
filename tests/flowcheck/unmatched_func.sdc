# a test mux that the netlist lacks, and a port beside one that exists
set_false_path -hold -through [get_pins u_clocks.u_spare_mux.u_cell/X]
set_input_delay -clock clk_core -max 2.0 [get_ports {frame_sync frame_start}]
