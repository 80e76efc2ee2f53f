# scan_en under a name that no port has
set_input_delay -clock test_clk -max 20.0 [get_ports scan_enable]
