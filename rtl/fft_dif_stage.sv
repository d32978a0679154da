// Decimation-in-frequency stage
module fft_dif_stage #(
  parameter int SPAN = 16,
  parameter int INPUT_OFFSET = 0
) (
  input  logic        clk,
  input  logic [4:0]  phase,
  input  logic [23:0] in_data,
  output logic [23:0] out_data
);

  localparam int INDEX_SHIFT = (SPAN == 16) ? 0 : (SPAN == 8) ? 1 : 2;

  // Track the frame position of the sample on in_data. The copy lags the phase by one cycle, so it is wrong only
  // in the first cycle after reset, before any sample can reach a stage. Only the bits up to the span's own are
  // kept (two in the stage with the quarter turn), because no higher bit is read.
  localparam int POSITION_BITS = (SPAN == 1) ? 2 : $clog2(SPAN) + 1;

  logic [POSITION_BITS-1:0] position;

  always_ff @(posedge clk) begin
    position <= POSITION_BITS'(phase + 5'(1 - INPUT_OFFSET));
  end

  // The -j of W(8) in the span-2 stage is applied here, on the odd lower inputs of the last stage, to save a
  // register stage.
  logic        second_half;
  logic        rotate;
  logic [23:0] butterfly_data;

  assign second_half = (5'(position) & 5'(SPAN)) != 5'd0;
  assign rotate = (SPAN == 1) && (position[1:0] == 2'd3);

  fft_butterfly #(
    .SPAN   (SPAN),
    .INVERSE(1'b0)
  ) u_butterfly (
    .clk        (clk),
    .second_half(second_half),
    .rotate     (rotate),
    .in_data    (in_data),
    .out_data   (butterfly_data)
  );

  // twiddle index of the sample that leaves the butterfly next
  logic [4:0] leaving_position;
  logic [3:0] next_index;

  assign leaving_position = 5'(position) - 5'(SPAN);

  always_comb begin
    if ((leaving_position & 5'(SPAN)) != 5'd0) begin
      next_index = 4'((leaving_position & 5'(SPAN - 1)) << INDEX_SHIFT);
    end else begin
      next_index = 4'd0;
    end
  end

  // twiddle multiplier on the lower outputs
  if (SPAN >= 8) begin : g_full
    logic [23:0] next_twiddle;
    logic [23:0] twiddle;

    // Register the table output rather than its index, to keep the table out of the partial product cycle.
    fft_twiddle #(.INVERSE(1'b0)) u_twiddle (
      .index  (next_index),
      .twiddle(next_twiddle)
    );

    always_ff @(posedge clk) begin
      twiddle <= next_twiddle;
    end

    complex_multiplier u_multiplier (
      .clk    (clk),
      .data   (butterfly_data),
      .twiddle(twiddle),
      .product(out_data)
    );
  end else if (SPAN == 4) begin : g_octant
    logic [1:0] octant;

    always_ff @(posedge clk) begin
      octant <= next_index[3:2];
    end

    fft_octant_multiplier #(.INVERSE(1'b0)) u_multiplier (
      .clk    (clk),
      .octant (octant),
      .data   (butterfly_data),
      .product(out_data)
    );
  end else begin : g_direct
    assign out_data = butterfly_data;
  end

endmodule
