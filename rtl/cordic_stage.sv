// CORDIC iteration
module cordic_stage #(
  parameter int SHIFT = 0,
  parameter int Y_IN_BITS = 17,
  parameter int Y_OUT_BITS = 17,
  parameter bit VECTOR = 1'b1,
  parameter bit ROTATE = 1'b1
) (
  input  logic                         clk,
  input  logic [16:0]                  in_x,
  input  logic signed [Y_IN_BITS-1:0]  in_y,
  input  logic signed [13:0]           in_u,
  input  logic signed [13:0]           in_v,
  output logic                         clockwise,
  output logic [16:0]                  out_x,
  output logic signed [Y_OUT_BITS-1:0] out_y,
  output logic signed [13:0]           out_u,
  output logic signed [13:0]           out_v
);

  // Each sum is split into a lower and an upper part. The upper part is formed for both carries
  // and picked by the lower part's carry, so that no ripple chain spans the whole word.
  localparam int X_LOW = 9;
  localparam int Y_LOW = (Y_OUT_BITS + 1) / 2;
  localparam int UV_LOW = 7;

  assign clockwise = ~in_y[Y_IN_BITS-1];

  // turn (x, y) towards the x axis
  if (VECTOR) begin : g_vector
    logic signed [17:0] x_wide;
    logic signed [17:0] y_wide;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic [17:0]        x_addend;
    logic [17:0]        y_addend;
    logic               x_carry;
    logic               y_carry;

    assign x_wide = {1'b0, in_x};
    assign y_wide = 18'(in_y);
    assign x_shifted = x_wide >>> SHIFT;
    assign y_shifted = y_wide >>> SHIFT;

    // subtract as the complement plus one
    assign x_addend = clockwise ? y_shifted : ~y_shifted;
    assign x_carry = ~clockwise;
    assign y_addend = clockwise ? ~x_shifted : x_shifted;
    assign y_carry = clockwise;

    logic [X_LOW:0]           x_low;
    logic [16:X_LOW]          x_high_plain;
    logic [16:X_LOW]          x_high_carried;
    logic [Y_LOW:0]           y_low;
    logic [Y_OUT_BITS-1:Y_LOW] y_high_plain;
    logic [Y_OUT_BITS-1:Y_LOW] y_high_carried;

    assign x_low = {1'b0, x_wide[X_LOW-1:0]} + {1'b0, x_addend[X_LOW-1:0]} + (X_LOW+1)'(x_carry);
    assign x_high_plain = x_wide[16:X_LOW] + x_addend[16:X_LOW];
    assign x_high_carried = x_wide[16:X_LOW] + x_addend[16:X_LOW] + 1'b1;

    assign y_low = {1'b0, y_wide[Y_LOW-1:0]} + {1'b0, y_addend[Y_LOW-1:0]} + (Y_LOW+1)'(y_carry);
    assign y_high_plain = y_wide[Y_OUT_BITS-1:Y_LOW] + y_addend[Y_OUT_BITS-1:Y_LOW];
    assign y_high_carried = y_wide[Y_OUT_BITS-1:Y_LOW] + y_addend[Y_OUT_BITS-1:Y_LOW] + 1'b1;

    always_ff @(posedge clk) begin
      out_x <= {x_low[X_LOW] ? x_high_carried : x_high_plain, x_low[X_LOW-1:0]};
      out_y <= {y_low[Y_LOW] ? y_high_carried : y_high_plain, y_low[Y_LOW-1:0]};
    end
  end else begin : g_no_vector
    assign out_x = '0;
    assign out_y = '0;
  end

  // turn (u, v) the other way
  if (ROTATE) begin : g_rotate
    logic signed [13:0] u_shifted;
    logic signed [13:0] v_shifted;
    logic [13:0]        u_addend;
    logic [13:0]        v_addend;
    logic               u_carry;
    logic               v_carry;

    assign u_shifted = in_u >>> SHIFT;
    assign v_shifted = in_v >>> SHIFT;

    // subtract as the complement plus one
    assign u_addend = clockwise ? ~v_shifted : v_shifted;
    assign u_carry = clockwise;
    assign v_addend = clockwise ? u_shifted : ~u_shifted;
    assign v_carry = ~clockwise;

    logic [UV_LOW:0]  u_low;
    logic [13:UV_LOW] u_high_plain;
    logic [13:UV_LOW] u_high_carried;
    logic [UV_LOW:0]  v_low;
    logic [13:UV_LOW] v_high_plain;
    logic [13:UV_LOW] v_high_carried;

    assign u_low = {1'b0, in_u[UV_LOW-1:0]} + {1'b0, u_addend[UV_LOW-1:0]} + (UV_LOW+1)'(u_carry);
    assign u_high_plain = in_u[13:UV_LOW] + u_addend[13:UV_LOW];
    assign u_high_carried = in_u[13:UV_LOW] + u_addend[13:UV_LOW] + 1'b1;

    assign v_low = {1'b0, in_v[UV_LOW-1:0]} + {1'b0, v_addend[UV_LOW-1:0]} + (UV_LOW+1)'(v_carry);
    assign v_high_plain = in_v[13:UV_LOW] + v_addend[13:UV_LOW];
    assign v_high_carried = in_v[13:UV_LOW] + v_addend[13:UV_LOW] + 1'b1;

    always_ff @(posedge clk) begin
      out_u <= {u_low[UV_LOW] ? u_high_carried : u_high_plain, u_low[UV_LOW-1:0]};
      out_v <= {v_low[UV_LOW] ? v_high_carried : v_high_plain, v_low[UV_LOW-1:0]};
    end
  end else begin : g_no_rotate
    assign out_u = '0;
    assign out_v = '0;
  end

endmodule
