include = "signoff/dba.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"
finish = "build/finish"

[files]
synth = "$layout/synth/dba.v"
def = "$finish/def/dba_finish.def"
gds = "$finish/gds/dba.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dba_capture.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["u_core.u_*.u_ram/addr0*", "u_core.u_*.u_ram/addr1*", "u_core.u_*.u_ram/wmask0*"]
reason = "the SRAM views ask 0.04 ns at address and mask pins, which no cell meets; the SDC holds them to its design limit of 0.40 ns"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserted asynchronously, released by the two-flop reset synchronizers of clk_core, clk_map and clk_us"

[[crossing]]
scheme = "synchroniser"
from = ["rst_us_n", "rst_map_n"]
modes = ["func"]
reason = "synchronized in both directions by two flops on clk_us and clk_map, then used as synchronous resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bus_req", "u_registers.bus_ack", "u_registers.core_ready"]
reason = "four-phase handshake levels between hclk and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bus_write", "u_ahb.bus_addr", "u_ahb.bus_wdata"]
reason = "held while the request is high and taken only after the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.bus_rdata", "u_registers.bus_error"]
reason = "loaded with the acknowledge and held while it is high, taken only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite treats SEQ like NONSEQ for a slave without bursts, so only htrans[1] is decoded"

# the platform's cell LEF calls the kit's ef decap a block; the kit's own LEF
# of the ef cells calls it a core spacer, and this copy gives it that class,
# so that the decks check it as the row cell that it is
[platform]
lef = ["$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef", "$finish/views/sky130_fd_sc_hd_merged.lef"]

[decks]
density = true

# spare cells, decaps and metal fill on the routed layout, which keeps its ports, pins, outline, placement,
# clock tree and logic
[frozen]
start = "$layout/def/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*_flop1"]
reason = "the spare flops are clocked from the nearest ungated clk_core leaf net, so they are new sinks of the clock tree"

# workload power at tt with the SRAM clocks gated: the plan's estimate of 50.50 mW and a tenth of its
# 25.03 mW saving (specification, section SRAM clock gates)
[[goal]]
figure = "power_mw"
max = 53.0

# size of the stage: the plan's spares with some room, and no start cell removed, resized or moved
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 150
