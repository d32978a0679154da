// Top-level smoke run
`timescale 1ps/1ps

module control_top_tb;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #481 core_clk = ~core_clk;
  always #625 fabric_clk = ~fabric_clk;

  int failures = 0;
  int checks = 0;

  // Count a check and print it when it fails.
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // device under test
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic        desc_done;
  logic        desc_error;
  logic [15:0] scan_out;
  logic [31:0] araddr;
  logic [7:0]  arlen;
  logic [2:0]  arsize;
  logic [1:0]  arburst;
  logic        arvalid;
  logic        arready = 1'b0;
  logic [63:0] rdata = '0;
  logic [1:0]  rresp = '0;
  logic        rlast = 1'b0;
  logic        rvalid = 1'b0;
  logic        rready;
  logic [31:0] awaddr;
  logic [7:0]  awlen;
  logic [2:0]  awsize;
  logic [1:0]  awburst;
  logic        awvalid;
  logic        awready = 1'b0;
  logic [63:0] wdata;
  logic [7:0]  wstrb;
  logic        wlast;
  logic        wvalid;
  logic        wready = 1'b0;
  logic [1:0]  bresp = '0;
  logic        bvalid = 1'b0;
  logic        bready;

  tuxford_sru dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .fabric_clk(fabric_clk), .fabric_rst_n(fabric_rst_n),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data),
    .desc_done(desc_done), .desc_error(desc_error),
    .axi_rd_araddr(araddr), .axi_rd_arlen(arlen), .axi_rd_arsize(arsize), .axi_rd_arburst(arburst),
    .axi_rd_arvalid(arvalid), .axi_rd_arready(arready),
    .axi_rd_rdata(rdata), .axi_rd_rresp(rresp), .axi_rd_rlast(rlast), .axi_rd_rvalid(rvalid), .axi_rd_rready(rready),
    .axi_wr_awaddr(awaddr), .axi_wr_awlen(awlen), .axi_wr_awsize(awsize), .axi_wr_awburst(awburst),
    .axi_wr_awvalid(awvalid), .axi_wr_awready(awready),
    .axi_wr_wdata(wdata), .axi_wr_wstrb(wstrb), .axi_wr_wlast(wlast), .axi_wr_wvalid(wvalid), .axi_wr_wready(wready),
    .axi_wr_bresp(bresp), .axi_wr_bvalid(bvalid), .axi_wr_bready(bready));

  // ---------------------------------------------------------------------------
  // Memory slave with a fixed latency and random gaps

  localparam longint PREV = 64'h0010_0000;
  localparam longint CUR = 64'h0020_0000;
  localparam longint OUT = 64'h0040_0FF0;
  localparam longint IN_PITCH = 1920;
  localparam longint OUT_PITCH = 3840;

  longint fabric_cycle = 0;
  bit     draining = 1'b0;
  longint ar_address [$];
  int     ar_length [$];
  longint ar_time [$];
  longint aw_address [$];
  int     aw_length [$];
  longint b_time [$];
  int     read_beat = 0;
  int     write_beat = 0;
  int     written [longint];
  int     write_beats = 0;

  // Return the luma of one 8-pixel word: a smooth picture, moved by two pixels in the current frame.
  function automatic logic [63:0] picture_word(input longint address);
    logic [63:0] word;
    longint base = (address >= CUR) ? CUR : PREV;
    longint offset = address - base;
    int row = int'(offset / IN_PITCH);
    int column = int'(offset % IN_PITCH);
    int shift = (address >= CUR) ? 2 : 0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      int x = column + pixel + shift;
      word[8*pixel +: 8] = 8'((x * 7 + row * 5 + ((x * row) % 13) * 9) % 256);
    end
    return word;
  endfunction

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (!fabric_rst_n) begin
      ar_address.delete();
      ar_length.delete();
      ar_time.delete();
      aw_address.delete();
      aw_length.delete();
      b_time.delete();
      read_beat = 0;
      write_beat = 0;
      arready <= #1 1'b0;
      rvalid <= #1 1'b0;
      awready <= #1 1'b0;
      wready <= #1 1'b0;
      bvalid <= #1 1'b0;
    end else begin
      if (arvalid && arready) begin
        ar_address.push_back(longint'(araddr));
        ar_length.push_back(int'(arlen));
        ar_time.push_back(fabric_cycle + 20);
      end
      arready <= #1 ($urandom % 4) != 0;

      if (rvalid && rready) begin
        read_beat++;
        if (read_beat > ar_length[0]) begin
          void'(ar_address.pop_front());
          void'(ar_length.pop_front());
          void'(ar_time.pop_front());
          read_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (ar_time.size() > 0 && ar_time[0] <= fabric_cycle && ($urandom % 4) != 0) begin
          rvalid <= #1 1'b1;
          rdata <= #1 picture_word(ar_address[0] + 8 * read_beat);
          rlast <= #1 read_beat == ar_length[0];
        end else begin
          rvalid <= #1 1'b0;
        end
      end

      if (awvalid && awready) begin
        aw_address.push_back(longint'(awaddr));
        aw_length.push_back(int'(awlen));
      end
      awready <= #1 ($urandom % 4) != 0;

      if (wvalid && wready) begin
        if (aw_address.size() == 0) begin
          check(1'b0, "W beat before its AW");
        end else begin
          longint address;
          address = aw_address[0] + 8 * write_beat;
          check(wstrb == 8'hFF || (draining && wstrb == 8'h00), $sformatf("wstrb %h", wstrb));
          check(wlast == (write_beat == aw_length[0]), "wlast on the wrong beat");
          if (wstrb == 8'hFF) begin
            if (written.exists(address)) begin
              written[address]++;
            end else begin
              written[address] = 1;
            end
            write_beats++;
          end
          write_beat++;
          if (write_beat > aw_length[0]) begin
            void'(aw_address.pop_front());
            void'(aw_length.pop_front());
            b_time.push_back(fabric_cycle + 20);
            write_beat = 0;
          end
        end
      end
      wready <= #1 ($urandom % 4) != 0;

      if (bvalid && bready) begin
        void'(b_time.pop_front());
      end
      if (!bvalid || bready) begin
        bvalid <= #1 b_time.size() > 0 && b_time[0] <= fabric_cycle;
      end
    end
  end

  // count desc_done pulses
  int     done_count = 0;
  longint core_cycle = 0;
  longint done_cycle [$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (desc_done) begin
      done_count++;
      done_cycle.push_back(core_cycle);
      $display("top: desc_done %0d at core cycle %0d", done_count, core_cycle);
    end
  end

  // Present one descriptor beat until it is taken.
  task automatic send(input logic [63:0] data);
    @(posedge core_clk);
    #1;
    desc_valid = 1'b1;
    desc_data = data;
    #1;
    while (!desc_ready) begin
      @(posedge core_clk);
      #2;
    end
    @(posedge core_clk);
    #1;
    desc_valid = 1'b0;
  endtask

  // Send the descriptors of a row of windows at a 16-pixel stride.
  task automatic send_windows(input longint base, input int windows);
    for (int window = 0; window < windows; window++) begin
      longint prev = PREV + 16 * window;
      longint cur = CUR + 16 * window;
      longint out = base + 32 * window;
      send({4'h1, 28'h0, prev[31:0]});
      send({out[31:0], cur[31:0]});
    end
  endtask

  initial begin
    int cycles;
    int windows;
    string reset_kind;
    longint base;
    int missing;
    int repeated;

    $display("top: reset");
    fork
      begin
        repeat (16) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end
      begin
        repeat (16) @(posedge fabric_clk);
        #1 fabric_rst_n = 1'b1;
      end
    join
    check(scan_out == 16'h0, "scan_out not tied low");

    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 1;
    end
    if (!$value$plusargs("reset=%s", reset_kind)) begin
      reset_kind = "none";
    end

    // Reset one domain while the first of two windows is being written, then run one more window
    // elsewhere and check only that one.
    base = OUT;
    if (reset_kind != "none") begin
      $display("top: two windows, then a %s reset in mid-write", reset_kind);
      send_windows(OUT, 2);
      while (write_beats < 40) begin
        @(posedge core_clk);
      end
      draining = 1'b1;
      if (reset_kind == "core") begin
        core_rst_n = 1'b0;
        #1;
        check(!desc_ready, "desc_ready high in core reset");
        repeat (16) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b0;
        #1;
        check(!wvalid && !awvalid && !arvalid && !rready && !bready,
              "AXI handshake output high in fabric reset");
        repeat (16) @(posedge fabric_clk);
        check(!desc_ready, "desc_ready high during a fabric reset");
        #1 fabric_rst_n = 1'b1;
      end
      cycles = 0;
      while (!desc_ready && cycles < 20000) begin
        @(posedge core_clk);
        cycles++;
      end
      $display("top: desc_ready again %0d core cycles after the reset", cycles);
      check(desc_error == (reset_kind == "fabric"), $sformatf("desc_error %0d after a %s reset", desc_error, reset_kind));
      repeat (500) @(posedge core_clk);
      done_count = 0;
      write_beats = 0;
      written.delete();
      draining = 1'b0;
      base = OUT + 64'h1_0000;
      windows = 1;
    end

    $display("top: %0d window descriptors", windows);
    fork
      send_windows(base, windows);
    join_none

    cycles = 0;
    while (done_count < windows && cycles < 8000 * windows + 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    $display("top: %0d desc_done after %0d core cycles, %0d write beats", done_count, cycles, write_beats);
    repeat (200) @(posedge core_clk);

    check(done_count == windows, $sformatf("%0d desc_done pulses, expected %0d", done_count, windows));
    check(write_beats == 128 * windows, $sformatf("%0d write beats, expected %0d", write_beats, 128 * windows));
    missing = 0;
    repeated = 0;
    for (int window = 0; window < windows; window++) begin
      for (int beat = 0; beat < 128; beat++) begin
        longint address;
        address = base + 32 * window + (beat / 4) * OUT_PITCH + 8 * (beat % 4);
        if (!written.exists(address)) begin
          missing++;
        end else if (written[address] != 1) begin
          repeated++;
        end
      end
    end
    check(missing == 0 && repeated == 0, $sformatf("%0d output words missing, %0d written twice", missing, repeated));
    if (windows > 3) begin
      $display("top: %0d core cycles per window after the first two",
               (done_cycle[windows - 1] - done_cycle[1]) / (windows - 2));
    end
    if (reset_kind == "fabric") begin
      check(desc_error, "desc_error cleared without a clear packet");
    end else begin
      check(!desc_error, "desc_error set");
    end


    $display("control_top: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100_000_000);
    $display("FAIL: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
