// Decimation-in-time stage
module fft_dit_stage #(
  parameter int SPAN = 1,
  parameter int INPUT_OFFSET = 0
) (
  input  logic        clk,
  input  logic [4:0]  phase,
  input  logic [23:0] in_data,
  output logic [23:0] out_data
);

  import sru_pkg::*;

  localparam int MULTIPLY_LATENCY = (SPAN >= 4) ? FFT_MULTIPLY_LATENCY : 0;
  localparam int INDEX_SHIFT = (SPAN == 16) ? 0 : (SPAN == 8) ? 1 : 2;

  // Track the frame position of the sample on in_data. The copy lags the phase by one cycle, so it is wrong only
  // in the first cycle after reset, before any sample can reach a stage. Only the bits up to the span's own are
  // kept (two in the stage with the quarter turn), because no higher bit is read.
  localparam int POSITION_BITS = (SPAN == 2) ? 2 : $clog2(SPAN) + 1;

  logic [POSITION_BITS-1:0] position;

  always_ff @(posedge clk) begin
    position <= POSITION_BITS'(phase + 5'(1 - INPUT_OFFSET));
  end

  // twiddle index of the sample that arrives next
  logic [4:0] arriving_position;
  logic [3:0] next_index;

  assign arriving_position = 5'(position) + 5'd1;

  always_comb begin
    if ((arriving_position & 5'(SPAN)) != 5'd0) begin
      next_index = 4'((arriving_position & 5'(SPAN - 1)) << INDEX_SHIFT);
    end else begin
      next_index = 4'd0;
    end
  end

  // twiddle multiplier on the lower inputs
  logic [23:0] rotated_data;

  if (SPAN >= 8) begin : g_full
    logic [23:0] next_twiddle;
    logic [23:0] twiddle;

    // Register the table output rather than its index, to keep the table out of the partial product cycle.
    fft_twiddle #(.INVERSE(1'b1)) u_twiddle (
      .index  (next_index),
      .twiddle(next_twiddle)
    );

    always_ff @(posedge clk) begin
      twiddle <= next_twiddle;
    end

    complex_multiplier u_multiplier (
      .clk    (clk),
      .data   (in_data),
      .twiddle(twiddle),
      .product(rotated_data)
    );
  end else if (SPAN == 4) begin : g_octant
    logic [1:0] octant;

    always_ff @(posedge clk) begin
      octant <= next_index[3:2];
    end

    fft_octant_multiplier #(.INVERSE(1'b1)) u_multiplier (
      .clk    (clk),
      .octant (octant),
      .data   (in_data),
      .product(rotated_data)
    );
  end else begin : g_direct
    assign rotated_data = in_data;
  end

  // butterfly, with the +j of W(8) on its odd lower inputs
  logic [4:0] butterfly_position;
  logic       second_half;
  logic       rotate;

  assign butterfly_position = 5'(position) - 5'(MULTIPLY_LATENCY);
  assign second_half = (butterfly_position & 5'(SPAN)) != 5'd0;
  assign rotate = (SPAN == 2) && (butterfly_position[1:0] == 2'd3);

  fft_butterfly #(
    .SPAN   (SPAN),
    .INVERSE(1'b1)
  ) u_butterfly (
    .clk        (clk),
    .second_half(second_half),
    .rotate     (rotate),
    .in_data    (rotated_data),
    .out_data   (out_data)
  );

endmodule
