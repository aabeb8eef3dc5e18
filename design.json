{
  "top": "esfahan_cnr",
  "files": [
    "rtl/cnr_pkg.sv",
    "rtl/cnr_clock_gate.sv",
    "rtl/cnr_reset_sync.sv",
    "rtl/cnr_sram_bank.sv",
    "rtl/cnr_line_buffer.sv",
    "rtl/cnr_input.sv",
    "rtl/cnr_window.sv",
    "rtl/cnr_lane.sv",
    "rtl/cnr_reduce.sv",
    "rtl/cnr_divider.sv",
    "rtl/cnr_output.sv",
    "rtl/esfahan_cnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "esfahan_cnr_tb",
    "files": [
      "tb/esfahan_cnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=gaps +seed=2",
      "+test=snapshot",
      "+test=lone +seed=4",
      "+test=reset +seed=5",
      "+test=identity",
      "+test=widths",
      "+test=framing +seed=6",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cnr_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/esfahan_cnr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stripe_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Proposta de implementação em hardware para o algoritmo non-local means"
    ]
  }
}
