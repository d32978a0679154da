// AXI write master
module axi_write_master (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        drain,

  input  logic        request_valid,
  output logic        request_ready,
  input  logic [39:0] request,

  output logic [31:0] axi_wr_awaddr,
  output logic [7:0]  axi_wr_awlen,
  output logic [2:0]  axi_wr_awsize,
  output logic [1:0]  axi_wr_awburst,
  output logic        axi_wr_awvalid,
  input  logic        axi_wr_awready,
  output logic [63:0] axi_wr_wdata,
  output logic [7:0]  axi_wr_wstrb,
  output logic        axi_wr_wlast,
  output logic        axi_wr_wvalid,
  input  logic        axi_wr_wready,
  input  logic [1:0]  axi_wr_bresp,
  input  logic        axi_wr_bvalid,
  output logic        axi_wr_bready,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,

  output logic        idle,
  output logic        error_toggle,
  output logic        done_toggle
);

  localparam int OUTSTANDING = 32;
  localparam int BUFFER = 4;

  logic        active;
  logic [4:0]  row;
  logic        half;
  logic [31:4] row_address;
  logic [15:4] pitch;
  logic        take;
  logic        split;
  logic        last_burst_of_row;
  logic        load;
  logic        request_clk;
  logic        row_clk;
  logic        address_clk;

  logic        awvalid;
  logic [31:4] awaddr;
  logic        awlen_short;

  logic [OUTSTANDING-1:0] burst_short;
  logic [OUTSTANDING-1:0] burst_window_last;
  logic [5:0]  load_pointer;
  logic [5:0]  accept_pointer;
  logic [5:0]  data_pointer;
  logic [5:0]  response_pointer;
  logic [5:0]  awaiting;

  logic [2:0]  reserved;
  logic [2:0]  stored;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [BUFFER-1:0] entry_clk;
  logic [63:0] entry [BUFFER];
  logic        push;
  logic        pop;

  logic        wvalid;
  logic        wstrb_on;
  logic        wlast;
  logic [1:0]  data_beat;
  logic        data_open;
  logic        burst_open;
  logic        data_last;
  logic        data_load;
  logic        filler_load;
  logic        wdata_clk;

  logic        response_accept;
  logic        response_stray;
  logic        response_counted;
  logic        error_event;
  logic        error_pending;
  logic        error_quiet;

  // take a window request
  assign request_ready = ~active;
  assign take = request_valid & request_ready;

  // Split a row at a 4 KB boundary as the read master does, and bound the bursts awaiting B.
  assign split = row_address[11:4] == 8'hFF;
  assign last_burst_of_row = ~split | half;
  assign awaiting = load_pointer - response_pointer;
  // A burst is loaded only into an empty address register, so that awready steers nothing but
  // awvalid. One burst every other cycle is still twice what the write data channel can carry.
  assign load = active & ~drain & (awaiting < 6'(OUTSTANDING)) & ~awvalid;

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
        row <= row + 5'd1;
        if (row == 5'd31) begin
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
      pitch <= request[11:0];
    end
  end

  clock_gate u_row_gate (
    .clk        (clk),
    .enable     (take | (load & last_burst_of_row)),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (take) begin
      row_address <= request[39:12];
    end else if (load & last_burst_of_row) begin
      row_address <= row_address + 28'(pitch);
    end
  end

  // present the address
  always_ff @(posedge clk) begin
    if (rst) begin
      awvalid <= 1'b0;
    end else if (load) begin
      awvalid <= 1'b1;
    end else if (axi_wr_awready) begin
      awvalid <= 1'b0;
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
      awlen_short <= 1'b0;
    end else if (load) begin
      awaddr <= half ? row_address + 28'd1 : row_address;
      awlen_short <= split;
    end
  end

  assign axi_wr_awaddr = {awaddr, 4'd0};
  assign axi_wr_awlen = awlen_short ? 8'd1 : 8'd3;
  assign axi_wr_awsize = 3'd3;
  assign axi_wr_awburst = 2'd1;
  assign axi_wr_awvalid = awvalid & ~rst;

  // record each burst at AW load for the W and B channels
  always_ff @(posedge address_clk) begin
    for (int burst = 0; burst < OUTSTANDING; burst++) begin
      if (load && load_pointer[4:0] == 5'(burst)) begin
        burst_short[burst] <= split;
        burst_window_last[burst] <= last_burst_of_row & (row == 5'd31);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pointer <= '0;
      accept_pointer <= '0;
    end else begin
      if (load) begin
        load_pointer <= load_pointer + 6'd1;
      end
      if (awvalid & axi_wr_awready) begin
        accept_pointer <= accept_pointer + 6'd1;
      end
    end
  end

  // Prefetch up to four beats, so that the two-cycle FIFO read still gives one beat per cycle.
  assign fifo_read = ~drain & ~fifo_empty & (reserved < 3'(BUFFER));
  assign push = fifo_valid & ~drain;

  always_ff @(posedge clk) begin
    if (rst | drain) begin
      reserved <= '0;
      stored <= '0;
      head <= '0;
      tail <= '0;
    end else begin
      if (fifo_read & ~pop) begin
        reserved <= reserved + 3'd1;
      end else if (pop & ~fifo_read) begin
        reserved <= reserved - 3'd1;
      end
      if (push & ~pop) begin
        stored <= stored + 3'd1;
      end else if (pop & ~push) begin
        stored <= stored - 3'd1;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  for (genvar index = 0; index < BUFFER; index++) begin : g_entry
    logic entry_load;

    assign entry_load = push & (tail == 2'(index));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load),
      .test_enable(scan_en),
      .in_reset   (rst),
      .gated_clk  (entry_clk[index])
    );

    logic [63:0] held;

    always_ff @(posedge entry_clk[index]) begin
      if (entry_load) begin
        held <= fifo_data;
      end
    end

    assign entry[index] = held;
  end

  // Data channel. A burst's beats go out only after its AW was accepted. While draining, the
  // beat on the port is held until taken and the rest of the burst goes out with no strobes.
  assign data_open = ~wvalid | axi_wr_wready;
  assign burst_open = data_pointer != accept_pointer;
  assign data_last = data_beat == (burst_short[data_pointer[4:0]] ? 2'd1 : 2'd3);
  assign data_load = data_open & burst_open & ~drain & (stored != 3'd0);
  assign filler_load = data_open & burst_open & drain;
  assign pop = data_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      wvalid <= 1'b0;
      wstrb_on <= 1'b0;
      wlast <= 1'b0;
      data_beat <= '0;
      data_pointer <= '0;
    end else if (data_load | filler_load) begin
      wvalid <= 1'b1;
      wstrb_on <= data_load;
      wlast <= data_last;
      if (data_last) begin
        data_beat <= '0;
        data_pointer <= data_pointer + 6'd1;
      end else begin
        data_beat <= data_beat + 2'd1;
      end
    end else if (axi_wr_wready) begin
      wvalid <= 1'b0;
    end
  end

  clock_gate u_wdata_gate (
    .clk        (clk),
    .enable     (data_load),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    if (data_load) begin
      axi_wr_wdata <= entry[head];
    end
  end

  assign axi_wr_wstrb = {8{wstrb_on}};
  assign axi_wr_wlast = wlast;
  assign axi_wr_wvalid = wvalid & ~rst;

  // Take the responses. A response is stray while no burst whose last beat was presented awaits
  // one. It is taken and flagged but moves no pointer, so that a late or extra B cannot make the
  // count of bursts awaiting B wrap.
  assign axi_wr_bready = ~rst;
  assign response_accept = axi_wr_bvalid & ~rst;
  assign response_stray = response_pointer == data_pointer;
  assign response_counted = response_accept & ~response_stray;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_pointer <= '0;
    end else if (response_counted) begin
      response_pointer <= response_pointer + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | drain) begin
      done_toggle <= 1'b0;
    end else if (response_counted & burst_window_last[response_pointer[4:0]]) begin
      done_toggle <= ~done_toggle;
    end
  end

  assign idle = ~awvalid & ~wvalid & (response_pointer == load_pointer);

  // Toggle at most every other cycle so that the core side sees each toggle.
  assign error_event = response_accept & (response_stray | (axi_wr_bresp != 2'b00));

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
