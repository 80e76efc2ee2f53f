include = "signoff/dba.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/synth/dba.v"
def = "$eco/def/dba_eco.def"
gds = "$eco/gds/dba.gds"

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
model = ["build/eco/src/tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco/src/tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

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

# release 1.3: the idle threshold on the routed release 1.2 layout, which keeps its ports, pins, outline,
# placement and clock tree
[frozen]
start = "$layout/def/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# written by the change's plan (build/eco/plan/frozen_except.toml), grouped by cause: removed cells by the
# old cone that they served, then the new flops, which are new sinks of the clock tree
except = [
  # dead in the old cone of u_core.g_lane[0].u_lane.s1_busy$_DFF_P_
  "_17245_", "_20858_", "_28157_", "_28162_", "_28167_", "_28168_",
  "_28172_", "_28178_", "_28179_", "_28184_", "_28190_", "_28191_",
  "_28192_", "_28193_", "_28194_", "_28195_", "_28197_", "_28198_",
  "_28199_", "_28200_", "_28201_", "_28202_", "_28203_", "_28206_",
  "_28207_", "_28208_", "_28313_", "_28314_", "_28319_", "_28320_",
  "_28323_", "load_slew19329", "rebuffer11369", "rebuffer13566", "rebuffer18095", "rebuffer20925",
  "rebuffer21290", "rebuffer21291", "rebuffer9149", "remap22071", "remap22134", "remap22179",
  "remap24404", "remap24427",
  # dead in the old cone of u_core.g_lane[1].u_lane.s1_busy$_DFF_P_
  "_21028_", "_22535_", "_23419_", "_23423_", "_23429_", "_23430_",
  "_23916_", "_23920_", "_23924_", "_23925_", "_23926_", "_23927_",
  "_23928_", "_23929_", "_23930_", "_23931_", "_23932_", "_23933_",
  "_23934_", "_23935_", "_23936_", "_23937_", "_23938_", "_28329_",
  "_28333_", "_28334_", "_28335_", "_28336_", "_28337_", "_28338_",
  "_28339_", "_28340_", "_28341_", "_28342_", "_28343_", "_28344_",
  "_28345_", "_28346_", "_28347_", "_28348_", "load_slew19607", "rebuffer14412",
  "rebuffer17623", "remap22720", "remap24597", "remap24598", "remap24599",
  # dead in the old cone of u_registers.bus_rdata[2]$_DFFE_PP_
  "_15909_", "_15910_", "_15911_", "_15913_", "_15914_", "_15915_",
  "_15918_", "_15921_", "_15922_", "_15924_", "_15925_", "_15927_",
  "_15929_", "_15930_", "_15931_", "_15932_", "_16283_", "load_slew19336",
  "rebuffer10978", "rebuffer11392", "rebuffer11941", "rebuffer12416", "rebuffer12633", "rebuffer17802",
  "rebuffer17803", "rebuffer17897", "rebuffer17898", "rebuffer21110", "rebuffer21111", "rebuffer8261",
  # dead in the old cone of u_registers.bus_rdata[3]$_DFFE_PP_
  "_15934_", "_15935_", "_15937_", "_15938_", "_15939_", "_15940_",
  "_15941_", "_15942_", "_15944_", "_15945_", "_15946_", "_15947_",
  "_15948_", "_15949_", "load_slew19277", "load_slew19300", "load_slew19369", "load_slew19395",
  "load_slew19450", "rebuffer10980", "rebuffer11394", "rebuffer11395", "rebuffer11942", "rebuffer17804",
  "rebuffer17860", "rebuffer17950",
  # new registers, new sinks of the clock tree
  "u_registers.set_idle[0]$_DFFE_PP0P_",
  "u_registers.set_idle[1]$_DFFE_PP0P_",
  "u_core.u_sequencer.idle_select[0]$_DFFE_PP0P_",
  "u_core.u_sequencer.idle_select[1]$_DFFE_PP0P_",
]
reason = "the dead cells of the four old cones, which the change removes, and its four new flops, new sinks of the clock tree; the change resizes and moves no start cell and adds no clock buffer"

# release 1.1: workload power at tt with the compute and counter clocks gated
[[goal]]
figure = "power_mw"
max = 80.0

# size of the change: the plan's counts with some room, and no start cell resized or moved
[[goal]]
figure = "cells_added"
max = 420

[[goal]]
figure = "cells_removed"
max = 160

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1250
