// FFT twiddle table
module fft_twiddle #(parameter bit INVERSE = 1'b0) (
  input  logic [3:0]  index,
  output logic [23:0] twiddle
);

  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  // cosine of 2 pi k / 32, in units of 1/1024
  always_comb begin
    case (index)
      4'd0: cosine = 12'sd1024;
      4'd1: cosine = 12'sd1004;
      4'd2: cosine = 12'sd946;
      4'd3: cosine = 12'sd851;
      4'd4: cosine = 12'sd724;
      4'd5: cosine = 12'sd569;
      4'd6: cosine = 12'sd392;
      4'd7: cosine = 12'sd200;
      4'd8: cosine = 12'sd0;
      4'd9: cosine = -12'sd200;
      4'd10: cosine = -12'sd392;
      4'd11: cosine = -12'sd569;
      4'd12: cosine = -12'sd724;
      4'd13: cosine = -12'sd851;
      4'd14: cosine = -12'sd946;
      default: cosine = -12'sd1004;
    endcase
  end

  // sine of 2 pi k / 32, in units of 1/1024
  always_comb begin
    case (index)
      4'd0: sine = 12'sd0;
      4'd1: sine = 12'sd200;
      4'd2: sine = 12'sd392;
      4'd3: sine = 12'sd569;
      4'd4: sine = 12'sd724;
      4'd5: sine = 12'sd851;
      4'd6: sine = 12'sd946;
      4'd7: sine = 12'sd1004;
      4'd8: sine = 12'sd1024;
      4'd9: sine = 12'sd1004;
      4'd10: sine = 12'sd946;
      4'd11: sine = 12'sd851;
      4'd12: sine = 12'sd724;
      4'd13: sine = 12'sd569;
      4'd14: sine = 12'sd392;
      default: sine = 12'sd200;
    endcase
  end

  // forward c - js, inverse c + js
  if (INVERSE) begin : g_inverse
    assign twiddle = {sine, cosine};
  end else begin : g_forward
    assign twiddle = {-sine, cosine};
  end

endmodule
