# release 1.5: mutant draws that fall into the sequencer, the one module that the abandonment change touches, and
# into the logic of dba and dba_core around it. Seeds 1 to 4 each put mutants into the abandonment term and the
# logic that it stops (signoff run signoff/dba_metal_mutants.toml --only mutants --seed N -j 4).
include = "signoff/dba.limits.toml"
design = "eco/design_metal.json"

[vars]
layout = "build/flow"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["build/metal/src/tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["build/metal/src/tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# A kept module keeps the modules inside it, and the top cannot be kept, so dba and dba_core, which hold the
# sequencer, stay drawn. Every module that they instantiate beside the sequencer is kept.
[[mutants.keep]]
module = "dba_ahb_slave"
reason = "unchanged by release 1.5 with its synchronizers, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_burst_monitor"
reason = "unchanged by release 1.5, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_clocks"
reason = "unchanged by release 1.5 with its buffers, divider, muxes, delay lines and synchronizers, and drawn in the default configuration"

[[mutants.keep]]
module = "dba_grant_crossing"
reason = "unchanged by release 1.5, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_map_builder"
reason = "unchanged by release 1.5 with its CRC, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_record_crossing"
reason = "unchanged by release 1.5, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_registers"
reason = "unchanged by release 1.5 with its synchronizer and clock gate, and drawn in the draws of release 1.3 (signoff/dba_eco_mutants.toml)"

[[mutants.keep]]
module = "dba_grant_lane"
reason = "unchanged by release 1.5, and drawn in the draws of release 1.3 (signoff/dba_eco_mutants.toml)"

[[mutants.keep]]
module = "dba_level_search"
reason = "unchanged by release 1.5, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_usage_accumulator"
reason = "unchanged by release 1.5, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_sram_256x32"
reason = "unchanged SRAM wrapper, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_sram_512x32"
reason = "unchanged SRAM wrapper, and drawn in the default configuration of the change"

[[mutants.keep]]
module = "dba_clock_gate"
reason = "unchanged clock gate of the lanes and the search, and drawn in the default configuration of the change"
