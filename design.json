{
  "top": "mpce",
  "files": [
    "rtl/mpce_pkg.sv",
    "rtl/axil_regs.sv",
    "rtl/bank_port.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_gate.sv",
    "rtl/cmd_intake.sv",
    "rtl/cmd_pipe.sv",
    "rtl/cpl_match.sv",
    "rtl/failover_sel.sv",
    "rtl/mpce.sv",
    "rtl/req_out.sv",
    "rtl/ret_out.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_cell.sv",
    "rtl/timer_wheel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpce_tb",
    "files": [
      "tb/mpce_ref.sv",
      "tb/mpce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=races +seed=2",
      "+test=failover +seed=3",
      "+test=onebank +seed=4",
      "+test=wheel +seed=5",
      "+test=backpressure +seed=6",
      "+test=regs +seed=7",
      "+test=resets +seed=8",
      "+test=pressure +seed=9",
      "+test=jointreset +seed=10",
      "+test=cplcrowd +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mpce_ref.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mpce_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
