add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Only met5 reaches the die edge. Its strap ends on the west and east edges
# are the block's supply pins, where the chip's met5 rings join them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grid
# The core's met5 straps run on across each SRAM, and this grid drops vias
# onto its met4 supply ring. Straps of its own would sit at an offset from
# each macro's origin and miss the core's. Its halo stays under the row cut,
# so that the core met4 straps reach the first row beside the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo 1 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
