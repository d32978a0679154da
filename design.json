{
  "top": "tuxford_sru",
  "files": [
    "rtl/sru_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/axi_read_master.sv",
    "rtl/axi_write_master.sv",
    "rtl/candidate_test.sv",
    "rtl/cdc_ram.sv",
    "rtl/cdc_request.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/cordic_stage.sv",
    "rtl/cross_power.sv",
    "rtl/descriptor_unit.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_dif_stage.sv",
    "rtl/fft_dit_stage.sv",
    "rtl/fft_octant_multiplier.sv",
    "rtl/fft_pipeline.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fusion.sv",
    "rtl/peak_refine.sv",
    "rtl/peak_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/tile_fetch.sv",
    "rtl/tile_ram.sv",
    "rtl/transpose_ram.sv",
    "rtl/tuxford_sru.sv",
    "rtl/window_function.sv",
    "rtl/window_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tuxford_sru_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/descriptor_driver.sv",
      "tb/axi_protocol_checks.sv",
      "tb/tuxford_sru_tb.sv"
    ],
    "inc": [],
    "defines": [
      "SRU_WINDOW_GOAL=2112"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.8417",
      "+test=latency +period_ns=0.8417",
      "+test=backpressure +period_ns=0.8417",
      "+test=errors +period_ns=0.8417",
      "+test=config +period_ns=0.8417",
      "+test=split4k +period_ns=0.8417",
      "+test=motion +period_ns=0.8417",
      "+test=limits +period_ns=0.8417",
      "+test=reset_core +period_ns=0.8417",
      "+test=reset_fabric +period_ns=0.8417",
      "+test=reset_both +period_ns=0.8417",
      "+test=seeds +seed=2 +period_ns=0.8417"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sru_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
