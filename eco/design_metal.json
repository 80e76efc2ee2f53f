{
  "top": "dba",
  "files": [
    "build/metal/src/rtl/dba_pkg.sv",
    "build/metal/src/rtl/dba.sv",
    "build/metal/src/rtl/dba_ahb_slave.sv",
    "build/metal/src/rtl/dba_burst_monitor.sv",
    "build/metal/src/rtl/dba_clock_buffer.sv",
    "build/metal/src/rtl/dba_clock_divider.sv",
    "build/metal/src/rtl/dba_clock_gate.sv",
    "build/metal/src/rtl/dba_clock_mux.sv",
    "build/metal/src/rtl/dba_clocks.sv",
    "build/metal/src/rtl/dba_core.sv",
    "build/metal/src/rtl/dba_crc8.sv",
    "build/metal/src/rtl/dba_delay_line.sv",
    "build/metal/src/rtl/dba_grant_crossing.sv",
    "build/metal/src/rtl/dba_grant_lane.sv",
    "build/metal/src/rtl/dba_level_search.sv",
    "build/metal/src/rtl/dba_map_builder.sv",
    "build/metal/src/rtl/dba_record_crossing.sv",
    "build/metal/src/rtl/dba_registers.sv",
    "build/metal/src/rtl/dba_reset_sync.sv",
    "build/metal/src/rtl/dba_sequencer.sv",
    "build/metal/src/rtl/dba_sram_256x32.sv",
    "build/metal/src/rtl/dba_sram_512x32.sv",
    "build/metal/src/rtl/dba_sync.sv",
    "build/metal/src/rtl/dba_usage_accumulator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "test_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_us_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_map_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dba_tb",
    "files": [
      "build/metal/src/tb/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/metal/src/tb/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "build/metal/src/model/dba_model_pkg.sv",
      "build/metal/src/tb/dba_tb_pkg.sv",
      "build/metal/src/tb/dba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bus",
      "+test=map",
      "+test=stall",
      "+test=realign",
      "+test=usage",
      "+test=floors",
      "+test=provision",
      "+test=upstream_reset",
      "+test=resets",
      "+test=test_clock",
      "+test=limits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/dba_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_map_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
