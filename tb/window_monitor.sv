// Pass and spectrum RAM monitors of the top-level testbench

// Pass starts of the window function, and the place of each reset that the testbench applies between the passes of
// a window. The testbench names the stage of the window that each such reset is meant for.
module pass_monitor
  import sru_pkg::*;
(
  input logic clk,
  input logic rst,
  input logic start,
  input logic start_second,
  input logic first_valid,
  input logic first
);

  // Stages of a window between its passes, in cycles after the start S of pass A (section Schedule of the
  // derivative): A's words are written from S + 1,140 to S + 2,160 and read back from S + 3,246 to S + 4,269.
  localparam int A_WRITES_START = 1140;
  localparam int A_WRITES_END = 2160;
  localparam int A_READS_START = 3246;
  localparam int A_READS_END = 4269;

  bit     pass_second = 0;
  bit     last_rst = 1;
  longint pass_a = -1;
  longint pass_b = -1;
  longint cycle;
  int     checked = 0;
  int     placed = 0;
  longint first_cycles [$];
  bit     first_seconds [$];

  function automatic string stage_name(int stage);
    case (stage)
      0: return "pass B pending, A written";
      1: return "pass B begun, A still written";
      2: return "A held in the spectrum RAM";
      3: return "A read back during pass B";
      default: return "outside the passes of the window";
    endcase
  endfunction

  // Kind of the pass whose first sample entered pipeline 0 in a given cycle: 0 for pass A, 1 for pass B, -1 for none
  function automatic int pass_at(longint at);
    foreach (first_cycles[i]) if (first_cycles[i] == at) return int'(first_seconds[i]);
    return -1;
  endfunction

  // Stage of a cycle, from the pass starts that the window under check has had by then
  function automatic int stage_of(longint at);
    longint offset;

    offset = at - pass_a;
    if (pass_b < 0) return offset >= A_WRITES_START && offset < PASS_PERIOD ? 0 : -1;
    if (offset < PASS_PERIOD) return -1;
    if (offset <= A_WRITES_END) return 1;
    if (offset < A_READS_START) return 2;
    if (offset <= A_READS_END) return 3;
    return -1;
  endfunction

  // Place the reset that reaches the window logic in this cycle
  task automatic place_reset(longint at);
    longint reads_end;
    longint input_cycle;
    int     wanted;
    int     stage;
    string  after_b;
    string  where;

    reads_end = tuxford_sru_tb.pass_reset_reads_end;
    input_cycle = tuxford_sru_tb.reset_cycle;
    wanted = tuxford_sru_tb.pass_reset_stage;
    checked = tuxford_sru_tb.pass_resets;

    if (pass_a < reads_end) begin
      tuxford_sru_tb.fail($sformatf("pass_monitor: reset %0d (%s) comes before pass A of the window under check",
                                    checked, tuxford_sru_tb.pass_reset_what));
      return;
    end
    stage = stage_of(at);
    if (at >= pass_a + PASS_PERIOD) after_b = $sformatf("B + %0d", at - pass_a - PASS_PERIOD);
    else after_b = $sformatf("B - %0d", pass_a + PASS_PERIOD - at);
    if (pass_b < 0) after_b = {after_b, " (B not begun)"};
    where = $sformatf("reset input at A + %0d, window reset at A + %0d = %s", input_cycle - pass_a, at - pass_a,
                      after_b);
    $display("pass_monitor: reset %0d between passes (%s): pass A %0d cycles after the tile reads, %s: %s",
             checked, tuxford_sru_tb.pass_reset_what, pass_a - reads_end, where, stage_name(stage));
    if (stage != wanted)
      tuxford_sru_tb.fail($sformatf("pass_monitor: reset %0d falls in stage '%s', expected '%s' (%s)", checked,
                                    stage_name(stage), stage_name(wanted), where));
    else
      placed++;
  endtask

  // Sample between the edges, where the testbench's cycle count and the design's signals are settled
  always @(negedge clk) begin
    cycle = tuxford_sru_tb.core_cycle;
    if (rst === 1'b1) begin
      if (last_rst !== 1'b1 && tuxford_sru_tb.pass_resets > checked) begin
        if (PIPELINES == 2) place_reset(cycle);
        else checked = tuxford_sru_tb.pass_resets;
      end
      pass_second = 0;
      pass_a = -1;
      pass_b = -1;
      first_cycles.delete();
      first_seconds.delete();
    end else begin
      if (start === 1'b1) pass_second = start_second;
      if (first_valid === 1'b1 && first === 1'b1) begin
        // Passes enter one pass period apart or more, and each pass B exactly one after its pass A
        if (first_cycles.size() > 0 && cycle - first_cycles[$] < PASS_PERIOD)
          tuxford_sru_tb.fail($sformatf("pass_monitor: a pass starts %0d cycles after the last one, expected %0d %s",
                                        cycle - first_cycles[$], PASS_PERIOD, "or more"));
        if (pass_second && pass_a < 0)
          tuxford_sru_tb.fail("pass_monitor: pass B starts with no pass A since the last reset");
        else if (pass_second && cycle - pass_a != PASS_PERIOD)
          tuxford_sru_tb.fail($sformatf("pass_monitor: pass B starts %0d cycles after pass A, expected %0d",
                                        cycle - pass_a, PASS_PERIOD));
        first_cycles.push_back(cycle);
        first_seconds.push_back(pass_second);
        if (first_cycles.size() > 8) begin
          void'(first_cycles.pop_front());
          void'(first_seconds.pop_front());
        end
        if (pass_second) pass_b = cycle;
        else begin
          pass_a = cycle;
          pass_b = -1;
        end
      end
    end
    last_rst = rst;
  end

  final begin
    if (PIPELINES == 2)
      $display("pass_monitor: %0d of %0d resets between passes placed in their stage", placed,
               tuxford_sru_tb.pass_resets);
    else
      $display("pass_monitor: one pass a window, %0d resets between passes not placed", tuxford_sru_tb.pass_resets);
  end

endmodule

// Words of the spectrum RAM. Every word written from a window's pass A must be read back in the same window's pass B
// before any other write to it, and every read must find the word of the window whose pass B it serves. The pass of
// each spectrum is taken from the window function, where it started one column offset and one FFT latency earlier,
// and not from the buffer's own count of passes.
module spectrum_ram_monitor
  import sru_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       in_valid,
  input logic       in_first,
  input logic       ram_enable,
  input logic       ram_write,
  input logic [7:0] ram_addr
);

  localparam int WORDS = PASS_SAMPLES / 4;
  localparam int SPECTRUM_DELAY = COLUMN_OFFSET + FFT_LATENCY;

  int     window = -1;
  int     spectrum_pass = -1;
  int     writer [WORDS];
  int     reads [WORDS];
  bit     pending [WORDS];
  longint cycle;
  int     writes_checked = 0;
  int     reads_checked = 0;
  int     windows_read = 0;
  int     errors = 0;

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      writer[i] = -1;
      reads[i] = 0;
      pending[i] = 0;
    end
  end

  task automatic error(string message);
    errors++;
    tuxford_sru_tb.fail({"spectrum_ram_monitor: ", message});
  endtask

  // Every word of the last window must have been read back before the next one starts
  task automatic close_window();
    int missed = 0;

    for (int i = 0; i < WORDS; i++) begin
      if (pending[i]) begin
        missed++;
        if (missed <= 2) error($sformatf("word %0d of window %0d was never read back", i, window));
      end
      pending[i] = 0;
      reads[i] = 0;
    end
  endtask

  // Sample between the edges, in the testbench's cycle count as the pass monitor does
  always @(negedge clk) begin
    cycle = tuxford_sru_tb.core_cycle;
    if (rst === 1'b1) begin
      // a reset discards the window in flight and leaves its words stale
      spectrum_pass = -1;
      for (int i = 0; i < WORDS; i++) begin
        pending[i] = 0;
        reads[i] = 0;
      end
    end else begin
      if (in_valid === 1'b1 && in_first === 1'b1) begin
        spectrum_pass = tuxford_sru_tb.dut.u_window_function.u_pass_monitor.pass_at(cycle - SPECTRUM_DELAY);
        if (spectrum_pass < 0)
          error($sformatf("a spectrum enters the buffer with no pass started %0d cycles earlier", SPECTRUM_DELAY));
        if (spectrum_pass == 0) begin
          close_window();
          window++;
        end
      end
      if (ram_enable === 1'b1 && ram_write === 1'b1) begin
        writes_checked++;
        if (spectrum_pass != 0)
          error($sformatf("word %0d written from the spectrum of %s", ram_addr,
                          spectrum_pass == 1 ? "a pass B" : "no pass"));
        if (pending[ram_addr]) error($sformatf("word %0d of window %0d written again before its read-back", ram_addr,
                                               writer[ram_addr]));
        writer[ram_addr] = window;
        reads[ram_addr] = 0;
        pending[ram_addr] = 1;
      end else if (ram_enable === 1'b1) begin
        reads_checked++;
        // report each word once a window, at its first read
        if (writer[ram_addr] < 0 && reads[ram_addr] == 0)
          error($sformatf("read of word %0d in window %0d finds it never written", ram_addr, window));
        else if (writer[ram_addr] != window && reads[ram_addr] == 0)
          error($sformatf("read of word %0d in window %0d finds the word of window %0d", ram_addr, window,
                          writer[ram_addr]));
        reads[ram_addr]++;
        if (reads[ram_addr] == 4) pending[ram_addr] = 0;
        if (ram_addr == 8'(WORDS - 1) && reads[ram_addr] == 4) windows_read++;
      end
    end
  end

  final begin
    $display("spectrum_ram_monitor: %0d windows read back, %0d writes and %0d reads checked, %0d errors", windows_read,
             writes_checked, reads_checked, errors);
  end

endmodule

bind window_function pass_monitor u_pass_monitor (
  .clk         (clk),
  .rst         (rst),
  .start       (start),
  .start_second(start_second),
  .first_valid (prev_valid),
  .first       (prev_first)
);

bind spectrum_buffer spectrum_ram_monitor u_spectrum_ram_monitor (
  .clk       (clk),
  .rst       (rst),
  .in_valid  (in_valid),
  .in_first  (in_first),
  .ram_enable(ram_enable),
  .ram_write (ram_write),
  .ram_addr  (ram_addr)
);
