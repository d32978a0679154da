// Quarter-pel refinement unit test
`timescale 1ns / 1ps

module refine_tb;

  localparam int MAX_WINDOWS = 4096;
  localparam int MAX_REPORTS = 10;
  localparam int DONE_DELAY = 10;
  localparam int SCAN_CYCLES = 12;

  typedef struct packed {
    logic [4:0]  x;
    logic [4:0]  y;
    logic [11:0] center;
    logic [11:0] left;
    logic [11:0] right;
    logic [11:0] up;
    logic [11:0] down;
  } entry_t;

  typedef struct packed {
    logic [3:0]   scan;
    logic [3:0]   reset_at;
    logic [3:0]   reset_length;
    logic [7:0]   gap;
    logic [3:0]   valid;
    entry_t [3:0] rank;
  } window_t;

  typedef struct packed {
    logic [7:0]      scan_component;
    logic [3:0]      valid;
    logic [3:0][7:0] x;
    logic [3:0][7:0] y;
  } vector_word_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         scan_en = 1'b0;
  logic         start = 1'b0;
  logic [3:0]   peak_valid = '0;
  entry_t [3:0] entry = '0;

  logic            done;
  logic [3:0]      vector_valid;
  logic [3:0][7:0] vector_x;
  logic [3:0][7:0] vector_y;

  peak_refine u_refine (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (start),
    .peak_valid  (peak_valid),
    .peak_x      ({entry[3].x, entry[2].x, entry[1].x, entry[0].x}),
    .peak_y      ({entry[3].y, entry[2].y, entry[1].y, entry[0].y}),
    .peak_center ({entry[3].center, entry[2].center, entry[1].center, entry[0].center}),
    .peak_left   ({entry[3].left, entry[2].left, entry[1].left, entry[0].left}),
    .peak_right  ({entry[3].right, entry[2].right, entry[1].right, entry[0].right}),
    .peak_up     ({entry[3].up, entry[2].up, entry[1].up, entry[0].up}),
    .peak_down   ({entry[3].down, entry[2].down, entry[1].down, entry[0].down}),
    .done        (done),
    .vector_valid(vector_valid),
    .vector_x    (vector_x),
    .vector_y    (vector_y)
  );

  always #0.5 clk = ~clk;

  // stop a run that no longer advances
  int watchdog_ns = 1000000;

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    repeat (watchdog_ns) begin
      #1;
    end
    $fatal(1, "refine_tb: watchdog expired after %0d ns", watchdog_ns);
  end

  window_t      windows [MAX_WINDOWS];
  vector_word_t expected [MAX_WINDOWS];
  logic [31:0]  count [1];
  string        folder;
  int           errors = 0;
  int           cycle = 0;
  int           number = 0;

  // expected state of the outputs
  logic         checking = 1'b0;
  int           done_due = -1;
  vector_word_t pending;
  logic [3:0]   valid_now = '0;
  logic         hold = 1'b0;
  logic [63:0]  held;
  int           compared = 0;
  int           dones = 0;
  int           scans = 0;
  logic         after_done = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("refine_tb: cycle %0d, window %0d: %s", cycle, number, text);
    end
  endtask

  // advance one cycle and check what the edge produced
  task automatic tick();
    logic reset_taken;
    logic start_taken;
    reset_taken = rst;
    start_taken = start;
    @(negedge clk);
    cycle++;
    if (reset_taken) begin
      done_due = -1;
      valid_now = '0;
      after_done = 1'b0;
    end else if (cycle == done_due) begin
      valid_now = pending.valid;
    end
    if (!checking) begin
      return;
    end

    if (done !== (cycle == done_due)) begin
      fail($sformatf("done is %b, expected %b", done, cycle == done_due));
    end
    if (done) begin
      dones++;
    end
    if (vector_valid !== valid_now) begin
      fail($sformatf("vector_valid is %b, expected %b", vector_valid, valid_now));
    end
    if (cycle == done_due) begin
      if ({vector_x, vector_y} !== {pending.x, pending.y}) begin
        fail($sformatf("vectors differ, expected x %h y %h, got x %h y %h", pending.x, pending.y,
                       vector_x, vector_y));
      end
      compared++;
      after_done = 1'b1;
      held = {vector_x, vector_y};
      hold = 1'b1;
      done_due = -1;
    end else if (hold && !reset_taken && {vector_x, vector_y} !== held) begin
      fail("vectors changed before the next start");
    end
    if (start_taken) begin
      hold = 1'b0;
    end

    // the vectors left by a reset must hold until the next start as well
    if (reset_taken) begin
      held = {vector_x, vector_y};
      hold = 1'b1;
    end
  endtask

  // drive data that the unit must ignore while idle
  task automatic drive_idle();
    peak_valid = 4'($urandom);
    for (int r = 0; r < 4; r++) begin
      entry[r] = $bits(entry_t)'({$urandom, $urandom, $urandom});
    end
  endtask

  initial begin
    int seed;
    int due;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/refine/vectors";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("refine_tb: reading vectors from %s", folder);
    $readmemh({folder, "/refine_count.hex"}, count);
    if (count[0] == 0 || count[0] > MAX_WINDOWS) begin
      $fatal(1, "refine_tb: window count %0d unreadable or above %0d", count[0], MAX_WINDOWS);
    end
    $readmemh({folder, "/refine_stimulus.hex"}, windows, 0, count[0] - 1);
    $readmemh({folder, "/refine_expected.hex"}, expected, 0, count[0] - 1);
    $display("refine_tb: %0d windows", count[0]);

    // reset with idle inputs
    drive_idle();
    repeat (4) begin
      tick();
    end
    rst = 1'b0;
    checking = 1'b1;
    tick();

    due = 0;
    for (number = 0; number < count[0]; number++) begin
      window_t window;
      int      passed;
      int      reset_start;
      int      reset_end;
      window = windows[number];
      reset_start = int'(window.reset_at);
      reset_end = reset_start + int'(window.reset_length);

      // idle gap, then start with the window's peaks
      repeat (int'(window.gap)) begin
        drive_idle();
        tick();
      end
      peak_valid = window.valid;
      entry = window.rank;
      pending = expected[number];

      // with test enable high the idle unit must load rank 0's x component everywhere
      if (window.scan != 0) begin
        logic [7:0][7:0] previous;
        logic [7:0][7:0] present;
        logic            known;
        for (int r = 0; r < 4; r++) begin
          previous[2*r] = vector_x[r];
          previous[2*r+1] = vector_y[r];
        end
        known = after_done;
        hold = 1'b0;
        scan_en = 1'b1;
        tick();

        // The first edge shifts every component down one place. The fit stage still holds the last
        // step of the previous window, so the top component is taken again.
        for (int r = 0; r < 4; r++) begin
          present[2*r] = vector_x[r];
          present[2*r+1] = vector_y[r];
        end
        if (known && present !== {previous[7], previous[7:1]}) begin
          fail($sformatf("first edge with test enable, expected %h, got %h", {previous[7], previous[7:1]}, present));
        end
        repeat (SCAN_CYCLES - 1) begin
          tick();
        end
        scan_en = 1'b0;
        if ({vector_x, vector_y} !== {8{pending.scan_component}}) begin
          fail($sformatf("with test enable, expected every component at %h, got x %h y %h",
                         pending.scan_component, vector_x, vector_y));
        end
        held = {vector_x, vector_y};
        hold = 1'b1;
        scans++;
      end
      start = 1'b1;
      if (reset_start == 0 || reset_start >= DONE_DELAY) begin
        done_due = cycle + DONE_DELAY;
        due++;
      end
      tick();
      start = 1'b0;

      // hold the peaks until done, and reset where the window asks for it
      passed = 1;
      forever begin
        rst = reset_start != 0 && passed >= reset_start && passed < reset_end;
        if (passed >= DONE_DELAY && (reset_start == 0 || passed >= reset_end)) begin
          break;
        end
        tick();
        passed++;
      end

      if (number % 100 == 0) begin
        $display("refine_tb: window %0d at cycle %0d, %0d compared, %0d errors", number, cycle, compared, errors);
      end
    end

    // a last idle stretch for late or repeated pulses
    repeat (3 * DONE_DELAY) begin
      drive_idle();
      tick();
    end

    if (compared != due || dones != due) begin
      fail($sformatf("%0d results compared and %0d done pulses, expected %0d", compared, dones, due));
    end
    $display("refine_tb: %0d windows, %0d results and %0d test enable stretches compared, %0d errors", count[0],
             compared, scans, errors);
    if (errors == 0) begin
      $display("refine_tb: PASS");
      $finish;
    end else begin
      $display("refine_tb: FAIL, the windows are listed in %s/refine_cases.txt", folder);
      $fatal(1, "refine_tb: mismatches against the reference");
    end
  end

endmodule
