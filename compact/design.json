{
  "top": "bodkin_dec",
  "files": [
    "rtl/bodkin_assemble.sv",
    "rtl/bodkin_assemble_counter.sv",
    "rtl/bodkin_clock_gate.sv",
    "rtl/bodkin_elim.sv",
    "rtl/bodkin_elim_pivot.sv",
    "rtl/bodkin_elim_row.sv",
    "rtl/bodkin_grow.sv",
    "rtl/bodkin_ingest.sv",
    "rtl/bodkin_lane.sv",
    "rtl/bodkin_lane_first.sv",
    "rtl/bodkin_lane_single.sv",
    "rtl/bodkin_peel.sv",
    "rtl/bodkin_ram_256x32.sv",
    "rtl/bodkin_ram_256x64.sv",
    "rtl/bodkin_ram_64x256.sv",
    "rtl/bodkin_reg_front.sv",
    "rtl/bodkin_regfile_64x64.sv",
    "rtl/bodkin_regs.sv",
    "rtl/bodkin_regs_inflight.sv",
    "rtl/bodkin_sync.sv",
    "rtl/bodkin_dec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bodkin_tb",
    "files": [
      "tb/bodkin_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=stall",
      "+test=array",
      "+test=dense",
      "+test=config",
      "+test=malformed",
      "+test=registers",
      "+test=backpressure +seed=2",
      "+test=reset_core +seed=1",
      "+test=reset_reg +seed=2",
      "+test=reset_both +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bodkin_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "compact/config.mk",
    "sdc": [
      "flow/sdc/bodkin_dec.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_basis",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
