// Tuxford-SRU constants
`ifndef SRU_PIPELINES
`define SRU_PIPELINES 3
`endif

package sru_pkg;

  // sizing: two pipelines for the 2160p30 product, three for 1080p60
  localparam int PIPELINES = `SRU_PIPELINES;
  localparam int SLOTS = 4;

  // samples and passes
  localparam int SAMPLE_BITS = 12;
  localparam int PASS_SAMPLES = 1024;

  // pass timing, in core_clk cycles
  localparam int COLUMN_OFFSET = 1088;
  localparam int PASS_PERIOD = 2112;
  localparam int WINDOW_PASSES = (PIPELINES == 2) ? 2 : 1;
  localparam int WINDOW_PERIOD = WINDOW_PASSES * PASS_PERIOD;
  localparam int FFT_LATENCY = 48;
  localparam int FFT_MULTIPLY_LATENCY = 3;
  localparam int CROSS_POWER_LATENCY = 17;
  localparam int TILE_READ_LATENCY = 2;

  // phase of the global 32-cycle counter at which a pass's first sample enters each pipeline
  localparam int FORWARD_INPUT_PHASE = 0;
  localparam int INVERSE_INPUT_PHASE = (FORWARD_INPUT_PHASE + COLUMN_OFFSET + FFT_LATENCY + CROSS_POWER_LATENCY) % 32;

endpackage
