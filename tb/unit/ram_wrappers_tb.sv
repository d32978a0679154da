// RAM wrapper testbench
`timescale 1ns / 1ps

// draw the idle stretch after an access
function automatic int idle_stretch();
  int draw = int'($urandom % 100);
  if (draw < 40) begin
    return 0;
  end else if (draw < 70) begin
    return 1;
  end else if (draw < 85) begin
    return 2;
  end else if (draw < 95) begin
    return 3 + int'($urandom % 6);
  end
  return 9 + int'($urandom % 32);
endfunction

// Change inputs in both phases of either clock, so that each gate latch sees its enable change while open and
// while closed.
task automatic settle();
  case ($urandom % 4)
    0: #0.05;
    1: #0.3;
    2: #0.5;
    default: #0.78;
  endcase
endtask

// bucket an idle stretch by its length
function automatic int stretch_bucket(input int length);
  if (length <= 2) begin
    return length - 1;
  end
  return (length <= 8) ? 2 : 3;
endfunction

// Single-port wrapper, tile or transpose
module single_port_agent #(
  parameter bit    TRANSPOSE = 1'b0,
  parameter string NAME = "tile"
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stop,
  input  logic report,
  output int   errors
);

  localparam int WIDTH = TRANSPOSE ? 96 : 64;

  logic             ce = 1'b0;
  logic             we = 1'b0;
  logic [7:0]       addr = '0;
  logic [WIDTH-1:0] wdata = '0;
  logic [WIDTH-1:0] rdata;
  logic             macro_clk;
  logic             read_clk;
  logic [7:0]       stored_addr = '0;
  logic [WIDTH-1:0] stored_word;
  logic [31:0]      stored_pad;

  // The macro word at each address is read through the hierarchy, because an address map that scrambles
  // the words would not show at the ports.
  if (TRANSPOSE) begin : g_transpose
    transpose_ram u_ram (
      .clk(clk), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
    assign macro_clk = u_ram.u_macro.clk;
    assign read_clk = u_ram.u_data_gate.gated_clk;
    assign {stored_pad, stored_word} = u_ram.u_macro.mem[stored_addr];
  end else begin : g_tile
    tile_ram u_ram (
      .clk(clk), .scan_en(scan_en), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
    assign macro_clk = u_ram.u_macro.clk;
    assign read_clk = u_ram.u_data_gate.gated_clk;
    assign stored_word = u_ram.u_macro.mem[stored_addr];
    assign stored_pad = '0;
  end

  // Write every word in order, then read and write at random, mostly a few hot words, and often read a word
  // in the cycle after its write.
  logic [7:0] hot [8];
  int         filled = 0;
  int         idle_left = 0;

  initial begin
    // give the transpose agent its own draws
    repeat (TRANSPOSE ? 5 : 0) void'($urandom);
    foreach (hot[index]) begin
      hot[index] = 8'($urandom);
    end
    forever begin
      @(posedge clk);
      settle();
      if (reset || stop || idle_left > 0) begin
        idle_left = (reset || stop) ? 0 : idle_left - 1;
        ce = 1'b0;
        we = 1'($urandom);
        addr = 8'($urandom);
        wdata = WIDTH'({$urandom, $urandom, $urandom});
      end else begin
        ce = 1'b1;
        if (filled < 256) begin
          we = 1'b1;
          addr = 8'(filled);
          filled++;
        end else if (we && ($urandom % 4) == 0) begin
          we = 1'b0;
        end else begin
          we = 1'($urandom);
          addr = (($urandom % 4) == 0) ? 8'($urandom) : hot[$urandom % 8];
        end
        wdata = WIDTH'({$urandom, $urandom, $urandom});
        idle_left = idle_stretch();
      end
    end
  end

  // reference and checks
  logic [WIDTH-1:0] memory [256];
  bit               word_known [256];
  logic [1:0]       result_due = '0;
  logic [1:0]       result_known = '0;
  logic [WIDTH-1:0] result_value [2];
  logic [WIDTH-1:0] expected;
  logic             expected_known = 1'b0;
  logic             ce_before = 1'b0;
  logic             reset_before = 1'b1;
  logic             macro_edge_expected = 1'b0;
  logic             read_edge_expected = 1'b0;
  logic             stored_due = 1'b0;
  logic [WIDTH-1:0] stored_value;
  int               macro_edges = 0;
  int               read_edges = 0;
  int               cycle = 0;
  int               idle_run = 0;
  int               last_write = -10;
  logic [7:0]       last_write_addr = '0;

  int accesses = 0;
  int reads = 0;
  int results_checked = 0;
  int after_idle [4] = '{0, 0, 0, 0};
  int after_reset = 0;
  int read_after_write = 0;
  int scan_cycles = 0;
  int scan_accesses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ram_wrappers_tb: ERROR %s cycle %0d: %s", NAME, cycle, message);
    end
  endtask

  initial begin
    errors = 0;
    foreach (word_known[index]) begin
      word_known[index] = 1'b0;
    end
  end

  always @(posedge macro_clk) begin
    macro_edges++;
  end

  always @(posedge read_clk) begin
    read_edges++;
  end

  always @(posedge clk) begin
    cycle++;

    // check the result of the access two cycles back, or that the last one holds
    if (result_due[1]) begin
      expected = result_value[1];
      expected_known = result_known[1];
      if (expected_known) begin
        results_checked++;
        if (rdata !== expected) begin
          fail($sformatf("read result %h, expected %h", rdata, expected));
        end
      end
    end else if (expected_known && rdata !== expected) begin
      fail($sformatf("read result changed to %h without an access, expected %h", rdata, expected));
    end

    // The gated read register may take the idle macro output while scan_en holds its gate open.
    if (scan_en === 1'b1) begin
      expected_known = 1'b0;
      scan_cycles++;
      if (ce === 1'b1) begin
        scan_accesses++;
      end
    end

    // expect the gated edges at this clock edge
    macro_edge_expected = (ce === 1'b1) || (scan_en === 1'b1);
    read_edge_expected = ce_before || (scan_en === 1'b1);
    ce_before = ce === 1'b1;

    // follow the access through the reference
    result_due[1] = result_due[0];
    result_value[1] = result_value[0];
    result_known[1] = result_known[0];
    result_due[0] = ce === 1'b1;
    if (ce === 1'b1) begin
      accesses++;
      result_value[0] = memory[addr];
      result_known[0] = word_known[addr];
      stored_due = we === 1'b1;
      if (we === 1'b1) begin
        memory[addr] = wdata;
        word_known[addr] = 1'b1;
        stored_addr = addr;
        stored_value = wdata;
        last_write = cycle;
        last_write_addr = addr;
      end else begin
        reads++;
        if (last_write == cycle - 1 && last_write_addr == addr) begin
          read_after_write++;
        end
      end
      if (reset_before) begin
        after_reset++;
      end else if (idle_run > 0) begin
        after_idle[stretch_bucket(idle_run)]++;
      end
      idle_run = 0;
    end else begin
      stored_due = 1'b0;
      idle_run++;
    end
    reset_before = reset === 1'b1;
  end

  // check the gated edges and the word just written
  always @(negedge clk) begin
    if (stored_due && (stored_word !== stored_value || stored_pad !== '0)) begin
      fail($sformatf("macro word %0d holds %s after a write of %h", stored_addr,
                     TRANSPOSE ? $sformatf("%h %h", stored_pad, stored_word) : $sformatf("%h", stored_word),
                     stored_value));
    end
    if (cycle > 3) begin
      if (macro_edges != int'(macro_edge_expected)) begin
        fail($sformatf("%0d macro clock edges, expected %0d", macro_edges, macro_edge_expected));
      end
      if (read_edges != int'(read_edge_expected)) begin
        fail($sformatf("%0d read register clock edges, expected %0d", read_edges, read_edge_expected));
      end
    end
    macro_edges = 0;
    read_edges = 0;
  end

  // report the counts and fail on a missed case
  always @(posedge report) begin
    $display("ram_wrappers_tb: %s: %0d accesses, %0d reads, %0d results checked, %0d reads of the word written",
             NAME, accesses, reads, results_checked, read_after_write);
    $display("ram_wrappers_tb: %s: first access after idle stretches of 1, 2, 3 to 8 and more cycles %0d %0d %0d %0d,",
             NAME, after_idle[0], after_idle[1], after_idle[2], after_idle[3]);
    $display("ram_wrappers_tb: %s: after a reset %0d, %0d scan cycles with %0d accesses, %0d errors",
             NAME, after_reset, scan_cycles, scan_accesses, errors);
    if (after_idle[0] < 20 || after_idle[1] < 10 || after_idle[2] < 10 || after_idle[3] < 2 || after_reset < 3
        || read_after_write < 3 || scan_cycles < 10 || scan_accesses < 1 || results_checked < 500) begin
      fail("a case was not reached");
    end
  end

endmodule

// Two-clock wrapper, each port in its own clock and reset
module two_clock_agent #(
  parameter string NAME = "cdc"
) (
  input  logic write_clk,
  input  logic write_reset,
  input  logic read_clk,
  input  logic read_reset,
  input  logic scan_en,
  input  logic stop,
  input  logic report,
  output int   errors
);

  logic        write_enable = 1'b0;
  logic [5:0]  write_addr = '0;
  logic [63:0] write_data = '0;
  logic        read_enable = 1'b0;
  logic [5:0]  read_addr = '0;
  logic [63:0] read_data;

  cdc_ram u_ram (
    .scan_en(scan_en),
    .write_clk(write_clk), .write_enable(write_enable), .write_addr(write_addr), .write_data(write_data),
    .read_clk(read_clk), .read_enable(read_enable), .read_addr(read_addr), .read_data(read_data));

  logic [5:0]  stored_addr = '0;
  logic [63:0] stored_word;
  logic [63:0] stored_value;
  logic        stored_due = 1'b0;

  assign stored_word = u_ram.u_macro.mem[stored_addr];

  // A word is never written within 3 ns of its read, nor read within 3 ns of its write, which covers an access
  // and its edge on either clock.
  localparam realtime GUARD = 3.0;

  logic [63:0] memory [64];
  bit          written [64];
  realtime     write_guard [64];
  realtime     read_guard [64];
  int          filled = 0;
  int          write_idle_left = 0;
  int          read_idle_left = 0;

  initial begin
    foreach (written[index]) begin
      written[index] = 1'b0;
      write_guard[index] = -100.0;
      read_guard[index] = -100.0;
    end
  end

  // write port
  initial begin
    logic [5:0] word;
    forever begin
      @(posedge write_clk);
      settle();
      write_enable = 1'b0;
      write_addr = 6'($urandom);
      write_data = {$urandom, $urandom};
      if (write_reset || stop) begin
        write_idle_left = 0;
        continue;
      end
      if (write_idle_left > 0) begin
        write_idle_left--;
        continue;
      end
      word = (filled < 64) ? 6'(filled) : 6'($urandom);
      for (int attempt = 0; attempt < 64 && read_guard[word] > $realtime; attempt++) begin
        word = 6'($urandom);
      end
      if (read_guard[word] <= $realtime) begin
        if (filled < 64 && word == 6'(filled)) begin
          filled++;
        end
        write_enable = 1'b1;
        write_addr = word;
        written[word] = 1'b1;
        write_guard[word] = $realtime + GUARD;
        write_idle_left = idle_stretch();
      end
    end
  end

  // read port
  initial begin
    logic [5:0] word;
    forever begin
      @(posedge read_clk);
      settle();
      read_enable = 1'b0;
      read_addr = 6'($urandom);
      if (read_reset || stop) begin
        read_idle_left = 0;
        continue;
      end
      if (read_idle_left > 0) begin
        read_idle_left--;
        continue;
      end
      word = 6'($urandom);
      for (int attempt = 0; attempt < 64 && (!written[word] || write_guard[word] > $realtime); attempt++) begin
        word = 6'($urandom);
      end
      if (written[word] && write_guard[word] <= $realtime) begin
        read_enable = 1'b1;
        read_addr = word;
        read_guard[word] = $realtime + GUARD;
        read_idle_left = idle_stretch();
      end
    end
  end

  int write_cycle = 0;
  int read_cycle = 0;
  int writes = 0;
  int reads = 0;
  int results_checked = 0;
  int write_after_idle [4] = '{0, 0, 0, 0};
  int read_after_idle [4] = '{0, 0, 0, 0};
  int write_after_reset = 0;
  int read_after_reset = 0;
  int scan_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ram_wrappers_tb: ERROR %s write cycle %0d read cycle %0d: %s", NAME, write_cycle, read_cycle, message);
    end
  endtask

  initial begin
    errors = 0;
  end

  // follow the writes and their gated edges
  logic write_edge_expected = 1'b0;
  logic write_reset_before = 1'b1;
  int   write_edges = 0;
  int   write_idle_run = 0;

  always @(posedge u_ram.u_macro.wclk) begin
    write_edges++;
  end

  always @(posedge write_clk) begin
    write_cycle++;
    write_edge_expected = (write_enable === 1'b1) || (scan_en === 1'b1);
    stored_due = write_enable === 1'b1;
    if (write_enable === 1'b1) begin
      writes++;
      memory[write_addr] = write_data;
      stored_addr = write_addr;
      stored_value = write_data;
      if (write_reset_before) begin
        write_after_reset++;
      end else if (write_idle_run > 0) begin
        write_after_idle[stretch_bucket(write_idle_run)]++;
      end
      write_idle_run = 0;
    end else begin
      write_idle_run++;
    end
    write_reset_before = write_reset === 1'b1;
  end

  always @(negedge write_clk) begin
    if (stored_due && stored_word !== stored_value) begin
      fail($sformatf("macro word %0d holds %h after a write of %h", stored_addr, stored_word, stored_value));
    end
    if (write_cycle > 3 && write_edges != int'(write_edge_expected)) begin
      fail($sformatf("%0d write clock edges, expected %0d", write_edges, write_edge_expected));
    end
    write_edges = 0;
  end

  // check the reads and their gated edges
  logic [1:0]  result_due = '0;
  logic [63:0] result_value [2];
  logic [63:0] expected;
  logic        expected_known = 1'b0;
  logic        read_before = 1'b0;
  logic        read_reset_before = 1'b1;
  logic        read_edge_expected = 1'b0;
  logic        data_edge_expected = 1'b0;
  int          read_edges = 0;
  int          data_edges = 0;
  int          read_idle_run = 0;

  always @(posedge u_ram.u_macro.rclk) begin
    read_edges++;
  end

  always @(posedge u_ram.u_data_gate.gated_clk) begin
    data_edges++;
  end

  always @(posedge read_clk) begin
    read_cycle++;
    if (result_due[1]) begin
      expected = result_value[1];
      expected_known = 1'b1;
      results_checked++;
      if (read_data !== expected) begin
        fail($sformatf("read result %h, expected %h", read_data, expected));
      end
    end else if (expected_known && read_data !== expected) begin
      fail($sformatf("read result changed to %h without a read, expected %h", read_data, expected));
    end
    if (scan_en === 1'b1) begin
      expected_known = 1'b0;
      scan_cycles++;
    end

    read_edge_expected = (read_enable === 1'b1) || (scan_en === 1'b1);
    data_edge_expected = read_before || (scan_en === 1'b1);
    read_before = read_enable === 1'b1;

    result_due[1] = result_due[0];
    result_value[1] = result_value[0];
    result_due[0] = read_enable === 1'b1;
    if (read_enable === 1'b1) begin
      reads++;
      result_value[0] = memory[read_addr];
      if (read_reset_before) begin
        read_after_reset++;
      end else if (read_idle_run > 0) begin
        read_after_idle[stretch_bucket(read_idle_run)]++;
      end
      read_idle_run = 0;
    end else begin
      read_idle_run++;
    end
    read_reset_before = read_reset === 1'b1;
  end

  always @(negedge read_clk) begin
    if (read_cycle > 3) begin
      if (read_edges != int'(read_edge_expected)) begin
        fail($sformatf("%0d read clock edges, expected %0d", read_edges, read_edge_expected));
      end
      if (data_edges != int'(data_edge_expected)) begin
        fail($sformatf("%0d read register clock edges, expected %0d", data_edges, data_edge_expected));
      end
    end
    read_edges = 0;
    data_edges = 0;
  end

  always @(posedge report) begin
    $display("ram_wrappers_tb: %s: %0d writes, %0d reads, %0d results checked, %0d scan cycles of the read clock",
             NAME, writes, reads, results_checked, scan_cycles);
    $display("ram_wrappers_tb: %s: first write after idle stretches of 1, 2, 3 to 8 and more cycles %0d %0d %0d %0d,",
             NAME, write_after_idle[0], write_after_idle[1], write_after_idle[2], write_after_idle[3]);
    $display("ram_wrappers_tb: %s: first read after them %0d %0d %0d %0d, after a write reset %0d, after a read reset %0d",
             NAME, read_after_idle[0], read_after_idle[1], read_after_idle[2], read_after_idle[3], write_after_reset,
             read_after_reset);
    $display("ram_wrappers_tb: %s: %0d errors", NAME, errors);
    if (write_after_idle[0] < 20 || write_after_idle[1] < 10 || write_after_idle[2] < 10 || write_after_idle[3] < 2
        || read_after_idle[0] < 20 || read_after_idle[1] < 10 || read_after_idle[2] < 10 || read_after_idle[3] < 2
        || write_after_reset < 3 || read_after_reset < 3 || scan_cycles < 10 || results_checked < 500) begin
      fail("a case was not reached");
    end
  end

endmodule

module ram_wrappers_tb;

  // The clocks are unrelated. The rising edges of core_clk (0.842 ns) fall on odd picoseconds and those of
  // fabric_clk (1.25 ns, from 0.23 ns) on even ones, so the two never coincide.
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever begin
      #0.421 core_clk = 1'b1;
      #0.421 core_clk = 1'b0;
    end
  end

  initial begin
    #0.23;
    forever begin
      fabric_clk = 1'b1;
      #0.625 fabric_clk = 1'b0;
      #0.625;
    end
  end

  logic core_reset = 1'b1;
  logic fabric_reset = 1'b1;
  logic scan_en = 1'b0;
  logic stop = 1'b0;
  logic report = 1'b0;
  int   errors [4];

  single_port_agent #(.TRANSPOSE(1'b0), .NAME("tile")) u_tile (
    .clk(core_clk), .reset(core_reset), .scan_en(scan_en), .stop(stop), .report(report), .errors(errors[0]));

  single_port_agent #(.TRANSPOSE(1'b1), .NAME("transpose")) u_transpose (
    .clk(core_clk), .reset(core_reset), .scan_en(scan_en), .stop(stop), .report(report), .errors(errors[1]));

  // written on core_clk and read on fabric_clk, as in the write FIFO
  two_clock_agent #(.NAME("cdc core to fabric")) u_core_to_fabric (
    .write_clk(core_clk), .write_reset(core_reset), .read_clk(fabric_clk), .read_reset(fabric_reset),
    .scan_en(scan_en), .stop(stop), .report(report), .errors(errors[2]));

  // written on fabric_clk and read on core_clk, as in the read FIFO
  two_clock_agent #(.NAME("cdc fabric to core")) u_fabric_to_core (
    .write_clk(fabric_clk), .write_reset(fabric_reset), .read_clk(core_clk), .read_reset(core_reset),
    .scan_en(scan_en), .stop(stop), .report(report), .errors(errors[3]));

  int cycles = 8000;
  int core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle++;
  end

  // pulse each reset in its own clock
  task automatic pulse_core_reset(input int length);
    @(posedge core_clk);
    #0.021 core_reset = 1'b1;
    repeat (length) @(posedge core_clk);
    #0.021 core_reset = 1'b0;
  endtask

  task automatic pulse_fabric_reset(input int length);
    @(posedge fabric_clk);
    #0.021 fabric_reset = 1'b1;
    repeat (length) @(posedge fabric_clk);
    #0.021 fabric_reset = 1'b0;
  endtask

  initial begin
    repeat (8) @(posedge core_clk);
    #0.021 core_reset = 1'b0;
    while (!stop) begin
      repeat (150 + $urandom % 500) @(posedge core_clk);
      if (!stop) begin
        pulse_core_reset(1 + int'($urandom % 12));
      end
    end
  end

  initial begin
    repeat (8) @(posedge fabric_clk);
    #0.021 fabric_reset = 1'b0;
    while (!stop) begin
      repeat (100 + $urandom % 400) @(posedge fabric_clk);
      if (!stop) begin
        pulse_fabric_reset(1 + int'($urandom % 12));
      end
    end
  end

  // open every gate now and then
  initial begin
    repeat (300) @(posedge core_clk);
    while (!stop) begin
      #0.021 scan_en = 1'b1;
      repeat (4 + $urandom % 20) @(posedge core_clk);
      #0.021 scan_en = 1'b0;
      repeat (400 + $urandom % 800) @(posedge core_clk);
    end
  end

  // run, drain and report
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("ram_wrappers_tb: running %0d core cycles", cycles);
    wait (core_cycle == cycles);
    $display("ram_wrappers_tb: stopping the accesses");
    stop = 1'b1;
    repeat (8) @(posedge fabric_clk);
    report = 1'b1;
    #0.1;
    if (errors[0] + errors[1] + errors[2] + errors[3] == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "ram_wrappers_tb: %0d errors", errors[0] + errors[1] + errors[2] + errors[3]);
    end
  end

endmodule
