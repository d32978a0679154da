// Multiplier for the twiddles W(0), W(4), W(8) and W(12)
module fft_octant_multiplier #(parameter bit INVERSE = 1'b0) (
  input  logic        clk,
  input  logic [1:0]  octant,
  input  logic [23:0] data,
  output logic [23:0] product
);

  logic signed [12:0] data_real;
  logic signed [12:0] data_imag;
  logic signed [12:0] plus_sum;
  logic signed [12:0] minus_sum;
  logic signed [12:0] real_minus_imag;
  logic signed [12:0] imag_minus_real;
  logic signed [12:0] minus_real;
  logic signed [12:0] minus_imag;

  assign data_real = 13'(signed'(data[11:0]));
  assign data_imag = 13'(signed'(data[23:12]));

  // pre-additions
  assign plus_sum = data_real + data_imag;
  assign minus_sum = -data_real - data_imag;
  assign real_minus_imag = data_real - data_imag;
  assign imag_minus_real = data_imag - data_real;
  assign minus_real = -data_real;
  assign minus_imag = -data_imag;

  // Select the operands so that every twiddle becomes a scale by 1024 or by 724 on each part.
  // W(12) is W(4) turned a quarter. The turn is taken on the operands, because turning the
  // rounded product instead would round ties the other way.
  logic signed [12:0] operand_real;
  logic signed [12:0] operand_imag;
  logic               diagonal;

  always_ff @(posedge clk) begin
    diagonal <= octant[0];
    case (octant)
      2'd0: begin
        operand_real <= data_real;
        operand_imag <= data_imag;
      end
      2'd1: begin
        operand_real <= INVERSE ? real_minus_imag : plus_sum;
        operand_imag <= INVERSE ? plus_sum : imag_minus_real;
      end
      2'd2: begin
        operand_real <= INVERSE ? minus_imag : data_imag;
        operand_imag <= INVERSE ? data_real : minus_real;
      end
      default: begin
        operand_real <= INVERSE ? minus_sum : imag_minus_real;
        operand_imag <= INVERSE ? real_minus_imag : minus_sum;
      end
    endcase
  end

  // Split the scale as 724 = 11 * 64 + 20 on the diagonals and 1024 = 16 * 64 elsewhere, and add the parts in
  // the next cycle, so that no cycle holds the whole sum of shifted operands. The high parts keep bits 15:0 and
  // the low parts bits 17:6, because no other bit reaches bits 21:10 of the join.
  logic signed [17:0] real_low_sum;
  logic signed [17:0] imag_low_sum;
  logic signed [15:0] real_high;
  logic signed [15:0] imag_high;
  logic signed [17:6] real_low;
  logic signed [17:6] imag_low;

  assign real_low_sum = 18'(operand_real) * 18'sd20 + 18'sd512;
  assign imag_low_sum = 18'(operand_imag) * 18'sd20 + 18'sd512;

  // Off the diagonals the low part is the rounding constant alone, 512 or 8 at weight 64.
  always_ff @(posedge clk) begin
    if (diagonal) begin
      real_high <= 16'(operand_real) * 16'sd11;
      imag_high <= 16'(operand_imag) * 16'sd11;
      real_low <= real_low_sum[17:6];
      imag_low <= imag_low_sum[17:6];
    end else begin
      real_high <= 16'(operand_real) <<< 4;
      imag_high <= 16'(operand_imag) <<< 4;
      real_low <= 12'sd8;
      imag_low <= 12'sd8;
    end
  end

  // join and round
  logic signed [21:6] real_scaled;
  logic signed [21:6] imag_scaled;

  assign real_scaled = real_high + 16'(real_low);
  assign imag_scaled = imag_high + 16'(imag_low);

  always_ff @(posedge clk) begin
    product <= {imag_scaled[21:10], real_scaled[21:10]};
  end

endmodule
