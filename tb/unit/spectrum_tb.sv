// Spectrum buffer testbench
`timescale 1ns / 1ps
`include "tb/unit/ram_read_check.sv"

module spectrum_tb;
  import sru_pkg::*;

  localparam int READ_LEAD = 2;
  localparam int WORDS = PASS_SAMPLES / 4;
  localparam longint TIMEOUT = 4_000_000;

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #0.481 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // unit under test on the spectrum RAM
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [23:0] in_data = '0;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [95:0] ram_wdata;
  logic [95:0] ram_rdata;
  logic        a_valid;
  logic        a_first;
  logic [23:0] a_data;
  logic        b_valid;
  logic        b_first;
  logic [23:0] b_data;

  spectrum_buffer u_spectrum_buffer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .ram_enable(ram_enable),
    .ram_write (ram_write),
    .ram_addr  (ram_addr),
    .ram_wdata (ram_wdata),
    .ram_rdata (ram_rdata),
    .a_valid   (a_valid),
    .a_first   (a_first),
    .a_data    (a_data),
    .b_valid   (b_valid),
    .b_first   (b_first),
    .b_data    (b_data)
  );

  transpose_ram u_spectrum_ram (
    .clk    (clk),
    .scan_en(1'b0),
    .ce     (ram_enable),
    .we     (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // check that each sample of A is taken two cycles after the read of its word
  logic read_access;

  assign read_access = ram_enable & ~ram_write;

  ram_read_check #(.NAME("spectrum RAM")) u_read_check (
    .clk   (clk),
    .access(read_access),
    .take  (a_valid)
  );

  int windows;
  int resets;
  int stalls;
  int errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 30) begin
      $display("spectrum_tb: ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // The window whose spectra are on the input, the cycle of its first A sample (-1 once a reset has cut it),
  // and its A samples. Every A sample carries the window's number in its top byte.
  int          window_now = -1;
  longint      a_begin = -1;
  logic [23:0] a_sent [PASS_SAMPLES];
  logic [23:0] b_sent [PASS_SAMPLES];

  // The window that last wrote each word of the RAM, as seen at the port
  int          word_window [WORDS];
  logic [95:0] word_data [WORDS];

  int writes = 0;
  int reads = 0;
  int samples_checked = 0;
  int windows_checked = 0;
  int window_samples = 0;
  int resets_in_a = 0;
  int resets_between = 0;
  int resets_in_b = 0;
  int resets_after = 0;
  int stalled_windows = 0;

  initial begin
    for (int word = 0; word < WORDS; word++) begin
      word_window[word] = -1;
    end
  end

  // Check the port and both outputs in every cycle, with the values that the edge takes. The registered outputs
  // are checked in reset from its second cycle on.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    longint offset;
    bit     b_due;
    bit     read_due;
    int     read_word;

    offset = a_begin >= 0 ? cycle - a_begin : -1;
    b_due = a_begin >= 0 && offset >= PASS_PERIOD && offset < PASS_PERIOD + PASS_SAMPLES;
    read_due = a_begin >= 0 && offset >= PASS_PERIOD - READ_LEAD && offset < PASS_PERIOD - READ_LEAD + PASS_SAMPLES;
    read_word = read_due ? int'(offset - (PASS_PERIOD - READ_LEAD)) / 4 : -1;

    if (!rst) begin
      // a/b valid and first in lockstep, on B's own cycles
      if (a_valid !== b_valid || a_first !== b_first) begin
        error($sformatf("a_valid %b and a_first %b out of step with b_valid %b and b_first %b", a_valid, a_first,
                        b_valid, b_first));
      end
      if (b_valid !== b_due || b_first !== (b_due && offset == PASS_PERIOD)) begin
        error($sformatf("b_valid %b, b_first %b, expected %b and %b", b_valid, b_first, b_due,
                        b_due && offset == PASS_PERIOD));
      end
      if (b_valid === 1'b1 && b_due && b_data !== b_sent[offset - PASS_PERIOD]) begin
        error($sformatf("B sample %0d is %h, expected %h", offset - PASS_PERIOD, b_data, b_sent[offset - PASS_PERIOD]));
      end

      // A's samples as written, in order and lane by lane
      if (a_valid === 1'b1 && b_due) begin
        if (a_data !== a_sent[offset - PASS_PERIOD]) begin
          error($sformatf("A sample %0d of window %0d (lane %0d) is %h, expected %h", offset - PASS_PERIOD,
                          window_now, (offset - PASS_PERIOD) % 4, a_data, a_sent[offset - PASS_PERIOD]));
        end
        samples_checked++;
        window_samples++;
        if (offset == PASS_PERIOD + PASS_SAMPLES - 1) begin
          if (window_samples == PASS_SAMPLES) begin
            windows_checked++;
          end
          window_samples = 0;
        end
      end

      // one access a cycle, the reads on their schedule and never displaced by a write
      if (ram_enable === 1'b1 && ram_write === 1'b1) begin
        writes++;
        if (read_due) begin
          error($sformatf("write of word %0d in a cycle where the read of word %0d is due", ram_addr, read_word));
        end
        if (a_begin < 0 || offset > PASS_SAMPLES + 4) begin
          error($sformatf("write of word %0d outside the A spectrum of a window", ram_addr));
        end else if (ram_wdata !== {a_sent[4 * ram_addr + 3], a_sent[4 * ram_addr + 2], a_sent[4 * ram_addr + 1],
                                    a_sent[4 * ram_addr]}) begin
          error($sformatf("write of word %0d is %h, expected the four A samples %h", ram_addr, ram_wdata,
                          {a_sent[4 * ram_addr + 3], a_sent[4 * ram_addr + 2], a_sent[4 * ram_addr + 1],
                           a_sent[4 * ram_addr]}));
        end
        word_window[ram_addr] = a_begin >= 0 ? window_now : -1;
        word_data[ram_addr] = ram_wdata;
      end else if (ram_enable === 1'b1 && ram_write === 1'b0) begin
        reads++;
        if (!read_due) begin
          error($sformatf("read of word %0d outside the reads of a B spectrum", ram_addr));
        end else if (ram_addr != 8'(read_word)) begin
          error($sformatf("read of word %0d where word %0d is due", ram_addr, read_word));
        end
        if (word_window[ram_addr] != window_now) begin
          if (a_begin >= 0 && offset <= 4 * longint'(ram_addr) + 4) begin
            error($sformatf("read of word %0d before its write", ram_addr));
          end else begin
            error($sformatf("read of word %0d takes the word of window %0d, expected window %0d", ram_addr,
                            word_window[ram_addr], window_now));
          end
        end
      end else if (ram_enable !== 1'b0 || ram_write !== 1'b0 && ram_write !== 1'b1) begin
        error($sformatf("RAM enable %b, write %b", ram_enable, ram_write));
      end
      if (read_due && ram_enable !== 1'b1) begin
        error($sformatf("no read of word %0d where it is due", read_word));
      end
    end else if (reset_seen && (a_valid !== 1'b0 || b_valid !== 1'b0 || ram_enable !== 1'b0)) begin
      error($sformatf("a_valid %b, b_valid %b, ram_enable %b in reset", a_valid, b_valid, ram_enable));
    end
    reset_seen = rst === 1'b1;
  end

  // Count the edges of the buffer's gated clocks. Each must have an edge exactly in the cycles that need it: the
  // sample count with every input sample, the replay from A's first sample to the cycle that decodes the last
  // read, the collection with every A sample, and the first two in reset.
  int  collect_edges = 0;
  int  count_edges = 0;
  int  replay_edges = 0;
  int  collect_seen = 0;
  int  count_seen = 0;
  int  replay_seen = 0;
  bit  collect_due = 1'b0;
  bit  count_due = 1'b0;
  bit  replay_due = 1'b0;
  bit  clocks_checked = 1'b0;
  int  clock_cycles = 0;

  always @(posedge u_spectrum_buffer.collect_clk) begin
    collect_edges++;
  end

  always @(posedge u_spectrum_buffer.count_clk) begin
    count_edges++;
  end

  always @(posedge u_spectrum_buffer.replay_clk) begin
    replay_edges++;
  end

  always @(posedge clk) begin
    longint offset;
    offset = a_begin >= 0 ? cycle - a_begin : -1;
    collect_due = in_valid === 1'b1 && offset >= 0 && offset < PASS_SAMPLES;
    count_due = in_valid === 1'b1 || rst === 1'b1;
    replay_due = rst === 1'b1 || (offset >= 0 && offset < PASS_PERIOD - READ_LEAD + PASS_SAMPLES - 1);
  end

  always @(negedge clk) begin
    if (cycle > 2) begin
      clock_cycles++;
      if ((collect_edges != collect_seen) != collect_due) begin
        error($sformatf("collect clock %0d edges in cycle %0d, expected %0d", collect_edges - collect_seen,
                        cycle - 1, collect_due));
      end
      if ((count_edges != count_seen) != count_due) begin
        error($sformatf("sample count clock %0d edges in cycle %0d, expected %0d", count_edges - count_seen,
                        cycle - 1, count_due));
      end
      if ((replay_edges != replay_seen) != replay_due) begin
        error($sformatf("replay clock %0d edges in cycle %0d, expected %0d", replay_edges - replay_seen, cycle - 1,
                        replay_due));
      end
    end
    collect_seen = collect_edges;
    count_seen = count_edges;
    replay_seen = replay_edges;
  end

  // Hold the reset for a few cycles with the input idle, which cuts the window on the input.
  task automatic apply_reset(input string where);
    int length;
    length = $urandom_range(24, 1);
    in_valid = 1'b0;
    in_first = 1'b0;
    rst = 1'b1;
    a_begin = -1;
    window_samples = 0;
    $display("spectrum_tb: cycle %0d, reset for %0d cycles %s of window %0d", cycle, length, where, window_now);
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  // Drive one window: A, the gap, then B one pass period after A. A reset may cut it at the given offset from
  // A's first sample, or come after it.
  task automatic drive_window(input int window, input longint reset_offset);
    for (int sample = 0; sample < PASS_SAMPLES; sample++) begin
      a_sent[sample] = {8'(window), 16'($urandom)};
      b_sent[sample] = {8'(window) ^ 8'hFF, 16'($urandom)};
    end
    window_now = window;
    a_begin = cycle;
    for (longint offset = 0; offset < PASS_PERIOD + PASS_SAMPLES; offset++) begin
      if (offset == reset_offset) begin
        apply_reset(offset < PASS_SAMPLES ? "in A" : offset < PASS_PERIOD ? "between A and B" : "in B");
        if (offset < PASS_SAMPLES) begin
          resets_in_a++;
        end else if (offset < PASS_PERIOD) begin
          resets_between++;
        end else begin
          resets_in_b++;
        end
        return;
      end
      in_valid = offset < PASS_SAMPLES || offset >= PASS_PERIOD;
      in_first = offset == 0 || offset == PASS_PERIOD;
      if (offset < PASS_SAMPLES) begin
        in_data = a_sent[offset];
      end else if (offset >= PASS_PERIOD) begin
        in_data = b_sent[offset - PASS_PERIOD];
      end else begin
        in_data = 24'($urandom);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = 24'($urandom);
    if (reset_offset >= PASS_PERIOD + PASS_SAMPLES) begin
      repeat (reset_offset - PASS_PERIOD - PASS_SAMPLES) begin
        @(negedge clk);
        in_data = 24'($urandom);
      end
      apply_reset("after");
      resets_after++;
    end
  endtask

  // Main sequence: windows one window period apart, later by whole phases when stalled, and sooner after a reset
  initial begin
    longint next_start;
    longint reset_offset;
    longint start;

    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 32;
    end
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 0;
    end
    if (!$value$plusargs("stalls=%d", stalls)) begin
      stalls = 0;
    end
    $display("spectrum_tb: %0d windows, resets %0d, stalls %0d", windows, resets, stalls);

    repeat (5) @(negedge clk);
    rst = 1'b0;
    next_start = cycle + $urandom_range(64, 1);

    for (int window = 0; window < windows && errors == 0; window++) begin
      while (cycle < next_start) begin
        @(negedge clk);
        in_data = 24'($urandom);
      end
      reset_offset = -1;
      if (resets != 0 && $urandom_range(2) == 0) begin
        case ($urandom_range(3))
          0: reset_offset = $urandom_range(PASS_SAMPLES - 1, 1);
          1: reset_offset = $urandom_range(PASS_PERIOD - 1, PASS_SAMPLES);
          2: reset_offset = $urandom_range(PASS_PERIOD + PASS_SAMPLES - 1, PASS_PERIOD);
          default: reset_offset = $urandom_range(WINDOW_PERIOD - 1, PASS_PERIOD + PASS_SAMPLES);
        endcase
      end
      start = cycle;
      drive_window(window, reset_offset);
      if (reset_offset >= 0) begin
        next_start = cycle + $urandom_range(1500, 1);
      end else if (stalls != 0 && $urandom_range(2) == 0) begin
        next_start = start + WINDOW_PERIOD + 32 * $urandom_range(100, 1);
        stalled_windows++;
      end else begin
        next_start = start + WINDOW_PERIOD;
      end
      if (cycle > TIMEOUT) begin
        error("time-out");
        break;
      end
    end
    repeat (WINDOW_PERIOD) @(negedge clk);

    if (windows_checked + resets_in_a + resets_between + resets_in_b != windows && errors == 0) begin
      error($sformatf("%0d windows checked whole and %0d cut by a reset, of %0d", windows_checked,
                      resets_in_a + resets_between + resets_in_b, windows));
    end
    if (resets != 0 && (resets_in_a == 0 || resets_between == 0 || resets_in_b == 0)) begin
      error("a reset did not come in A, between A and B and in B");
    end
    $display("spectrum_tb: %0d windows checked, %0d A samples, %0d writes, %0d reads, %0d stalled windows", windows_checked,
             samples_checked, writes, reads, stalled_windows);
    $display("spectrum_tb: resets %0d in A, %0d between A and B, %0d in B, %0d after", resets_in_a, resets_between,
             resets_in_b, resets_after);
    $display("spectrum_tb: gated clock edges in %0d cycles: collect %0d, sample count %0d, replay %0d", clock_cycles,
             collect_edges, count_edges, replay_edges);
    $display("spectrum_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("spectrum_tb: PASS");
      $finish;
    end else begin
      $display("spectrum_tb: FAIL");
      $fatal(1, "spectrum_tb: %0d errors", errors);
    end
  end

endmodule
