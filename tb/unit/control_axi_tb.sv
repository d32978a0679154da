// AXI masters, FIFOs and crossings
`timescale 1ps/1ps
`include "tb/unit/ram_read_check.sv"

module control_axi_tb;

  localparam int CORE_HALF = 481;
  localparam int FABRIC_HALF = 625;

  // clocks and reset inputs
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  int failures = 0;
  int checks = 0;

  // Count a failed check and print it.
  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  // Count a check and print it when it fails.
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Device under test: the fabric half of the top and its crossings

  logic core_reset;
  logic fabric_reset;
  logic window_reset;
  logic link_reset;
  logic core_running;
  logic fabric_running;
  logic fabric_ready;
  logic fabric_ready_seen;
  logic drain;
  logic read_idle;
  logic write_idle;

  reset_sync u_core_reset_sync (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(1'b0), .rst(core_reset));
  reset_sync u_fabric_reset_sync (.clk(fabric_clk), .rst_n_in(fabric_rst_n), .test_mode(1'b0), .rst(fabric_reset));

  sync_bits #(.WIDTH(1), .STAGES(2)) u_core_running_sync (.clk(fabric_clk), .rst(fabric_reset), .d(~core_reset), .q(core_running));
  sync_bits #(.WIDTH(1), .STAGES(2)) u_fabric_running_sync (.clk(core_clk), .rst(core_reset), .d(~fabric_reset), .q(fabric_running));
  sync_bits #(.WIDTH(1), .STAGES(2)) u_fabric_ready_sync (.clk(core_clk), .rst(core_reset), .d(fabric_ready), .q(fabric_ready_seen));

  logic core_logic_reset;
  logic fabric_logic_reset;

  always_ff @(posedge core_clk) begin
    core_logic_reset <= core_reset;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_logic_reset <= fabric_reset;
  end

  assign window_reset = core_logic_reset | ~fabric_ready_seen;
  assign link_reset = fabric_logic_reset | ~core_running;

  always_ff @(posedge fabric_clk) begin
    if (link_reset) begin
      fabric_ready <= 1'b0;
    end else if (read_idle & write_idle) begin
      fabric_ready <= 1'b1;
    end
  end

  assign drain = link_reset | ~fabric_ready;

  logic       write_done_toggle;
  logic [1:0] error_toggle;
  logic       write_done_seen;
  logic [1:0] error_seen;

  sync_bits #(.WIDTH(3), .STAGES(3)) u_event_sync (
    .clk(core_clk), .rst(window_reset),
    .d({write_done_toggle, error_toggle}), .q({write_done_seen, error_seen}));

  logic        read_request_valid = 1'b0;
  logic        read_request_ready;
  logic [67:0] read_request = '0;
  logic        write_request_valid = 1'b0;
  logic        write_request_ready;
  logic [39:0] write_request = '0;
  logic        read_take_valid;
  logic        read_take_ready;
  logic [67:0] read_take;
  logic        write_take_valid;
  logic        write_take_ready;
  logic [39:0] write_take;

  cdc_request #(.WIDTH(68)) u_read_request (
    .scan_en(1'b0),
    .source_clk(core_clk), .source_reset(window_reset),
    .source_valid(read_request_valid), .source_ready(read_request_ready), .source_payload(read_request),
    .destination_clk(fabric_clk), .destination_reset(link_reset),
    .destination_valid(read_take_valid), .destination_ready(read_take_ready), .destination_payload(read_take));

  cdc_request #(.WIDTH(40)) u_write_request (
    .scan_en(1'b0),
    .source_clk(core_clk), .source_reset(window_reset),
    .source_valid(write_request_valid), .source_ready(write_request_ready), .source_payload(write_request),
    .destination_clk(fabric_clk), .destination_reset(link_reset),
    .destination_valid(write_take_valid), .destination_ready(write_take_ready), .destination_payload(write_take));

  logic        read_fifo_write;
  logic [63:0] read_fifo_data;
  logic        read_fifo_full;
  logic        read_fifo_read;
  logic        read_fifo_empty;
  logic        read_fifo_valid;
  logic [63:0] read_fifo_word;

  async_fifo u_read_fifo (
    .scan_en(1'b0),
    .write_clk(fabric_clk), .write_reset(link_reset), .write_enable(read_fifo_write),
    .write_data(read_fifo_data), .full(read_fifo_full),
    .read_clk(core_clk), .read_reset(window_reset), .read_enable(read_fifo_read),
    .empty(read_fifo_empty), .read_valid(read_fifo_valid), .read_data(read_fifo_word));

  logic        write_fifo_write = 1'b0;
  logic [63:0] write_fifo_data = '0;
  logic        write_fifo_full;
  logic        write_fifo_read;
  logic        write_fifo_empty;
  logic        write_fifo_valid;
  logic [63:0] write_fifo_word;

  async_fifo u_write_fifo (
    .scan_en(1'b0),
    .write_clk(core_clk), .write_reset(window_reset), .write_enable(write_fifo_write),
    .write_data(write_fifo_data), .full(write_fifo_full),
    .read_clk(fabric_clk), .read_reset(link_reset), .read_enable(write_fifo_read),
    .empty(write_fifo_empty), .read_valid(write_fifo_valid), .read_data(write_fifo_word));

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

  logic raw_arvalid;
  logic raw_rready;
  logic raw_awvalid;
  logic raw_wvalid;
  logic raw_bready;

  assign arvalid = raw_arvalid & ~fabric_reset;
  assign rready = raw_rready & ~fabric_reset;
  assign awvalid = raw_awvalid & ~fabric_reset;
  assign wvalid = raw_wvalid & ~fabric_reset;
  assign bready = raw_bready & ~fabric_reset;

  axi_read_master u_axi_read_master (
    .clk(fabric_clk), .rst(fabric_logic_reset), .scan_en(1'b0), .drain(drain),
    .request_valid(read_take_valid), .request_ready(read_take_ready), .request(read_take),
    .axi_rd_araddr(araddr), .axi_rd_arlen(arlen), .axi_rd_arsize(arsize), .axi_rd_arburst(arburst),
    .axi_rd_arvalid(raw_arvalid), .axi_rd_arready(arready),
    .axi_rd_rdata(rdata), .axi_rd_rresp(rresp), .axi_rd_rlast(rlast), .axi_rd_rvalid(rvalid), .axi_rd_rready(raw_rready),
    .fifo_write(read_fifo_write), .fifo_data(read_fifo_data), .fifo_full(read_fifo_full),
    .idle(read_idle), .error_toggle(error_toggle[0]));

  axi_write_master u_axi_write_master (
    .clk(fabric_clk), .rst(fabric_logic_reset), .scan_en(1'b0), .drain(drain),
    .request_valid(write_take_valid), .request_ready(write_take_ready), .request(write_take),
    .axi_wr_awaddr(awaddr), .axi_wr_awlen(awlen), .axi_wr_awsize(awsize), .axi_wr_awburst(awburst),
    .axi_wr_awvalid(raw_awvalid), .axi_wr_awready(awready),
    .axi_wr_wdata(wdata), .axi_wr_wstrb(wstrb), .axi_wr_wlast(wlast), .axi_wr_wvalid(raw_wvalid), .axi_wr_wready(wready),
    .axi_wr_bresp(bresp), .axi_wr_bvalid(bvalid), .axi_wr_bready(raw_bready),
    .fifo_empty(write_fifo_empty), .fifo_read(write_fifo_read), .fifo_valid(write_fifo_valid), .fifo_data(write_fifo_word),
    .idle(write_idle), .error_toggle(error_toggle[1]), .done_toggle(write_done_toggle));

  // Check that the core side and the write master take each FIFO word two cycles after its read. The core
  // side here is the bench, which takes the word as the tile fetch does, on read_valid.
  ram_read_check #(.NAME("read FIFO RAM")) u_read_fifo_check (
    .clk   (core_clk),
    .access(u_read_fifo.u_ram.read_enable),
    .take  (read_fifo_valid)
  );

  ram_read_check #(.NAME("write FIFO RAM")) u_write_fifo_check (
    .clk   (fabric_clk),
    .access(u_write_fifo.u_ram.read_enable),
    .take  (u_axi_write_master.push)
  );

  // ---------------------------------------------------------------------------
  // Memory slave

  int ar_ready_percent = 70;
  int r_valid_percent = 80;
  int aw_ready_percent = 70;
  int w_ready_percent = 80;
  int b_valid_percent = 80;
  int read_latency = 8;
  int write_latency = 8;
  bit hold_wready = 1'b0;
  bit error_responses = 1'b0;
  longint fabric_cycle = 0;

  logic [63:0] memory [longint];

  longint ar_address_queue [$];
  int     ar_length_queue [$];
  longint ar_time_queue [$];
  longint aw_address_queue [$];
  int     aw_length_queue [$];
  longint b_time_queue [$];
  int     read_beat = 0;
  int     write_beat = 0;
  int     reads_outstanding = 0;
  int     writes_awaiting = 0;
  int     max_reads_outstanding = 0;
  int     max_writes_awaiting = 0;
  int     ar_count = 0;
  int     aw_count = 0;
  int     strobe_beats = 0;
  int     blank_beats = 0;

  longint expected_ar_address [$];
  int     expected_ar_length [$];
  bit     check_ar_sequence = 1'b1;

  // Return the word that unwritten memory holds at a byte address.
  function automatic logic [63:0] memory_word(input longint address);
    longint index = address >> 3;
    if (memory.exists(index)) begin
      return memory[index];
    end
    return {32'(address) ^ 32'h5A5A_0000, 32'(address)};
  endfunction

  // Drop every burst in flight when the fabric is reset.
  task automatic slave_reset();
    ar_address_queue.delete();
    ar_length_queue.delete();
    ar_time_queue.delete();
    aw_address_queue.delete();
    aw_length_queue.delete();
    b_time_queue.delete();
    read_beat = 0;
    write_beat = 0;
    reads_outstanding = 0;
    writes_awaiting = 0;
    arready <= #1 1'b0;
    rvalid <= #1 1'b0;
    awready <= #1 1'b0;
    wready <= #1 1'b0;
    bvalid <= #1 1'b0;
  endtask

  always @(posedge fabric_clk) begin
    fabric_cycle++;
    if (!fabric_rst_n) begin
      slave_reset();
    end else begin
      // read address channel
      if (arvalid && arready) begin
        ar_count++;
        check(arsize == 3'd3 && arburst == 2'd1, "AR size or burst type");
        check(arlen == 8'd3 || arlen == 8'd1, $sformatf("AR length %0d", arlen));
        check((araddr & 32'hF) == 0, "AR address not 16-byte aligned");
        check((araddr & 32'hFFF) + (arlen + 1) * 8 <= 4096, $sformatf("AR burst at %h crosses 4 KB", araddr));
        if (check_ar_sequence) begin
          if (expected_ar_address.size() == 0) begin
            fail($sformatf("unexpected AR at %h", araddr));
          end else begin
            check(expected_ar_address[0] == longint'(araddr) && expected_ar_length[0] == int'(arlen),
                  $sformatf("AR %h len %0d, expected %h len %0d", araddr, arlen, expected_ar_address[0], expected_ar_length[0]));
            void'(expected_ar_address.pop_front());
            void'(expected_ar_length.pop_front());
          end
        end
        ar_address_queue.push_back(longint'(araddr));
        ar_length_queue.push_back(int'(arlen));
        ar_time_queue.push_back(fabric_cycle + read_latency);
        reads_outstanding++;
        if (reads_outstanding > max_reads_outstanding) begin
          max_reads_outstanding = reads_outstanding;
        end
        check(reads_outstanding <= 32, $sformatf("%0d read bursts outstanding", reads_outstanding));
      end
      arready <= #1 ($urandom % 100) < ar_ready_percent;

      // read data channel
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat > ar_length_queue[0]) begin
          void'(ar_address_queue.pop_front());
          void'(ar_length_queue.pop_front());
          void'(ar_time_queue.pop_front());
          read_beat = 0;
          reads_outstanding--;
        end
      end
      if (!rvalid || rready) begin
        if (ar_time_queue.size() > 0 && ar_time_queue[0] <= fabric_cycle && ($urandom % 100) < r_valid_percent) begin
          rvalid <= #1 1'b1;
          rdata <= #1 memory_word(ar_address_queue[0] + 8 * read_beat);
          rlast <= #1 read_beat == ar_length_queue[0];
          rresp <= #1 error_responses ? 2'b10 : 2'b00;
        end else begin
          rvalid <= #1 1'b0;
        end
      end

      // A W beat may be presented only for a burst whose AW was taken at an earlier edge.
      if (wvalid) begin
        check(aw_address_queue.size() > 0, "W beat presented before its AW was accepted");
      end

      // write address channel
      if (awvalid && awready) begin
        aw_count++;
        check(awsize == 3'd3 && awburst == 2'd1, "AW size or burst type");
        check(awlen == 8'd3 || awlen == 8'd1, $sformatf("AW length %0d", awlen));
        check((awaddr & 32'hFFF) + (awlen + 1) * 8 <= 4096, $sformatf("AW burst at %h crosses 4 KB", awaddr));
        aw_address_queue.push_back(longint'(awaddr));
        aw_length_queue.push_back(int'(awlen));
        writes_awaiting++;
        if (writes_awaiting > max_writes_awaiting) begin
          max_writes_awaiting = writes_awaiting;
        end
        check(writes_awaiting <= 32, $sformatf("%0d write bursts awaiting B", writes_awaiting));
      end
      awready <= #1 ($urandom % 100) < aw_ready_percent;

      // write data channel
      if (wvalid && wready) begin
        if (aw_address_queue.size() == 0) begin
          fail("W beat before its AW was accepted");
        end else begin
          longint address;
          address = aw_address_queue[0] + 8 * write_beat;
          check(wlast == (write_beat == aw_length_queue[0]), "wlast on the wrong beat");
          check(wstrb == 8'hFF || wstrb == 8'h00, $sformatf("partial wstrb %h", wstrb));
          if (wstrb == 8'hFF) begin
            memory[address >> 3] = wdata;
            strobe_beats++;
          end else begin
            blank_beats++;
          end
          write_beat++;
          if (write_beat > aw_length_queue[0]) begin
            void'(aw_address_queue.pop_front());
            void'(aw_length_queue.pop_front());
            b_time_queue.push_back(fabric_cycle + write_latency);
            write_beat = 0;
          end
        end
      end
      wready <= #1 !hold_wready && (($urandom % 100) < w_ready_percent);

      // write response channel
      if (bvalid && bready) begin
        void'(b_time_queue.pop_front());
        writes_awaiting--;
      end
      if (!bvalid || bready) begin
        if (b_time_queue.size() > 0 && b_time_queue[0] <= fabric_cycle
            && ($urandom % 100) < b_valid_percent) begin
          bvalid <= #1 1'b1;
          bresp <= #1 error_responses ? 2'b10 : 2'b00;
        end else begin
          bvalid <= #1 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI rules: outputs held until their handshake, handshakes closed in reset

  logic        last_arvalid = 1'b0;
  logic [31:0] last_araddr;
  logic [7:0]  last_arlen;
  logic        last_awvalid = 1'b0;
  logic [31:0] last_awaddr;
  logic [7:0]  last_awlen;
  logic        last_wvalid = 1'b0;
  logic [63:0] last_wdata;
  logic [7:0]  last_wstrb;
  logic        last_wlast;
  int          w_changes_checked = 0;

  always @(posedge fabric_clk) begin
    if (fabric_rst_n && !fabric_reset) begin
      if (last_arvalid) begin
        check(arvalid && araddr == last_araddr && arlen == last_arlen, "AR changed before its handshake");
      end
      if (last_awvalid) begin
        check(awvalid && awaddr == last_awaddr && awlen == last_awlen, "AW changed before its handshake");
      end
      if (last_wvalid) begin
        check(wvalid && wdata == last_wdata && wstrb == last_wstrb && wlast == last_wlast, "W changed before its handshake");
        w_changes_checked++;
      end
    end
    last_arvalid = arvalid && !arready && fabric_rst_n;
    last_araddr = araddr;
    last_arlen = arlen;
    last_awvalid = awvalid && !awready && fabric_rst_n;
    last_awaddr = awaddr;
    last_awlen = awlen;
    last_wvalid = wvalid && !wready && fabric_rst_n;
    last_wdata = wdata;
    last_wstrb = wstrb;
    last_wlast = wlast;
  end

  // ---------------------------------------------------------------------------
  // Core side: read requests, read data, write requests and write data

  logic [63:0] expected_read [$];
  int          read_words = 0;
  int          done_count = 0;
  int          error_events = 0;
  logic        write_done_last = 1'b0;
  logic [1:0]  error_last = '0;

  assign read_fifo_read = ~read_fifo_empty;

  always @(posedge core_clk) begin
    if (window_reset) begin
      expected_read.delete();
      write_done_last <= 1'b0;
      error_last <= '0;
    end else begin
      if (read_fifo_valid) begin
        read_words++;
        if (expected_read.size() == 0) begin
          fail($sformatf("unexpected read word %h", read_fifo_word));
        end else begin
          check(read_fifo_word == expected_read[0],
                $sformatf("read word %h, expected %h", read_fifo_word, expected_read[0]));
          void'(expected_read.pop_front());
        end
      end
      write_done_last <= write_done_seen;
      error_last <= error_seen;
      if (write_done_seen != write_done_last) begin
        done_count++;
      end
      if (error_seen != error_last) begin
        error_events++;
      end
    end
  end

  // Return the AR bursts and read words that a window request should give.
  task automatic expect_window_read(input longint prev, input longint cur, input longint pitch);
    for (int row = 0; row < 64; row++) begin
      longint base = (row < 32) ? prev : cur;
      longint address = (base + (row % 32) * pitch) & 64'hFFFF_FFF0;
      if ((address & 12'hFF0) == 12'hFF0) begin
        expected_ar_address.push_back(address);
        expected_ar_length.push_back(1);
        expected_ar_address.push_back(address + 16);
        expected_ar_length.push_back(1);
      end else begin
        expected_ar_address.push_back(address);
        expected_ar_length.push_back(3);
      end
      for (int beat = 0; beat < 4; beat++) begin
        expected_read.push_back(memory_word(address + 8 * beat));
      end
    end
  endtask

  bit abort = 1'b0;

  // Step to just after the next core clock edge, where the driver changes its inputs.
  task automatic core_step();
    @(posedge core_clk);
    #1;
  endtask

  // Send a read request through its crossing.
  task automatic send_read(input longint prev, input longint cur, input longint pitch);
    expect_window_read(prev, cur, pitch);
    core_step();
    while (!read_request_ready || window_reset) begin
      if (abort) return;
      core_step();
    end
    read_request = {prev[31:4], cur[31:4], pitch[15:4]};
    read_request_valid = 1'b1;
    core_step();
    read_request_valid = 1'b0;
  endtask

  // Send a write request, wait until the fabric side takes it, then push its 128 words.
  task automatic send_write(input longint out, input longint pitch, input int window);
    core_step();
    while (!write_request_ready || window_reset) begin
      if (abort) return;
      core_step();
    end
    write_request = {out[31:4], pitch[15:4]};
    write_request_valid = 1'b1;
    core_step();
    write_request_valid = 1'b0;
    core_step();
    while (!write_request_ready) begin
      if (abort) return;
      core_step();
    end
    for (int beat = 0; beat < 128; beat++) begin
      while (write_fifo_full && !abort) begin
        core_step();
      end
      if (abort) begin
        return;
      end
      write_fifo_data = {16'hC0DE, 16'(window), 32'(beat)};
      write_fifo_write = 1'b1;
      core_step();
      write_fifo_write = 1'b0;
      if (($urandom % 4) == 0) begin
        core_step();
      end
    end
  endtask

  // Compare the stored output tile of a window.
  task automatic check_window_written(input longint out, input longint pitch, input int window);
    int wrong = 0;
    for (int beat = 0; beat < 128; beat++) begin
      longint address = (out & 64'hFFFF_FFF0) + (beat / 4) * (pitch & 64'hFFF0) + 8 * (beat % 4);
      if (memory_word(address) != {16'hC0DE, 16'(window), 32'(beat)}) begin
        if (wrong < 3) begin
          $display("  %h holds %h", address, memory_word(address));
        end
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("window %0d: %0d words of 128 wrong in memory", window, wrong));
  endtask

  // Wait for a number of core cycles.
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait until the core side leaves window_reset.
  task automatic wait_ready(input int limit);
    int cycles = 0;
    while (window_reset && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    check(!window_reset, "core side did not leave window_reset");
  endtask

  // Wait until a condition or a limit in core cycles.
  task automatic wait_done(input int count, input int limit);
    int cycles = 0;
    while (done_count < count && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    check(done_count >= count, $sformatf("%0d write-done events, expected %0d", done_count, count));
  endtask

  task automatic wait_reads(input int limit);
    int cycles = 0;
    while (expected_read.size() > 0 && cycles < limit) begin
      @(posedge core_clk);
      cycles++;
    end
    check(expected_read.size() == 0, $sformatf("%0d read words missing", expected_read.size()));
  endtask

  // Hold a reset input low for a number of its own clock cycles.
  task automatic pulse_core_reset(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #1 core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(input int cycles);
    fabric_rst_n = 1'b0;
    repeat (cycles) @(posedge fabric_clk);
    #1 fabric_rst_n = 1'b1;
  endtask

  // Handshake outputs must fall as soon as their reset input does.
  task automatic check_fabric_outputs_closed(input string when);
    check(!arvalid && !awvalid && !wvalid && !bready && !rready, {"AXI handshake output high ", when});
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence

  int ar_before;
  int aw_before;
  bit watch_new_requests = 1'b0;
  int late_ar = 0;
  int late_aw = 0;

  // count address handshakes once the core reset has crossed
  always @(posedge fabric_clk) begin
    if (watch_new_requests) begin
      if (arvalid && arready) begin
        late_ar++;
      end
      if (awvalid && awready) begin
        late_aw++;
      end
    end
  end

  // Start both resets together at the minimum length.
  task automatic test_power_up();
    fork
      pulse_core_reset(16);
      pulse_fabric_reset(16);
    join
    wait_ready(200);
    $display("reset released at %0t", $time);
  endtask

  // Two windows with split rows and random back-pressure.
  task automatic test_bursts();
    $display("test bursts: two windows with split rows and back-pressure");
    fork
      begin
        send_read(64'h0001_0F00, 64'h0002_0A00, 1920);
        send_read(64'h0003_0000 + 4096 - 16 - 5 * 1920, 64'h0004_0FF0, 4096);
      end
      begin
        send_write(64'h0010_0000 + 4096 - 16 - 3 * 3840, 3840, 1);
        send_write(64'h0020_0FF0, 3840, 2);
      end
    join
    wait_reads(20000);
    wait_done(2, 20000);
    check_window_written(64'h0010_0000 + 4096 - 16 - 3 * 3840, 3840, 1);
    check_window_written(64'h0020_0FF0, 3840, 2);
    check(expected_ar_address.size() == 0, "AR bursts missing");
    check(error_events == 0, "response error reported without one");
    $display("  %0d AR, %0d AW, %0d read words, %0d done", ar_count, aw_count, read_words, done_count);
  endtask

  // Hold AW back so that write data waits in the FIFO for its bursts.
  task automatic test_address_stall();
    $display("test address stall: awready rarely high");
    aw_ready_percent = 3;
    fork
      send_write(64'h0021_0000, 3840, 11);
    join
    wait_done(done_count + 1, 40000);
    check_window_written(64'h0021_0000, 3840, 11);
    aw_ready_percent = 70;
  endtask

  // Outstanding limits under a long memory latency.
  task automatic test_outstanding();
    $display("test outstanding: 600-cycle latency");
    read_latency = 600;
    write_latency = 600;
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    r_valid_percent = 100;
    w_ready_percent = 100;
    b_valid_percent = 100;
    max_reads_outstanding = 0;
    max_writes_awaiting = 0;
    fork
      send_read(64'h0005_0000, 64'h0006_0000, 1920);
      begin
        send_write(64'h0030_0000, 3840, 3);
        send_write(64'h0031_0000, 3840, 4);
      end
    join
    wait_reads(40000);
    wait_done(5, 40000);
    check(max_reads_outstanding == 32, $sformatf("at most %0d reads outstanding, expected 32", max_reads_outstanding));
    check(max_writes_awaiting == 32, $sformatf("at most %0d writes awaiting B, expected 32", max_writes_awaiting));
    check_window_written(64'h0030_0000, 3840, 3);
    check_window_written(64'h0031_0000, 3840, 4);
    $display("  reads outstanding %0d, writes awaiting %0d", max_reads_outstanding, max_writes_awaiting);
    ar_ready_percent = 70;
    aw_ready_percent = 70;
    r_valid_percent = 80;
    w_ready_percent = 80;
    b_valid_percent = 80;
  endtask

  // Responses other than OKAY reach the core.
  task automatic test_errors();
    $display("test errors: responses other than OKAY");
    read_latency = 8;
    write_latency = 8;
    error_responses = 1'b1;
    fork
      send_read(64'h0007_0000, 64'h0008_0000, 1920);
      send_write(64'h0032_0000, 3840, 5);
    join
    wait_reads(20000);
    wait_done(6, 20000);
    check(error_events > 0, "no response error reached the core");
    error_responses = 1'b0;
  endtask

  // Core reset alone in mid-burst, with a W beat held on the port by wready.
  task automatic test_core_reset();
    $display("test core reset: mid-burst, W beat held by wready");
    read_latency = 200;
    write_latency = 40;
    strobe_beats = 0;
    blank_beats = 0;
    check_ar_sequence = 1'b0;
    fork
      send_read(64'h0009_0000, 64'h000A_0000, 1920);
      send_write(64'h0040_0000, 3840, 6);
    join_none
    wait (strobe_beats >= 20);
    @(posedge fabric_clk);
    hold_wready = 1'b1;
    wait (wvalid === 1'b1);
    @(posedge fabric_clk);
    ar_before = ar_count;
    aw_before = aw_count;
    w_changes_checked = 0;
    abort = 1'b1;
    core_rst_n = 1'b0;
    #1;
    check(core_reset, "core reset not seen at once");
    fork
      begin
        repeat (6) @(posedge fabric_clk);
        watch_new_requests = 1'b1;
      end
      begin
        repeat (16) @(posedge core_clk);
        #1 core_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge fabric_clk);
    check(w_changes_checked > 10, "held W beat was not watched");
    hold_wready = 1'b0;
    wait_ready(40000);
    abort = 1'b0;
    watch_new_requests = 1'b0;
    check(late_ar <= 1 && late_aw <= 1, $sformatf("%0d AR and %0d AW taken after the core reset was seen", late_ar, late_aw));
    check(reads_outstanding == 0 && writes_awaiting == 0, "bursts left after the drain");
    check(blank_beats > 0, "drain sent no beats with wstrb = 0");
    check(aw_address_queue.size() == 0, "W beats of an accepted burst missing");
    $display("  %0d AR and %0d AW before the reset, %0d blank beats in the drain", ar_before, aw_before, blank_beats);

    // a core reset while the B responses of a whole window are pending
    $display("test core reset: B responses pending");
    write_latency = 400;
    strobe_beats = 0;
    done_count = 0;
    send_write(64'h0042_0000, 3840, 12);
    wait (strobe_beats >= 128);
    @(posedge fabric_clk);
    check(writes_awaiting > 0, "no B response pending at the reset");
    pulse_core_reset(16);
    wait_ready(40000);
    core_wait(50);
    check(done_count == 0, $sformatf("%0d write-done events for a discarded window", done_count));
    write_latency = 40;

    // one clean window after the core reset
    check_ar_sequence = 1'b1;
    expected_ar_address.delete();
    expected_ar_length.delete();
    read_latency = 8;
    done_count = 0;
    fork
      send_read(64'h000B_0000, 64'h000C_0FF0, 1920);
      send_write(64'h0041_0FF0, 3840, 7);
    join
    wait_reads(20000);
    wait_done(1, 20000);
    check_window_written(64'h0041_0FF0, 3840, 7);
  endtask

  // Fabric reset alone, in mid-burst.
  task automatic test_fabric_reset();
    $display("test fabric reset: mid-burst");
    read_latency = 100;
    write_latency = 20;
    strobe_beats = 0;
    fork
      send_read(64'h000D_0000, 64'h000E_0000, 1920);
      send_write(64'h0050_0000, 3840, 8);
    join_none
    wait (strobe_beats >= 30);
    @(negedge fabric_clk);
    abort = 1'b1;
    fabric_rst_n = 1'b0;
    #1;
    check_fabric_outputs_closed("at fabric reset");
    fork
      begin
        repeat (16) @(posedge fabric_clk);
        check_fabric_outputs_closed("during fabric reset");
        #1 fabric_rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge core_clk);
        check(window_reset, "core side not in window_reset during a fabric reset");
      end
    join
    wait_ready(2000);
    abort = 1'b0;
    expected_ar_address.delete();
    expected_ar_length.delete();
    read_latency = 8;
    done_count = 0;
    fork
      send_read(64'h000F_0000, 64'h0010_0000, 1920);
      send_write(64'h0051_0000, 3840, 9);
    join
    wait_reads(20000);
    wait_done(1, 20000);
    check_window_written(64'h0051_0000, 3840, 9);
  endtask

  // Both resets together, then one window.
  task automatic test_both_resets();
    $display("test both resets");
    fork
      pulse_core_reset(16);
      pulse_fabric_reset(16);
    join
    wait_ready(2000);
    done_count = 0;
    fork
      send_read(64'h0011_0000, 64'h0012_0000, 1920);
      send_write(64'h0052_0000, 3840, 10);
    join
    wait_reads(20000);
    wait_done(1, 20000);
    check_window_written(64'h0052_0000, 3840, 10);
  endtask

  initial begin
    test_power_up();
    test_bursts();
    test_address_stall();
    test_outstanding();
    test_errors();
    test_core_reset();
    test_fabric_reset();
    test_both_resets();
    $display("control_axi: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(400_000_000);
    $display("FAIL: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
