// Transpose RAM wrapper
module transpose_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [95:0] wdata,
  output logic [95:0] rdata
);

  logic         macro_clk;
  logic         accessed;
  logic         data_clk;
  logic [127:0] macro_rdata;

  // The macro is clocked only in a cycle with an access; with the enable low it does nothing, so the
  // function is that of an ungated macro.
  clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  ({32'd0, wdata}),
    .rd_out (macro_rdata)
  );

  // Register the read at the macro output, only in the cycle after an access
  always_ff @(posedge clk) begin
    accessed <= ce;
  end

  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (accessed),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rdata <= macro_rdata[95:0];
  end

endmodule
