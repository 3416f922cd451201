{
  "top": "sf_bank",
  "files": ["rtl/common/*.v", "rtl/bank/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "iapetus_sf_tb",
    "files": ["rtl/top/*.v", "rtl/models/fakeregfile_32x46.v", "rtl/models/fakeregfile_64x64.v", "tb/sf_tb_pkg.sv", "tb/sf_mesh_stop.sv", "tb/sf_ahb_master.sv", "tb/sf_regulator.sv", "tb/iapetus_sf_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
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
    {"name": "fakeram_256x128", "model": ["rtl/models/fakeram_256x128.v"]},
    {"name": "fakeram7_256x34", "model": ["rtl/models/fakeram7_256x34.v"]}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/sf_bank/setup.tcl", "sdc": ["constraints/sf_bank_func.sdc", "constraints/sf_bank_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
