{
  "top": "iapetus_sf",
  "files": [
    "build/eco/src/rtl/common/*.v",
    "build/eco/src/rtl/bank/*.v",
    "build/eco/src/rtl/top/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iapetus_sf_tb",
    "files": [
      "build/eco/src/tb/sf_tb_pkg.sv",
      "build/eco/src/tb/sf_mesh_stop.sv",
      "build/eco/src/tb/sf_ahb_master.sv",
      "build/eco/src/tb/sf_regulator.sv",
      "build/eco/src/tb/iapetus_sf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=banks_off",
      "+test=pwr_lost",
      "+test=ahb",
      "+test=bist",
      "+test=hazards",
      "+test=credits",
      "+test=random +seed=1",
      "+test=model_cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": [
        "build/eco/src/rtl/models/fakeregfile_32x46.v"
      ]
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "build/eco/src/rtl/models/fakeregfile_64x64.v"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "build/eco/src/rtl/models/fakeram_256x128.v"
      ]
    },
    {
      "name": "fakeram7_256x34",
      "model": [
        "build/eco/src/rtl/models/fakeram7_256x34.v"
      ]
    },
    {
      "name": "sf_bank",
      "model": [
        "build/eco/src/rtl/bank/*.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iapetus_sf/setup.tcl",
    "sdc": [
      "constraints/iapetus_sf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
