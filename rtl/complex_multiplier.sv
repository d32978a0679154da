// Complex twiddle multiplier
module complex_multiplier (
  input  logic        clk,
  input  logic [23:0] data,
  input  logic [23:0] twiddle,
  output logic [23:0] product
);

  logic signed [11:0] data_real;
  logic signed [11:0] data_imag;
  logic signed [5:0]  twiddle_real_high;
  logic signed [6:0]  twiddle_real_low;
  logic signed [5:0]  twiddle_imag_high;
  logic signed [6:0]  twiddle_imag_low;

  assign data_real = data[11:0];
  assign data_imag = data[23:12];

  // Split each twiddle into a signed high part (bits 11:6) and a positive low part (bits 5:0),
  // so that the first cycle holds only 12x6 products.
  assign twiddle_real_high = twiddle[11:6];
  assign twiddle_real_low = {1'b0, twiddle[5:0]};
  assign twiddle_imag_high = twiddle[23:18];
  assign twiddle_imag_low = {1'b0, twiddle[17:12]};

  // partial products
  logic signed [15:0] real_real_high;
  logic signed [18:0] real_real_low;
  logic signed [15:0] imag_imag_high;
  logic signed [18:0] imag_imag_low;
  logic signed [15:0] real_imag_high;
  logic signed [18:0] real_imag_low;
  logic signed [15:0] imag_real_high;
  logic signed [18:0] imag_real_low;

  always_ff @(posedge clk) begin
    real_real_high <= data_real * twiddle_real_high;
    real_real_low <= data_real * twiddle_real_low;
    imag_imag_high <= data_imag * twiddle_imag_high;
    imag_imag_low <= data_imag * twiddle_imag_low;
    real_imag_high <= data_real * twiddle_imag_high;
    real_imag_low <= data_real * twiddle_imag_low;
    imag_real_high <= data_imag * twiddle_real_high;
    imag_real_low <= data_imag * twiddle_real_low;
  end

  // Add the high products and, with the rounding, the low products in the second cycle, and join them in the
  // third, so that no cycle holds the four-operand sum. The high products and sums keep bits 15:0 and the low
  // sums bits 19:6, because no other bit reaches bits 21:10 of the join.
  logic signed [19:0] real_low_sum;
  logic signed [19:0] imag_low_sum;
  logic signed [15:0] real_high;
  logic signed [15:0] imag_high;
  logic signed [19:6] real_low;
  logic signed [19:6] imag_low;

  assign real_low_sum = 20'(real_real_low) - 20'(imag_imag_low) + 20'sd512;
  assign imag_low_sum = 20'(real_imag_low) + 20'(imag_real_low) + 20'sd512;

  always_ff @(posedge clk) begin
    real_high <= real_real_high - imag_imag_high;
    imag_high <= real_imag_high + imag_real_high;
    real_low <= real_low_sum[19:6];
    imag_low <= imag_low_sum[19:6];
  end

  // join and round
  logic signed [21:6] real_sum;
  logic signed [21:6] imag_sum;

  assign real_sum = real_high + 16'(real_low);
  assign imag_sum = imag_high + 16'(imag_low);

  always_ff @(posedge clk) begin
    product <= {imag_sum[21:10], real_sum[21:10]};
  end

endmodule
