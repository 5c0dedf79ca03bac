{
  "top": "charoite",
  "files": [
    "rtl/models/fakeregfile_128x64.sv",
    "rtl/models/fakeregfile_64x64.sv",
    "rtl/models/fakeram7_256x32.sv",
    "rtl/wrappers/clock_gate.sv",
    "rtl/wrappers/sync_cell.sv",
    "rtl/wrappers/reset_sync.sv",
    "rtl/wrappers/sram_store.sv",
    "rtl/wrappers/sram_matrix.sv",
    "rtl/wrappers/sram_table.sv",
    "rtl/bcast_pipe.sv",
    "rtl/invpt_table.sv",
    "rtl/cand_store.sv",
    "rtl/cand_ingress.sv",
    "rtl/patch_accum.sv",
    "rtl/median_sort.sv",
    "rtl/dist_lane.sv",
    "rtl/pair_fill.sv",
    "rtl/pair_matrix.sv",
    "rtl/merge_ctrl.sv",
    "rtl/jet_subtract.sv",
    "rtl/cfg_regs.sv",
    "rtl/ahb_bridge.sv",
    "rtl/charoite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.136,
      "target_ns": 1.136
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "charoite_bench",
    "files": [
      "tb/cand_source.sv",
      "tb/jet_sink.sv",
      "tb/ahb_master.sv",
      "tb/bcast_check.sv",
      "tb/charoite_tb.sv",
      "tb/first_jet_check.sv",
      "tb/charoite_bench.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=review +hclk_ns=5.002 +hclk_start_ns=0.1",
      "+test=framing +hclk_ns=4.998 +hclk_start_ns=0.2",
      "+test=enable +hclk_ns=5.002 +hclk_start_ns=0.3",
      "+test=registers +hclk_ns=4.998 +hclk_start_ns=0.4",
      "+test=backpressure +hclk_ns=5.002 +hclk_start_ns=0.5",
      "+test=reset_core +hclk_ns=4.998 +hclk_start_ns=0.6",
      "+test=reset_short +hclk_ns=5.002 +hclk_start_ns=0.7",
      "+test=reset_fabric +hclk_ns=4.998 +hclk_start_ns=0.8",
      "+test=random +hclk_ns=5.002 +hclk_start_ns=0.9",
      "+test=calibration +hclk_ns=4.998 +hclk_start_ns=1.0",
      "+test=reset_factors +hclk_ns=5.002 +hclk_start_ns=1.1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/charoite_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/charoite.func.sdc",
      "constraints/charoite.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cluster_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
