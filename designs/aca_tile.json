{
  "top": "aca_tile",
  "files": [
    "rtl/pkg/aca_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/mem/fakeregfile_128x64.sv",
    "rtl/tile/*.sv"
  ],
  "inc": [
    "rtl/pkg"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "aca_tb",
    "files": [
      "rtl/mem/fakeregfile_64x64.sv",
      "rtl/frontend/*.sv",
      "rtl/top/*.sv",
      "tb/aca_tb_pkg.sv",
      "tb/aca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_trace.cfg.memh",
      "tests/cases/model_trace.desc.memh",
      "tests/cases/model_trace.est.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_word",
      "+test=saturate",
      "+test=sweep_backpressure",
      "+test=ecc",
      "+test=heavy",
      "+test=registers",
      "+test=reset_alone +seed=1",
      "+test=reset_together +seed=2",
      "+test=reset_sweep",
      "+test=vectors",
      "+test=scan"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/aca_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/aca_tile.mk",
    "sdc": [
      "constraints/func/aca_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
