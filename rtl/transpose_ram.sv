// Transpose RAM wrapper
module transpose_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [95:0] wdata,
  output logic [95:0] rdata
);

  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk    (clk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  ({32'd0, wdata}),
    .rd_out (macro_rdata)
  );

  // register the read at the macro output
  always_ff @(posedge clk) begin
    rdata <= macro_rdata[95:0];
  end

endmodule
