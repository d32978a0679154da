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

  assign clockwise = ~in_y[Y_IN_BITS-1];

  // turn (x, y) towards the x axis
  if (VECTOR) begin : g_vector
    logic signed [17:0] x_wide;
    logic signed [17:0] y_wide;
    logic signed [17:0] x_shifted;
    logic signed [17:0] y_shifted;
    logic signed [17:0] next_x;
    logic signed [17:0] next_y;

    assign x_wide = {1'b0, in_x};
    assign y_wide = 18'(in_y);
    assign x_shifted = x_wide >>> SHIFT;
    assign y_shifted = y_wide >>> SHIFT;
    assign next_x = clockwise ? x_wide + y_shifted : x_wide - y_shifted;
    assign next_y = clockwise ? y_wide - x_shifted : y_wide + x_shifted;

    always_ff @(posedge clk) begin
      out_x <= next_x[16:0];
      out_y <= next_y[Y_OUT_BITS-1:0];
    end
  end else begin : g_no_vector
    assign out_x = '0;
    assign out_y = '0;
  end

  // turn (u, v) the other way
  if (ROTATE) begin : g_rotate
    logic signed [13:0] u_shifted;
    logic signed [13:0] v_shifted;

    assign u_shifted = in_u >>> SHIFT;
    assign v_shifted = in_v >>> SHIFT;

    always_ff @(posedge clk) begin
      if (clockwise) begin
        out_u <= in_u - v_shifted;
        out_v <= in_v + u_shifted;
      end else begin
        out_u <= in_u + v_shifted;
        out_v <= in_v - u_shifted;
      end
    end
  end else begin : g_no_rotate
    assign out_u = '0;
    assign out_v = '0;
  end

endmodule
