# release 1.3: mutant draws that fall only into the modules the idle threshold changes (dba, dba_core,
# dba_grant_lane, dba_registers, dba_sequencer). make eco-mutants runs it with --seed 105, 166, 170 and 253.
include = "signoff/dba.limits.toml"
design = "eco/design.json"

[vars]
layout = "build/flow"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/eco/src/tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/eco/src/tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# unchanged modules instantiated by the changed ones
[[mutants.keep]]
module = "dba_ahb_slave"
reason = "unchanged by release 1.3, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_burst_monitor"
reason = "unchanged by release 1.3, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_clocks"
reason = "unchanged by release 1.3 with its buffers, divider, muxes, delay lines and synchronizers, and drawn in the default configuration"

[[mutants.keep]]
module = "dba_grant_crossing"
reason = "unchanged by release 1.3, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_map_builder"
reason = "unchanged by release 1.3 with its CRC, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_record_crossing"
reason = "unchanged by release 1.3, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_level_search"
reason = "unchanged by release 1.3, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_usage_accumulator"
reason = "unchanged by release 1.3, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_sram_256x32"
reason = "unchanged SRAM wrapper, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_sram_512x32"
reason = "unchanged SRAM wrapper, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_clock_gate"
reason = "unchanged clock gate of the lanes, the search and the registers, and drawn in the default configuration"

[[mutants.keep]]
module = "dba_sync"
reason = "unchanged synchronizer of the register handshake, and drawn in the default configuration of the change"
