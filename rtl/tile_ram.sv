// Tile RAM wrapper
module tile_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_clk;
  logic        accessed;
  logic        data_clk;
  logic [63:0] macro_rdata;

  // The macro is clocked only in a cycle with an access; with the enable low it does nothing, so the
  // function is that of an ungated macro.
  clock_gate u_macro_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk    (macro_clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (macro_rdata)
  );

  // Register the read at the macro output, only in the cycle after an access. The register launches the tile
  // words into the fusion's slot select and the candidate test, so the tree step hangs its gate early enough that
  // the gated clock arrives with the other registers.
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
    rdata <= macro_rdata;
  end

endmodule
