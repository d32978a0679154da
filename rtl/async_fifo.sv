// Two-clock FIFO
module async_fifo (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [63:0] write_data,
  output logic        full,

  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        read_enable,
  output logic        empty,
  output logic        read_valid,
  output logic [63:0] read_data
);

  logic [6:0] write_binary;
  logic [6:0] write_gray;
  logic [6:0] write_binary_next;
  logic [6:0] read_gray_seen;
  logic       write_accept;

  logic [6:0] read_binary;
  logic [6:0] read_gray;
  logic [6:0] read_binary_next;
  logic [6:0] write_gray_seen;
  logic       read_accept;
  logic       read_pending;
  logic       write_pointer_clk;
  logic       read_pointer_clk;

  // advance the write pointer. The write reset clears the read pointer's synchronizer at once but the
  // write pointer only at the next edge, so the flag reads not full while the reset is asserted.
  assign full = ~write_reset & (write_gray == {~read_gray_seen[6:5], read_gray_seen[4:0]});
  assign write_accept = write_enable & ~full & ~write_reset;
  assign write_binary_next = write_binary + 7'd1;

  clock_gate u_write_pointer_gate (
    .clk        (write_clk),
    .enable     (write_accept),
    .test_enable(scan_en),
    .in_reset   (write_reset),
    .gated_clk  (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // advance the read pointer. In the same way the flag reads empty while the read reset is asserted.
  assign empty = read_reset | (read_gray == write_gray_seen);
  assign read_accept = read_enable & ~empty & ~read_reset;
  assign read_binary_next = read_binary + 7'd1;

  clock_gate u_read_pointer_gate (
    .clk        (read_clk),
    .enable     (read_accept),
    .test_enable(scan_en),
    .in_reset   (read_reset),
    .gated_clk  (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Three stages here as for the toggles: a pointer cleared by the far reset must never be seen
  // before that reset arrives, or the stale words would be taken as new.
  sync_bits #(.WIDTH(7), .STAGES(3)) u_write_pointer_sync (
    .clk(read_clk),
    .rst(read_reset),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  sync_bits #(.WIDTH(7), .STAGES(3)) u_read_pointer_sync (
    .clk(write_clk),
    .rst(write_reset),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  // store the words
  cdc_ram u_ram (
    .scan_en     (scan_en),
    .write_clk   (write_clk),
    .write_enable(write_accept),
    .write_addr  (write_binary[5:0]),
    .write_data  (write_data),
    .read_clk    (read_clk),
    .read_enable (read_accept),
    .read_addr   (read_binary[5:0]),
    .read_data   (read_data)
  );

  // track the two-cycle read
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= read_accept;
      read_valid <= read_pending;
    end
  end

endmodule
