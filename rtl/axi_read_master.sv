// AXI read master
module axi_read_master (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        drain,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [67:0] request,

  output logic [31:0] axi_rd_araddr,
  output logic [7:0]  axi_rd_arlen,
  output logic [2:0]  axi_rd_arsize,
  output logic [1:0]  axi_rd_arburst,
  output logic        axi_rd_arvalid,
  input  logic        axi_rd_arready,
  input  logic [63:0] axi_rd_rdata,
  input  logic [1:0]  axi_rd_rresp,
  input  logic        axi_rd_rlast,
  input  logic        axi_rd_rvalid,
  output logic        axi_rd_rready,

  output logic        fifo_write,
  output logic [63:0] fifo_data,
  input  logic        fifo_full,

  output logic        idle,
  output logic        error_toggle
);

  localparam int OUTSTANDING = 32;

  logic        active;
  logic [5:0]  row;
  logic        half;
  logic [31:4] row_address;
  logic [31:4] cur_base;
  logic [15:4] pitch;
  logic        take;
  logic        split;
  logic        last_burst_of_row;
  logic        load;
  logic        request_clk;
  logic        row_clk;
  logic        address_clk;

  logic        arvalid;
  logic [31:4] araddr;
  logic        arlen_short;

  logic [6:0]  issued;
  logic [OUTSTANDING-1:0] burst_short;
  logic [4:0]  push_pointer;
  logic [4:0]  pop_pointer;
  logic [1:0]  beat;
  logic        beat_accept;
  logic        burst_complete;
  logic        error_event;
  logic        error_pending;
  logic        error_quiet;

  // take a window request
  assign request_ready = ~active;
  assign take = request_valid & request_ready;

  // A 32-byte row that starts at byte 0xFF0 of a page is read as two bursts of two beats.
  assign split = row_address[11:4] == 8'hFF;
  assign last_burst_of_row = ~split | half;
  // A burst is loaded only into an empty address register, so that arready steers nothing but
  // arvalid. One burst every other cycle is still twice what the read data channel can carry.
  assign load = active & ~drain & (issued < 7'(OUTSTANDING)) & ~arvalid;

  always_ff @(posedge clk) begin
    if (rst | drain) begin
      active <= 1'b0;
      row <= '0;
      half <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
      row <= '0;
      half <= 1'b0;
    end else if (load) begin
      if (last_burst_of_row) begin
        half <= 1'b0;
        row <= row + 6'd1;
        if (row == 6'd63) begin
          active <= 1'b0;
        end
      end else begin
        half <= 1'b1;
      end
    end
  end

  clock_gate u_request_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (take) begin
      cur_base <= request[39:12];
      pitch <= request[11:0];
    end
  end

  // step the row address: previous tile, then current tile
  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (take | (load & last_burst_of_row)),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (take) begin
      row_address <= request[67:40];
    end else if (load & last_burst_of_row) begin
      if (row == 6'd31) begin
        row_address <= cur_base;
      end else begin
        row_address <= row_address + 28'(pitch);
      end
    end
  end

  // present the address
  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid <= 1'b0;
    end else if (load) begin
      arvalid <= 1'b1;
    end else if (axi_rd_arready) begin
      arvalid <= 1'b0;
    end
  end

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (rst) begin
      arlen_short <= 1'b0;
    end else if (load) begin
      araddr <= half ? row_address + 28'd1 : row_address;
      arlen_short <= split;
    end
  end

  assign axi_rd_araddr = {araddr, 4'd0};
  assign axi_rd_arlen = arlen_short ? 8'd1 : 8'd3;
  assign axi_rd_arsize = 3'd3;
  assign axi_rd_arburst = 2'd1;
  assign axi_rd_arvalid = arvalid & ~rst;

  // Beats are counted from the burst lengths, kept in issue order, and rlast is not used.
  assign axi_rd_rready = ~rst & ~fifo_full;
  assign beat_accept = axi_rd_rvalid & axi_rd_rready;
  assign burst_complete = beat_accept & (beat == (burst_short[pop_pointer] ? 2'd1 : 2'd3));

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pointer <= '0;
      pop_pointer <= '0;
      beat <= '0;
      issued <= '0;
    end else begin
      if (load) begin
        push_pointer <= push_pointer + 5'd1;
      end
      if (burst_complete) begin
        pop_pointer <= pop_pointer + 5'd1;
        beat <= '0;
      end else if (beat_accept) begin
        beat <= beat + 2'd1;
      end
      if (load & ~burst_complete) begin
        issued <= issued + 7'd1;
      end else if (burst_complete & ~load) begin
        issued <= issued - 7'd1;
      end
    end
  end

  always_ff @(posedge address_clk) begin
    for (int entry = 0; entry < OUTSTANDING; entry++) begin
      if (load && push_pointer == 5'(entry)) begin
        burst_short[entry] <= split;
      end
    end
  end

  assign idle = issued == 7'd0;

  // Beats of a drained burst are accepted and dropped.
  assign fifo_write = beat_accept & ~drain;
  assign fifo_data = axi_rd_rdata;

  // Toggle at most every other cycle so that the core side sees each toggle.
  assign error_event = beat_accept & (axi_rd_rresp != 2'b00);

  always_ff @(posedge clk) begin
    if (rst | drain) begin
      error_toggle <= 1'b0;
      error_pending <= 1'b0;
      error_quiet <= 1'b0;
    end else if ((error_event | error_pending) & ~error_quiet) begin
      error_toggle <= ~error_toggle;
      error_pending <= 1'b0;
      error_quiet <= 1'b1;
    end else begin
      error_pending <= error_pending | error_event;
      error_quiet <= 1'b0;
    end
  end

endmodule
