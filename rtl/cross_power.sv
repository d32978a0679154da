// Normalized cross-power
module cross_power
  import sru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        a_valid,
  input  logic        a_first,
  input  logic [23:0] a_data,
  input  logic        b_valid,
  input  logic        b_first,
  input  logic [23:0] b_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [23:0] out_data
);

  // pipeline stages, counted in registers from the input
  localparam int ITERATIONS = 12;
  localparam int CORDIC_START = 4;
  localparam int ROUND_STAGE = CORDIC_START + ITERATIONS + 1;
  localparam int LAST_STAGE = CROSS_POWER_LATENCY;

  logic [LAST_STAGE:1] stage_valid;
  logic [LAST_STAGE:1] stage_first;
  logic                datapath_clk;
  logic                count_clk;

  // track valid and first along the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:1], a_valid};
      stage_first <= {stage_first[LAST_STAGE-1:1], a_valid & a_first};
    end
  end

  // check that both spectra arrive in lockstep
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (a_valid == b_valid);
      assert (!a_valid || a_first == b_first);
    end
  end

  assign out_valid = stage_valid[LAST_STAGE];
  assign out_first = stage_first[LAST_STAGE];

  // gate the datapath while no sample is in flight
  clock_gate u_datapath_gate (
    .clk        (clk),
    .enable     (a_valid | (|stage_valid[LAST_STAGE-1:1])),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (datapath_clk)
  );

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (a_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (count_clk)
  );

  // count samples of the pass
  logic [9:0] sample_count;
  logic [9:0] sample_index;

  assign sample_index = a_first ? 10'd0 : sample_count;

  always_ff @(posedge count_clk) begin
    if (rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_index + 10'd1;
    end
  end

  logic signed [11:0] a_real;
  logic signed [11:0] a_imag;
  logic signed [11:0] b_real;
  logic signed [11:0] b_imag;
  logic               input_odd;

  // Register the inputs. The sign (-1)^(kx+ky) depends only on the lowest bits of kx and ky,
  // which are t[9] and t[4].
  always_ff @(posedge datapath_clk) begin
    a_real <= a_data[11:0];
    a_imag <= a_data[23:12];
    b_real <= b_data[11:0];
    b_imag <= b_data[23:12];
    input_odd <= sample_index[9] ^ sample_index[4];
  end

  // multiply A by the conjugate of B
  logic signed [24:0] product_real;
  logic signed [24:0] product_imag;
  logic               product_odd;

  always_ff @(posedge datapath_clk) begin
    product_real <= a_real * b_real + a_imag * b_imag;
    product_imag <= a_imag * b_real - a_real * b_imag;
    product_odd <= input_odd;
  end

  // find the bit length of the larger magnitude
  logic [24:0] magnitude_real;
  logic [24:0] magnitude_imag;
  logic [23:0] magnitude;
  logic [4:0]  length;

  assign magnitude_real = product_real[24] ? -product_real : product_real;
  assign magnitude_imag = product_imag[24] ? -product_imag : product_imag;
  assign magnitude = magnitude_real[23:0] | magnitude_imag[23:0];

  always_comb begin
    length = '0;
    for (int b = 0; b < 24; b++) begin
      if (magnitude[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  logic signed [24:0] scale_real;
  logic signed [24:0] scale_imag;
  logic [4:0]         scale_length;
  logic               scale_odd;

  always_ff @(posedge datapath_clk) begin
    scale_real <= product_real;
    scale_imag <= product_imag;
    scale_length <= length;
    scale_odd <= product_odd;
  end

  // scale to 15 bits
  logic signed [39:0] extended_real;
  logic signed [39:0] extended_imag;
  logic signed [39:0] shifted_real;
  logic signed [39:0] shifted_imag;
  logic signed [17:0] normal_real;
  logic signed [17:0] normal_imag;
  logic               left_half;

  assign extended_real = {scale_real, 15'd0};
  assign extended_imag = {scale_imag, 15'd0};
  assign shifted_real = extended_real >>> scale_length;
  assign shifted_imag = extended_imag >>> scale_length;
  assign normal_real = shifted_real[17:0];
  assign normal_imag = shifted_imag[17:0];
  assign left_half = normal_real[17];

  // Keep y, u and v narrower than the 18 and 16 bits of the arithmetic. These widths hold every
  // value that the folded inputs (0 to 2^15, -2^15 to 2^15) reach, found by an exhaustive sweep.
  localparam int Y_BITS [ITERATIONS+1] = '{17, 17, 17, 16, 14, 14, 13, 12, 11, 10, 9, 8, 8};

  // Iterations 0 to 3 only record their directions, because (u, v) after them takes one of 16
  // values. Iteration 4 starts from that table.
  localparam int TABLE_ITERATIONS = 4;
  localparam int TABLE_SIZE = 1 << TABLE_ITERATIONS;

  function automatic logic [TABLE_SIZE-1:0][27:0] rotation_table();
    int u;
    int v;
    int next_u;
    for (int index = 0; index < TABLE_SIZE; index++) begin
      u = 4608;
      v = 0;
      for (int i = 0; i < TABLE_ITERATIONS; i++) begin
        if (index[i]) begin
          next_u = u - (v >>> i);
          v = v + (u >>> i);
        end else begin
          next_u = u + (v >>> i);
          v = v - (u >>> i);
        end
        u = next_u;
      end
      rotation_table[index] = {14'(u), 14'(v)};
    end
  endfunction

  localparam logic [TABLE_SIZE-1:0][27:0] ROTATION_START = rotation_table();

  logic [ITERATIONS:0]       cordic_flip;
  logic [ITERATIONS:0][16:0] cordic_x;
  logic [ITERATIONS:0][16:0] cordic_y;
  logic [ITERATIONS:1][13:0] cordic_u;
  logic [ITERATIONS:1][13:0] cordic_v;
  logic [ITERATIONS-1:0]     clockwise;

  logic [TABLE_ITERATIONS:0]                       cordic_zero;
  logic [TABLE_ITERATIONS:1][TABLE_ITERATIONS-1:0] directions;

  // fold into the right half-plane
  always_ff @(posedge datapath_clk) begin
    cordic_x[0] <= left_half ? 17'(-normal_real) : 17'(normal_real);
    cordic_y[0] <= left_half ? 17'(-normal_imag) : 17'(normal_imag);
    cordic_flip[0] <= left_half ^ scale_odd;
    cordic_zero[0] <= (scale_length == '0);
  end

  // carry the signs, the zero flag and the directions so far
  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < ITERATIONS; i++) begin
      cordic_flip[i+1] <= cordic_flip[i];
    end
    directions[1] <= {clockwise[0], {(TABLE_ITERATIONS-1){1'b0}}};
    for (int i = 1; i < TABLE_ITERATIONS; i++) begin
      directions[i+1] <= {clockwise[i], directions[i][TABLE_ITERATIONS-1:1]};
    end
    for (int i = 0; i < TABLE_ITERATIONS; i++) begin
      cordic_zero[i+1] <= cordic_zero[i];
    end
  end

  // rotate the unit vector to the angle of the product; a zero product starts from (0, 0)
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_cordic
    logic signed [13:0]            start_u;
    logic signed [13:0]            start_v;
    logic signed [Y_BITS[i+1]-1:0] next_y;

    if (i < TABLE_ITERATIONS) begin : g_record
      assign start_u = '0;
      assign start_v = '0;
    end else if (i == TABLE_ITERATIONS) begin : g_table
      assign {start_u, start_v} = cordic_zero[i] ? 28'd0 : ROTATION_START[directions[i]];
    end else begin : g_chain
      assign start_u = cordic_u[i];
      assign start_v = cordic_v[i];
    end

    cordic_stage #(
      .SHIFT     (i),
      .Y_IN_BITS (Y_BITS[i]),
      .Y_OUT_BITS(Y_BITS[i+1]),
      .VECTOR    (i < ITERATIONS - 1),
      .ROTATE    (i >= TABLE_ITERATIONS)
    ) u_stage (
      .clk      (datapath_clk),
      .in_x     (cordic_x[i]),
      .in_y     (cordic_y[i][Y_BITS[i]-1:0]),
      .in_u     (start_u),
      .in_v     (start_v),
      .clockwise(clockwise[i]),
      .out_x    (cordic_x[i+1]),
      .out_y    (next_y),
      .out_u    (cordic_u[i+1]),
      .out_v    (cordic_v[i+1])
    );

    assign cordic_y[i+1] = 17'(next_y);
  end

  // negate for the half-plane and the checkerboard sign, then round to 12 bits
  logic        final_flip;
  logic [13:0] final_u;
  logic [13:0] final_v;
  logic [13:0] rounded_real;
  logic [13:0] rounded_imag;

  assign final_flip = cordic_flip[ITERATIONS];
  assign final_u = cordic_u[ITERATIONS] ^ {14{final_flip}};
  assign final_v = cordic_v[ITERATIONS] ^ {14{final_flip}};
  assign rounded_real = final_u + {12'd0, 1'b1, final_flip};
  assign rounded_imag = final_v + {12'd0, 1'b1, final_flip};

  // delay the result to the fixed latency
  logic [23:0] delay_data [ROUND_STAGE:LAST_STAGE];

  always_ff @(posedge datapath_clk) begin
    delay_data[ROUND_STAGE] <= {rounded_imag[13:2], rounded_real[13:2]};
    for (int s = ROUND_STAGE + 1; s <= LAST_STAGE; s++) begin
      delay_data[s] <= delay_data[s-1];
    end
  end

  assign out_data = delay_data[LAST_STAGE];

endmodule
