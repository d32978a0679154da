// Peak tracker and refinement unit test
`timescale 1ns / 1ps

module peak_tb;
  import sru_pkg::*;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_PASSES = 256;
  localparam int MAX_REPORTS = 10;
  localparam int DONE_DELAY = 4;
  localparam int REFINE_LATENCY = 10;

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
    logic [19:0]       last;
    logic [3:0]        valid;
    entry_t [3:0]      rank;
  } peak_word_t;

  typedef struct packed {
    logic [3:0]      valid;
    logic [3:0][7:0] x;
    logic [3:0][7:0] y;
  } vector_word_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [23:0] in_data = '0;
  logic [11:0] peak_threshold = '0;

  logic             tracker_done;
  logic [3:0]       peak_valid;
  logic [3:0][4:0]  peak_x;
  logic [3:0][4:0]  peak_y;
  logic [3:0][11:0] peak_center;
  logic [3:0][11:0] peak_left;
  logic [3:0][11:0] peak_right;
  logic [3:0][11:0] peak_up;
  logic [3:0][11:0] peak_down;

  peak_tracker u_tracker (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_first      (in_first),
    .in_data       (in_data),
    .peak_threshold(peak_threshold),
    .done          (tracker_done),
    .peak_valid    (peak_valid),
    .peak_x        (peak_x),
    .peak_y        (peak_y),
    .peak_center   (peak_center),
    .peak_left     (peak_left),
    .peak_right    (peak_right),
    .peak_up       (peak_up),
    .peak_down     (peak_down)
  );

  // feed the refinement from the tracker, or directly from the bench
  logic         direct = 1'b0;
  logic         direct_start = 1'b0;
  peak_word_t   direct_word = '0;
  logic         refine_start;
  logic [3:0]   refine_valid;
  entry_t [3:0] refine_entry;
  logic         refine_done;
  logic [3:0]       vector_valid;
  logic [3:0][7:0]  vector_x;
  logic [3:0][7:0]  vector_y;

  assign refine_start = direct ? direct_start : tracker_done;
  assign refine_valid = direct ? direct_word.valid : peak_valid;

  for (genvar r = 0; r < 4; r++) begin : g_select
    assign refine_entry[r] = direct ? direct_word.rank[r]
                                    : {peak_x[r], peak_y[r], peak_center[r], peak_left[r], peak_right[r],
                                       peak_up[r], peak_down[r]};
  end

  peak_refine u_refine (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (refine_start),
    .peak_valid  (refine_valid),
    .peak_x      ({refine_entry[3].x, refine_entry[2].x, refine_entry[1].x, refine_entry[0].x}),
    .peak_y      ({refine_entry[3].y, refine_entry[2].y, refine_entry[1].y, refine_entry[0].y}),
    .peak_center ({refine_entry[3].center, refine_entry[2].center, refine_entry[1].center, refine_entry[0].center}),
    .peak_left   ({refine_entry[3].left, refine_entry[2].left, refine_entry[1].left, refine_entry[0].left}),
    .peak_right  ({refine_entry[3].right, refine_entry[2].right, refine_entry[1].right, refine_entry[0].right}),
    .peak_up     ({refine_entry[3].up, refine_entry[2].up, refine_entry[1].up, refine_entry[0].up}),
    .peak_down   ({refine_entry[3].down, refine_entry[2].down, refine_entry[1].down, refine_entry[0].down}),
    .done        (refine_done),
    .vector_valid(vector_valid),
    .vector_x    (vector_x),
    .vector_y    (vector_y)
  );

  always #0.5 clk = ~clk;

  logic [38:0]  stimulus [MAX_CYCLES];
  peak_word_t   peak_expected [MAX_PASSES];
  vector_word_t peak_vectors [MAX_PASSES];
  peak_word_t   refine_direct [MAX_PASSES];
  vector_word_t refine_vectors [MAX_PASSES];
  logic [31:0]  count [3];
  string        folder;
  int           errors = 0;
  int           cycle = 0;

  // what the outputs must hold between results
  int           tracker_hold = 0;
  int           refine_hold = 0;
  peak_word_t   tracker_held;
  vector_word_t refine_held;
  peak_word_t   tracker_seen;
  vector_word_t refine_seen;

  always_comb begin
    tracker_seen.last = '0;
    tracker_seen.valid = peak_valid;
    for (int r = 0; r < 4; r++) begin
      tracker_seen.rank[r] = {peak_x[r], peak_y[r], peak_center[r], peak_left[r], peak_right[r],
                              peak_up[r], peak_down[r]};
    end
    refine_seen = {vector_valid, vector_x, vector_y};
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("peak_tb: cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic peaks_match(input peak_word_t want, input peak_word_t got);
    if (want.valid !== got.valid) begin
      return 1'b0;
    end
    for (int r = 0; r < 4; r++) begin
      if (want.valid[r] && want.rank[r] !== got.rank[r]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // check the held outputs, and the results when done pulses
  int tracker_passes = 0;
  int refine_passes = 0;
  int refine_due = -1;

  task automatic check_outputs();
    if (tracker_done) begin
      if (tracker_passes >= count[1]) begin
        fail("tracker done without a pass");
      end else begin
        if (cycle != int'(peak_expected[tracker_passes].last) + DONE_DELAY) begin
          fail($sformatf("tracker done at %0d, expected at %0d", cycle,
                         int'(peak_expected[tracker_passes].last) + DONE_DELAY));
        end
        if (!peaks_match(peak_expected[tracker_passes], tracker_seen)) begin
          fail($sformatf("pass %0d: peaks differ, expected %h, got %h", tracker_passes,
                         peak_expected[tracker_passes], tracker_seen));
        end
      end
      tracker_passes++;
      tracker_held = tracker_seen;
      tracker_hold = 2;
    end else if (tracker_hold == 2 && tracker_seen !== tracker_held) begin
      fail("tracker outputs changed between results");
    end else if (tracker_hold == 1 && peak_valid !== 4'b0) begin
      fail("peak_valid not clear after reset");
    end

    if (refine_done) begin
      if (cycle != refine_due) begin
        fail($sformatf("refine done at %0d, expected at %0d", cycle, refine_due));
      end
      refine_held = refine_seen;
      refine_hold = 2;
      refine_due = -1;
    end else if (refine_hold == 2 && refine_seen !== refine_held) begin
      fail("vectors changed before the next start");
    end else if (refine_hold == 1 && vector_valid !== 4'b0) begin
      fail("vector_valid not clear after reset");
    end
    if (tracker_done && !direct) begin
      refine_hold = 0;
      refine_due = cycle + REFINE_LATENCY;
    end
  endtask

  task automatic check_vectors(input vector_word_t want, input string what);
    if (refine_seen !== want) begin
      fail($sformatf("%s: vectors differ, expected %h, got %h", what, want, refine_seen));
    end
    refine_passes++;
  endtask

  initial begin
    logic [38:0] word;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/peaks/vectors";
    end
    $display("peak_tb: reading vectors from %s", folder);
    $readmemh({folder, "/peak_count.hex"}, count);
    $readmemh({folder, "/peak_stimulus.hex"}, stimulus, 0, count[0] - 1);
    $readmemh({folder, "/peak_expected.hex"}, peak_expected, 0, count[1] - 1);
    $readmemh({folder, "/peak_vectors.hex"}, peak_vectors, 0, count[1] - 1);
    $readmemh({folder, "/refine_direct.hex"}, refine_direct, 0, count[2] - 1);
    $readmemh({folder, "/refine_vectors.hex"}, refine_vectors, 0, count[2] - 1);
    $display("peak_tb: %0d cycles, %0d passes, %0d direct refinements", count[0], count[1], count[2]);

    // stream the surfaces, refining each result as it comes
    for (cycle = 0; cycle < count[0] + 40; cycle++) begin
      @(negedge clk);
      check_outputs();
      if (refine_done && tracker_passes > 0) begin
        check_vectors(peak_vectors[tracker_passes - 1], $sformatf("pass %0d", tracker_passes - 1));
      end
      word = (cycle < count[0]) ? stimulus[cycle] : {1'b0, 2'b00, peak_threshold, 24'd0};
      {rst, in_valid, in_first, peak_threshold, in_data} = word;
      if (rst) begin
        tracker_hold = 1;
        refine_hold = 1;
        refine_due = -1;
      end
      if (cycle % 5000 == 0) begin
        $display("peak_tb: cycle %0d, %0d passes, %0d errors", cycle, tracker_passes, errors);
      end
    end
    if (tracker_passes != count[1]) begin
      fail($sformatf("%0d tracker results, expected %0d", tracker_passes, count[1]));
    end
    $display("peak_tb: %0d passes compared, %0d refinements compared", tracker_passes, refine_passes);

    // refine arbitrary peak sets, the bound cases among them
    direct = 1'b1;
    for (int set = 0; set < count[2]; set++) begin
      int waited;
      direct_word = refine_direct[set];
      direct_start = 1'b1;
      refine_hold = 0;
      refine_due = cycle + REFINE_LATENCY;
      @(negedge clk);
      cycle++;
      check_outputs();
      direct_start = 1'b0;
      waited = 0;
      while (!refine_done && waited < 4 * REFINE_LATENCY) begin
        @(negedge clk);
        cycle++;
        check_outputs();
        waited++;
      end
      if (!refine_done) begin
        fail($sformatf("set %0d: refine done missing", set));
      end else begin
        check_vectors(refine_vectors[set], $sformatf("set %0d", set));
      end
      repeat (set % 3) begin
        @(negedge clk);
        cycle++;
        check_outputs();
      end
    end
    $display("peak_tb: %0d refinements compared in all, %0d errors", refine_passes, errors);

    if (errors == 0 && tracker_passes > 0) begin
      $display("peak_tb: PASS");
      $finish;
    end else begin
      $display("peak_tb: FAIL");
      $fatal(1, "peak_tb: mismatches against the reference");
    end
  end

endmodule
