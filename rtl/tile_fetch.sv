// Tile fetch
module tile_fetch (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,

  output logic        write_enable,
  output logic [1:0]  write_slot,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data,
  output logic        fetch_done,
  output logic [1:0]  done_slot
);

  logic [7:0] beat;
  logic [1:0] slot;
  logic       count_clk;
  logic       data_clk;

  // pop whatever has arrived
  assign fifo_read = ~fifo_empty & ~rst;

  // count beats and slots
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      write_enable <= fifo_valid;
      fetch_done <= fifo_valid & (beat == 8'd255);
    end
  end

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (fifo_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      beat <= '0;
      slot <= '0;
    end else if (fifo_valid) begin
      beat <= beat + 8'd1;
      if (beat == 8'd255) begin
        slot <= slot + 2'd1;
      end
    end
  end

  // follow the count with the address
  always_ff @(posedge clk) begin
    write_addr <= beat;
    write_slot <= slot;
  end

  assign done_slot = write_slot;

  // register the beat
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (fifo_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (fifo_valid) begin
      write_data <= fifo_data;
    end
  end

endmodule
