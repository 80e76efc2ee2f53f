include = "signoff/dba.limits.toml"
design = "design.json"

[vars]
layout = "build/flow"

[files]
synth = "$layout/synth/dba.v"
def = "$layout/def/6_final.def"
gds = "$layout/gds/dba.gds"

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

[decks]
density = true

# the chip keeps release 1.2's outline, pins and macros; the start is a generated
# DEF that holds only those (scripts/reference_pins.py)
[frozen]
start = "flow/reference/dba_release_1_2_pins.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# workload power at tt with the SRAM clocks gated: the plan's estimate of 50.11 mW and a tenth of its
# 25.03 mW saving (specification, section SRAM clock gates)
[[goal]]
figure = "power_mw"
max = 52.6
