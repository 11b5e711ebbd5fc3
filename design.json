{
  "top": "cromarty_mtc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/nearest_candidate.sv",
    "rtl/patch_ingress.sv",
    "rtl/ram_256x128.sv",
    "rtl/ram_256x256.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_64x256.sv",
    "rtl/ram_64x28.sv",
    "rtl/requant.sv",
    "rtl/reset_sync.sv",
    "rtl/result_chain.sv",
    "rtl/sync_2ff.sv",
    "rtl/ahb_slave.sv",
    "rtl/csr.sv",
    "rtl/exit_classify.sv",
    "rtl/mac_lane.sv",
    "rtl/track_assoc.sv",
    "rtl/track_update.sv",
    "rtl/conv_engine.sv",
    "rtl/cromarty_mtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "chain_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cromarty_mtc_tb",
    "files": [
      "tb/cromarty_mtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=crc",
      "+test=assoc",
      "+test=tracks",
      "+test=saturate",
      "+test=frames",
      "+test=head",
      "+test=chain",
      "+test=ahb",
      "+test=reset_ahb",
      "+test=reset",
      "+test=workload",
      "+test=exit_class,exit_once,frames_lost,weight_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cromarty.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_patch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "128-bit scrambling and CRC computations"
    ]
  }
}
