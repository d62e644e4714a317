{
  "top": "coltsfoot",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/tone_writer.sv",
    "build/eco/src/rtl/tone_buffer.sv",
    "build/eco/src/rtl/search_control.sv",
    "build/eco/src/rtl/twiddle.sv",
    "build/eco/src/rtl/rotator.sv",
    "build/eco/src/rtl/sequence_store.sv",
    "build/eco/src/rtl/lane.sv",
    "build/eco/src/rtl/power_unit.sv",
    "build/eco/src/rtl/profile.sv",
    "build/eco/src/rtl/sweep.sv",
    "build/eco/src/rtl/aggressor_table.sv",
    "build/eco/src/rtl/report_stream.sv",
    "build/eco/src/rtl/apb_bridge.sv",
    "build/eco/src/rtl/core_registers.sv",
    "build/eco/src/rtl/coltsfoot.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "pclk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coltsfoot_tb",
    "files": [
      "build/eco/src/tb/coltsfoot_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=evict +then=table_full",
      "+test=aging",
      "+test=saturation",
      "+test=close_powers +then=filter_rounding",
      "+test=apb",
      "+test=resets",
      "+test=framing",
      "+test=backpressure +seed=3",
      "+test=random_start +seed=5 +verilator+rand+reset+2 +verilator+seed+5 +then=rewrite"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/coltsfoot_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
