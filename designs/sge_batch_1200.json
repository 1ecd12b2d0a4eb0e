{
  "top": "sge_batch",
  "files": [
    "rtl/sge_pkg.sv",
    "rtl/sge_clock_gate.sv",
    "rtl/sge_sram_256x64.sv",
    "rtl/sge_regfile_64x64.sv",
    "rtl/sge_batch*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sge_tb",
    "files": [
      "rtl/sge_reset_sync.sv",
      "rtl/sge_sram_64x256.sv",
      "rtl/sge_slice*.sv",
      "rtl/sge_top*.sv",
      "tb/sge_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_batch",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=uneven",
      "+test=clustered",
      "+test=reuse",
      "+test=backpressure",
      "+test=errors",
      "+test=refill",
      "+test=reset",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": "model/sge_model.py",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "sim/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sge_batch/config.mk",
    "sdc": [
      "constraints/sge_batch.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
