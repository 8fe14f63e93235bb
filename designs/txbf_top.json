{
  "top": "txbf_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/partition/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "tx_clk",
      "period_ns": 7.142857,
      "target_ns": 7.142857
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "tx_rst_n",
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
    "top": "txbf_tb",
    "files": [
      "tb/txbf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=delays",
      "+test=strobe",
      "+test=power",
      "+test=bist",
      "+test=ahb",
      "+test=reset_hclk",
      "+test=reset_tx",
      "+test=reset_min +seed=3",
      "+test=memory",
      "+test=handover",
      "+test=rearm"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/txbf_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "txbf_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/txbf_top/config.mk",
    "sdc": [
      "flow/txbf_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_rate",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
