{
  "top": "mpce",
  "files": [
    "build/a1/rtl/mpce_pkg.sv",
    "build/a1/rtl/axil_regs.sv",
    "build/a1/rtl/bank_port.sv",
    "build/a1/rtl/clk_rst.sv",
    "build/a1/rtl/clock_gate.sv",
    "build/a1/rtl/cmd_intake.sv",
    "build/a1/rtl/cmd_pipe.sv",
    "build/a1/rtl/cpl_match.sv",
    "build/a1/rtl/failover_sel.sv",
    "build/a1/rtl/mpce.sv",
    "build/a1/rtl/req_out.sv",
    "build/a1/rtl/ret_out.sv",
    "build/a1/rtl/sram_256x64.sv",
    "build/a1/rtl/sync_cell.sv",
    "build/a1/rtl/timer_wheel.sv"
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
      "build/a1/tb/mpce_ref.sv",
      "build/a1/tb/mpce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +a1",
      "+test=races +seed=2 +a1",
      "+test=failover +seed=3 +a1",
      "+test=onebank +seed=4 +a1",
      "+test=wheel +seed=5 +a1",
      "+test=backpressure +seed=6 +a1",
      "+test=regs +seed=7 +a1",
      "+test=resets +seed=8 +a1",
      "+test=pressure +seed=9 +a1",
      "+test=jointreset +seed=10 +a1",
      "+test=cplcrowd +seed=11 +a1",
      "+test=a1 +seed=10 +a1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/a1/tb/mpce_ref.sv",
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
