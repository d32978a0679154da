// Clock gate wrapper
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic in_reset,
  output logic gated_clk
);

  // Keep the gate open during reset so that every gated register takes its synchronous reset.
  logic open_request;
  assign open_request = enable | in_reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (open_request),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
