{
  "top": "mlsd_top",
  "files": [
    "rtl/mlsd_pkg.sv",
    "rtl/mlsd_clock_gate.sv",
    "rtl/mlsd_sync.sv",
    "rtl/mlsd_reset_sync.sv",
    "rtl/mlsd_sram_128x64.sv",
    "rtl/mlsd_sram_256x64.sv",
    "rtl/mlsd_sram_64x256.sv",
    "rtl/mlsd_tile_acs.sv",
    "rtl/mlsd_tile_energy.sv",
    "rtl/mlsd_tile_field.sv",
    "rtl/mlsd_tile_level.sv",
    "rtl/mlsd_tile_samples.sv",
    "rtl/mlsd_tile_schedule.sv",
    "rtl/mlsd_tile_taps.sv",
    "rtl/mlsd_tile.sv",
    "rtl/mlsd_top_config.sv",
    "rtl/mlsd_top_decision_lane.sv",
    "rtl/mlsd_top_reorder.sv",
    "rtl/mlsd_top_ring.sv",
    "rtl/mlsd_top_sample_buffer.sv",
    "rtl/mlsd_top_scheduler.sv",
    "rtl/mlsd_top_tap_stage.sv",
    "rtl/mlsd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "models/fakeram_256x64.v",
      "models/fakeram7_64x256.v",
      "models/fakeram7_128x64.v",
      "tb/mlsd_golden_pkg.sv",
      "tb/mlsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=ring_cycles",
      "+test=directed",
      "+test=shift_update",
      "+test=bursts +seed=3",
      "+test=overflow",
      "+test=taps_change",
      "+test=noisy",
      "+test=ring_update"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "mlsd_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mlsd_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
