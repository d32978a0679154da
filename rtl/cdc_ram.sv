// Two-clock RAM wrapper
module cdc_ram (
  input  logic        scan_en,
  input  logic        write_clk,
  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data
);

  logic        macro_write_clk;
  logic        macro_read_clk;
  logic        read_accessed;
  logic        data_clk;
  logic [63:0] macro_rdata;

  // Each macro clock runs only in a cycle with an access of its port; with its enable low the port does
  // nothing, so the function is that of ungated clocks.
  clock_gate u_write_gate (
    .clk        (write_clk),
    .enable     (write_enable),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (macro_write_clk)
  );

  clock_gate u_read_gate (
    .clk        (read_clk),
    .enable     (read_enable),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (macro_read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk     (macro_write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_addr),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rclk     (macro_read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_addr),
    .rdata_out(macro_rdata)
  );

  // Register the read at the macro output, only in the cycle after a read
  always_ff @(posedge read_clk) begin
    read_accessed <= read_enable;
  end

  clock_gate u_data_gate (
    .clk        (read_clk),
    .enable     (read_accessed),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_rdata;
  end

endmodule
