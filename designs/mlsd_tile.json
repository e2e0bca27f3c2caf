{
  "top": "mlsd_tile",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/mlsd_clock_gate.sv",
    "rtl/mlsd_tile_acs.sv",
    "rtl/mlsd_tile_energy.sv",
    "rtl/mlsd_tile_field.sv",
    "rtl/mlsd_tile_level.sv",
    "rtl/mlsd_tile_samples.sv",
    "rtl/mlsd_tile_schedule.sv",
    "rtl/mlsd_tile_taps.sv",
    "rtl/mlsd_tile.sv"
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
    "port": "w_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlsd_tile_tb",
    "files": [
      "tb/mlsd_golden_pkg.sv",
      "tb/mlsd_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=channel",
      "+test=random",
      "+test=noisy +seed=1",
      "+test=reset +seed=2",
      "+test=shadow +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlsd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlsd_tile.sdc"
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
