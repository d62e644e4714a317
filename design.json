{
  "top": "coltsfoot",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/tone_writer.sv",
    "rtl/tone_buffer.sv",
    "rtl/search_control.sv",
    "rtl/twiddle.sv",
    "rtl/rotator.sv",
    "rtl/sequence_store.sv",
    "rtl/lane.sv",
    "rtl/power_unit.sv",
    "rtl/profile.sv",
    "rtl/sweep.sv",
    "rtl/aggressor_table.sv",
    "rtl/report_stream.sv",
    "rtl/apb_bridge.sv",
    "rtl/core_registers.sv",
    "rtl/coltsfoot.sv"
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
      "tb/coltsfoot_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=all_hits",
      "+test=table_full",
      "+test=rewrite",
      "+test=aging",
      "+test=saturation",
      "+test=close_powers +then=filter_rounding",
      "+test=apb",
      "+test=resets",
      "+test=framing",
      "+test=backpressure +seed=3",
      "+test=random_start +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/coltsfoot_model.py",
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
