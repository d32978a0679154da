// Delay-feedback butterfly
module fft_butterfly #(
  parameter int SPAN = 16,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic        second_half,
  input  logic        rotate,
  input  logic [23:0] in_data,
  output logic [23:0] out_data
);

  logic [23:0] delay_line [SPAN];
  logic [23:0] delay_input;
  logic [23:0] delayed;

  assign delayed = delay_line[SPAN - 1];

  // quarter turn of the lower input, -j forward and +j inverse
  logic signed [11:0] lower_real;
  logic signed [11:0] lower_imag;

  always_comb begin
    if (rotate && INVERSE) begin
      lower_real = -signed'(in_data[23:12]);
      lower_imag = in_data[11:0];
    end else if (rotate) begin
      lower_real = in_data[23:12];
      lower_imag = -signed'(in_data[11:0]);
    end else begin
      lower_real = in_data[11:0];
      lower_imag = in_data[23:12];
    end
  end

  // halved sum and difference, (v + 1) >> 1
  logic signed [13:0] upper_real;
  logic signed [13:0] upper_imag;
  logic signed [13:0] lower_real_wide;
  logic signed [13:0] lower_imag_wide;
  logic signed [13:0] sum_real;
  logic signed [13:0] sum_imag;
  logic signed [13:0] difference_real;
  logic signed [13:0] difference_imag;

  assign upper_real = 14'(signed'(delayed[11:0]));
  assign upper_imag = 14'(signed'(delayed[23:12]));
  assign lower_real_wide = 14'(lower_real);
  assign lower_imag_wide = 14'(lower_imag);
  assign sum_real = upper_real + lower_real_wide + 14'sd1;
  assign sum_imag = upper_imag + lower_imag_wide + 14'sd1;
  assign difference_real = upper_real - lower_real_wide + 14'sd1;
  assign difference_imag = upper_imag - lower_imag_wide + 14'sd1;

  // In the first half of each block the input is stored and the stored differences leave.
  always_comb begin
    if (second_half) begin
      delay_input = {difference_imag[12:1], difference_real[12:1]};
    end else begin
      delay_input = in_data;
    end
  end

  always_ff @(posedge clk) begin
    delay_line[0] <= delay_input;
    for (int i = 1; i < SPAN; i++) begin
      delay_line[i] <= delay_line[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (second_half) begin
      out_data <= {sum_imag[12:1], sum_real[12:1]};
    end else begin
      out_data <= delayed;
    end
  end

endmodule
