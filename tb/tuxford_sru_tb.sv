// Tuxford-SRU top-level testbench
module tuxford_sru_tb;

  localparam int WORDS = 8192;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_WINDOWS = 1024;

  // Rate goal of the configuration in core cycles a window, given by the design file
`ifdef SRU_WINDOW_GOAL
  localparam int RATE_GOAL = `SRU_WINDOW_GOAL;
`else
  localparam int RATE_GOAL = 0;
  $error("SRU_WINDOW_GOAL is not defined: the bench needs the rate goal in core cycles a window");
`endif

  // Every window takes one or two transform passes of 2,112 cycles. Limits that rest on the window schedule are
  // written for one pass and scaled by the number of passes.
  localparam int PASS_CYCLES = 2112;
  localparam int WINDOW_PASSES = RATE_GOAL / PASS_CYCLES;

  // Core cycles from the end of a lone window's tile reads to its desc_done. The specification stores the peak set
  // 3,325 cycles after the window's start with one pass and 5,437 with two, the start follows the tile reads by
  // up to about 60 cycles, and the candidate test, fusion and writes take the rest.
  localparam int LONE_WINDOW_CYCLES = 4800 + (WINDOW_PASSES - 1) * PASS_CYCLES;

  // Core cycles from the end of a window's tile reads to the resets between its passes. With two pipelines they
  // fall while the current tile's pass is due, just after it begins, while the spectrum RAM holds the previous
  // tile's spectrum, and while that spectrum is read back. These are the stages 0 to 3 of the pass monitor, which
  // is bound in outside the sign-off runs (tb/window_monitor.sv).
  localparam int PASS_RESET_POINTS = 4;
  localparam int PASS_RESET_CYCLES [PASS_RESET_POINTS] = '{2090, 2150, 2700, 3300};
  localparam int PASS_RESET_STAGES [PASS_RESET_POINTS] = '{0, 1, 2, 3};
  localparam int HELD_STAGE = 2;

  localparam int FILL_WINDOWS = 4;
  localparam int SWEEP_OFFSETS = 6;
  localparam int READ_FIFO_WORDS = 64;
  localparam int FIFO_SWEEP_FIRST = 58;
  localparam int FIFO_SWEEP_LAST = 69;
  localparam int ERROR_TRIAL_PHASES = 5;
  localparam int RATE_BEATS = 64;
  localparam real SLOW_CORE_PERIOD_NS = 2.5;
  localparam logic [15:0] RESET_IN_PITCH = 16'd1920;
  localparam logic [15:0] RESET_OUT_PITCH = 16'd3840;
  localparam logic [63:0] CLEAR_PACKET = 64'h3000_0000_0000_0000;
  localparam logic [63:0] POISON = 64'hdead_beef_0bad_f00d;

  // Edges for a reset or an error to cross two synchronizer stages and a register
  localparam int GRACE = 4;
  localparam int ERROR_DELAY = 40;

  // Core edges from an error response until desc_error is seen, for three synchronizer stages, the flag
  // register and the sampling edge
  localparam int ERROR_EDGES = 5;

  // write channel states for stray and early responses
  localparam int NO_BURST_OPEN = 0;
  localparam int BEAT_HELD = 1;
  localparam int LAST_BEAT_HELD = 2;

  // clocks and resets
  real core_period_ns = 0.962;
  real fabric_period_ns = 1.25;
  logic core_clk = 0;
  logic fabric_clk = 0;
  logic core_rst_n = 1;
  logic fabric_rst_n = 1;
  logic test_mode = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0 * 1ns) core_clk = ~core_clk;
  end

  initial begin
    #(0.23ns);
    forever #(fabric_period_ns / 2.0 * 1ns) fabric_clk = ~fabric_clk;
  end

  // device under test
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic        desc_done;
  logic        desc_error;
  logic [15:0] scan_out;

  logic [31:0] axi_rd_araddr;
  logic [7:0]  axi_rd_arlen;
  logic [2:0]  axi_rd_arsize;
  logic [1:0]  axi_rd_arburst;
  logic        axi_rd_arvalid;
  logic        axi_rd_arready;
  logic [63:0] axi_rd_rdata;
  logic [1:0]  axi_rd_rresp;
  logic        axi_rd_rlast;
  logic        axi_rd_rvalid;
  logic        axi_rd_rready;

  logic [31:0] axi_wr_awaddr;
  logic [7:0]  axi_wr_awlen;
  logic [2:0]  axi_wr_awsize;
  logic [1:0]  axi_wr_awburst;
  logic        axi_wr_awvalid;
  logic        axi_wr_awready;
  logic [63:0] axi_wr_wdata;
  logic [7:0]  axi_wr_wstrb;
  logic        axi_wr_wlast;
  logic        axi_wr_wvalid;
  logic        axi_wr_wready;
  logic [1:0]  axi_wr_bresp;
  logic        axi_wr_bvalid;
  logic        axi_wr_bready;

  tuxford_sru dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .desc_done      (desc_done),
    .desc_error     (desc_error),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arsize  (axi_rd_arsize),
    .axi_rd_arburst (axi_rd_arburst),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awsize  (axi_wr_awsize),
    .axi_wr_awburst (axi_wr_awburst),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_bresp   (axi_wr_bresp),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready)
  );

  axi_memory memory (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .ar_addr  (axi_rd_araddr),
    .ar_len   (axi_rd_arlen),
    .ar_valid (axi_rd_arvalid),
    .ar_ready (axi_rd_arready),
    .r_data   (axi_rd_rdata),
    .r_resp   (axi_rd_rresp),
    .r_last   (axi_rd_rlast),
    .r_valid  (axi_rd_rvalid),
    .r_ready  (axi_rd_rready),
    .aw_addr  (axi_wr_awaddr),
    .aw_len   (axi_wr_awlen),
    .aw_valid (axi_wr_awvalid),
    .aw_ready (axi_wr_awready),
    .w_data   (axi_wr_wdata),
    .w_strb   (axi_wr_wstrb),
    .w_valid  (axi_wr_wvalid),
    .w_ready  (axi_wr_wready),
    .b_resp   (axi_wr_bresp),
    .b_valid  (axi_wr_bvalid),
    .b_ready  (axi_wr_bready)
  );

  descriptor_driver driver (
    .clk   (core_clk),
    .valid (desc_valid),
    .data  (desc_data),
    .ready (desc_ready)
  );

  axi_protocol_checks checks (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (fabric_rst_n),
    .test_mode    (test_mode),
    .desc_ready   (desc_ready),
    .ar_addr      (axi_rd_araddr),
    .ar_len       (axi_rd_arlen),
    .ar_size      (axi_rd_arsize),
    .ar_burst     (axi_rd_arburst),
    .ar_valid     (axi_rd_arvalid),
    .ar_ready     (axi_rd_arready),
    .r_resp       (axi_rd_rresp),
    .r_valid      (axi_rd_rvalid),
    .r_ready      (axi_rd_rready),
    .aw_addr      (axi_wr_awaddr),
    .aw_len       (axi_wr_awlen),
    .aw_size      (axi_wr_awsize),
    .aw_burst     (axi_wr_awburst),
    .aw_valid     (axi_wr_awvalid),
    .aw_ready     (axi_wr_awready),
    .w_data       (axi_wr_wdata),
    .w_strb       (axi_wr_wstrb),
    .w_last       (axi_wr_wlast),
    .w_valid      (axi_wr_wvalid),
    .w_ready      (axi_wr_wready),
    .b_valid      (axi_wr_bvalid),
    .b_ready      (axi_wr_bready)
  );

  // case data
  typedef struct packed {
    logic [31:0] prev_addr;
    logic [31:0] cur_addr;
    logic [31:0] out_addr;
    logic [15:0] in_pitch;
    logic [15:0] out_pitch;
    logic [31:0] serial;
    logic [31:0] epoch;
  } window_t;

  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
    logic [31:0] serial;
    logic [63:0] accepted;
  } burst_t;

  logic [63:0] expected [0:WORDS-1];
  logic [63:0] descriptors [0:MAX_BEATS-1];
  logic [63:0] info [0:3];
  int beat_count = 0;
  int window_count = 0;
  int coverage [WORDS];
  int window_first_beat [MAX_WINDOWS];
  int window_config_beat [MAX_WINDOWS];
  window_t case_window [MAX_WINDOWS];

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  bit finishing = 0;
  real watchdog_ns = 200000.0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  int r_handshakes = 0;
  int w_handshakes = 0;
  int done_count = 0;
  int case_start = 0;
  longint done_cycle [$];
  int done_epoch [$];

  // scoreboard state
  bit recovering = 1;
  bit fabric_hit = 0;
  int core_edges_since_reset = 0;
  int fabric_edges_since_reset = 0;
  longint release_cycle = 0;
  longint core_release_cycle = 0;
  longint fabric_release_cycle = 0;
  int windows_discarded = 0;
  bit powered_up = 0;
  int max_recovery_cycles = 0;

  window_t live [$];
  burst_t ar_expect [$];
  burst_t aw_expect [$];
  burst_t w_open [$];
  burst_t b_open [$];
  int bursts_of [int];
  int responses_of [int];
  int w_beat = 0;
  int serial_next = 0;
  int epoch = 0;

  logic [15:0] in_pitch = RESET_IN_PITCH;
  logic [15:0] out_pitch = RESET_OUT_PITCH;
  int packet_type = 0;
  int beats_left = 0;
  bit packet_discard = 0;
  logic [63:0] first_beat = '0;
  longint last_done_cycle = -100;

  // desc_error model: 0 expect clear, 1 expect set, 2 either until the next clear
  int error_state = 0;
  longint error_cause_cycle = 0;
  string error_cause = "";
  bit error_late_reported = 0;
  bit error_seen = 0;
  longint clear_cycle = -100;
  int clear_flag_checks = 0;

  // error events with exact desc_error timing, oldest first
  realtime timed_time [$];
  int timed_edges [$];
  string timed_cause [$];

  // reset release model
  int reset_count = 0;
  int core_resets = 0;
  int fabric_resets = 0;
  bit core_free_known = 0;
  bit fabric_free_known = 0;
  realtime core_free_time = 0;
  realtime fabric_free_time = 0;
  bit report_known = 0;
  realtime report_time = 0;
  realtime report_phase = 0;
  int report_edges = 0;
  bit idle_at_reset = 1;
  bit ready_late_reported = 0;
  int prompt_recoveries = 0;
  int first_cycle_beats = 0;
  longint longest_lone_window = 0;
  bit stray_wanted = 0;
  logic [1:0] stray_code = 2'b10;
  longint reset_cycle = 0;

  // resets between passes, named for the pass monitor
  int pass_resets = 0;
  int pass_reset_stage = -1;
  longint pass_reset_reads_end = 0;
  string pass_reset_what = "";

  // write responses against the write master's pointers, as seen at the ports
  int extra_asked = 0;
  int w_lasts_taken = 0;
  int b_counted = 0;
  int strays_flagged = 0;
  int strays_dropped = 0;
  bit write_error_pending = 0;
  bit write_error_quiet = 0;
  string held_cause = "";
  window_t compare_later [$];

  // read FIFO model
  bit fifo_model_on = 0;
  realtime core_edge_time [4] = '{default: 0};
  realtime fabric_edge_time [4] = '{default: 0};
  realtime fifo_write_time [$];
  realtime fifo_pop_time [$];
  int fifo_writes = 0;
  int fifo_writes_seen = 0;
  int fifo_pops = 0;
  int fifo_pops_seen = 0;
  int rready_low_cycles = 0;
  int fifo_full_cycles = 0;

  // read FIFO through a core reset alone and its drain
  bit drain_fifo_on = 0;
  int drain_fifo_words = 0;
  int drain_fabric_edges = 0;
  int drain_rready_checks = 0;
  int drain_beats = 0;
  int reads_open = 0;

  // W beat rate after a write stall
  int rate_beats_left = 0;
  bit rate_follow = 0;
  int rate_beats = 0;
  longint rate_first_cycle = 0;
  longint rate_last_cycle = 0;
  int rate_ready_cycles = 0;

  logic last_ar_valid = 0;
  logic last_ar_taken = 0;
  logic last_aw_valid = 0;
  logic last_aw_taken = 0;
  logic last_w_valid = 0;
  logic last_w_taken = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0.3f ns [%s]: %s", $realtime / 1ns, test_name, message);
    if (errors == 30) $display("further errors are counted but not shown");
  endfunction

  // Address arithmetic
  function automatic logic [31:0] row_address(logic [31:0] base, logic [15:0] pitch, int row);
    return {base[31:4], 4'h0} + 32'(row) * {16'h0, pitch[15:4], 4'h0};
  endfunction

  function automatic int word_of(logic [31:0] address);
    return int'(address[15:3]);
  endfunction

  function automatic int row_bursts(logic [31:0] address);
    return address[11:0] == 12'hff0 ? 2 : 1;
  endfunction

  function automatic int window_write_bursts(window_t window);
    int count = 0;
    for (int row = 0; row < 32; row++) count += row_bursts(row_address(window.out_addr, window.out_pitch, row));
    return count;
  endfunction

  task automatic add_tile_bursts(ref burst_t queue [$], input logic [31:0] base, input logic [15:0] pitch,
                                 input int serial);
    burst_t burst;
    logic [31:0] address;

    for (int row = 0; row < 32; row++) begin
      address = row_address(base, pitch, row);
      burst.serial = 32'(serial);
      if (row_bursts(address) == 2) begin
        burst.addr = address;
        burst.len = 8'd1;
        queue.push_back(burst);
        burst.addr = address + 32'd16;
        queue.push_back(burst);
      end else begin
        burst.addr = address;
        burst.len = 8'd3;
        queue.push_back(burst);
      end
    end
  endtask

  // Compare one output tile with the expected image
  function automatic int compare_tile(window_t window, bit report);
    int mismatches = 0;
    int index;
    logic [31:0] address;

    for (int row = 0; row < 32; row++) begin
      for (int beat = 0; beat < 4; beat++) begin
        address = row_address(window.out_addr, window.out_pitch, row) + 32'(8 * beat);
        index = word_of(address);
        if (memory.mem[index] !== expected[index]) begin
          mismatches++;
          if (report && mismatches <= 4)
            fail($sformatf("tile at %h row %0d beat %0d (word %0d): expected %h, seen %h",
                           window.out_addr, row, beat, index, expected[index], memory.mem[index]));
        end
      end
    end
    return mismatches;
  endfunction

  function automatic bit tile_is_unique(window_t window);
    for (int row = 0; row < 32; row++) begin
      for (int beat = 0; beat < 4; beat++) begin
        if (coverage[word_of(row_address(window.out_addr, window.out_pitch, row) + 32'(8 * beat))] != 1) return 0;
      end
    end
    return 1;
  endfunction

  // desc_error events
  function automatic void error_event(string cause);
    if (error_state == 0) begin
      error_state = 1;
      error_cause_cycle = core_cycle;
      error_cause = cause;
      error_late_reported = 0;
      error_seen = 0;
    end
  endfunction

  // An error response sets desc_error unless a reset drains it. Into a clear flag its timing is exact, and
  // the write master's toggles, which the bench follows, are timed even when the flag is already set.
  function automatic void response_error(string cause, bit toggle = 0);
    bit reported;

    reported = recovering && idle_at_reset && report_known && $realtime > report_time;
    if (recovering && !reported) begin
      error_state = 2;
      return;
    end
    if (toggle ? error_state != 2 : error_state == 0 && timed_time.size() == 0) begin
      timed_time.push_back($realtime);
      timed_edges.push_back(0);
      timed_cause.push_back(cause);
    end else begin
      error_event(cause);
    end
  endfunction

  // The write master drains until its ready report, whose earliest time the bench knows
  function automatic bit write_draining();
    return recovering && (!report_known || $realtime <= report_time);
  endfunction

  function automatic string response_name(logic [1:0] code);
    case (code)
      2'b00: return "OKAY";
      2'b01: return "EXOKAY";
      2'b10: return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  // A stray response is dropped in the drain and flagged from the cycle after the ready report
  function automatic bit stray_response(logic [1:0] code);
    if (extra_asked == 0) fail("B response with no write burst awaiting it");
    else extra_asked--;
    if (write_draining()) begin
      strays_dropped++;
      $display("%0.3f ns: stray %s response dropped in the drain", $realtime / 1ns, response_name(code));
      return 0;
    end
    strays_flagged++;
    $display("%0.3f ns: stray %s response taken", $realtime / 1ns, response_name(code));
    return 1;
  endfunction

  // Ask the memory for a B response that answers no burst. It goes out at the next fabric edge, after any
  // asked for before.
  function automatic void send_stray(logic [1:0] code);
    memory.send_extra_response(code);
    extra_asked++;
  endfunction

  function automatic bit window_writing(int serial);
    foreach (w_open[i]) if (int'(w_open[i].serial) == serial) return 1;
    return 0;
  endfunction

  // Reset bookkeeping
  function automatic void start_recovery(bit core, bit fabric);
    recovering = 1;
    core_edges_since_reset = 0;
    fabric_edges_since_reset = 0;
    if (fabric) fabric_hit = 1;
    if (core) begin
      beats_left = 0;
      packet_type = 0;
      packet_discard = 0;
      in_pitch = RESET_IN_PITCH;
      out_pitch = RESET_OUT_PITCH;
    end
  endfunction

  always @(negedge core_rst_n) begin
    // An error response on its way may still reach the flag before the reset clears it
    if (timed_time.size() > 0 && error_state == 0) error_state = 2;
    drain_fifo_words = fifo_model_on ? fifo_writes - fifo_pops_seen : 0;
    drain_fifo_on = fabric_rst_n && !fabric_hit;
    drain_fabric_edges = 0;
    reset_asserted(1);
    start_recovery(1, 0);
    if (!fabric_rst_n) error_state = 2;
  end

  always @(negedge fabric_rst_n) begin
    drain_fifo_on = 0;
    reads_open = 0;
    reset_asserted(0);
    start_recovery(0, 1);
    w_open.delete();
    b_open.delete();
    w_beat = 0;
    w_lasts_taken = 0;
    b_counted = 0;
    write_error_pending = 0;
    write_error_quiet = 0;
    compare_later.delete();
    if (!core_rst_n) error_state = 2;
    else if (core_cycle - core_release_cycle > GRACE) error_event("fabric reset");
    else error_state = 2;
  end

  always @(posedge core_rst_n) begin
    core_release_cycle = core_cycle;
    if (fabric_rst_n && core_cycle - fabric_release_cycle >= 8) begin
      error_state = 0;
      clear_cycle = core_cycle;
    end else begin
      error_state = 2;
    end
  end

  always @(posedge fabric_rst_n) begin
    fabric_release_cycle = core_cycle;
  end

  // Check that nothing is in flight on either side, so that a reset has nothing to drain
  function automatic bit block_idle();
    return live.size() == 0 && memory.reads_in_flight() == 0 && memory.writes_in_flight() == 0
           && w_open.size() == 0 && b_open.size() == 0 && !axi_rd_arvalid && !axi_wr_awvalid && !axi_wr_wvalid;
  endfunction

  // Start the release model afresh at every reset
  function automatic void reset_asserted(bit core);
    idle_at_reset = recovering ? idle_at_reset && block_idle() : block_idle();
    reset_count++;
    if (core) begin
      core_resets++;
      core_free_known = 0;
    end else begin
      fabric_resets++;
      fabric_free_known = 0;
    end
    report_known = 0;
    report_edges = 0;
    ready_late_reported = 0;
    timed_time.delete();
    timed_edges.delete();
    timed_cause.delete();
    fifo_model_on = 0;
    rate_beats_left = 0;
    rate_follow = 0;
  endfunction

  // Each reset synchronizer releases its domain two edges after its input rises, or at once in test mode
  always @(posedge core_rst_n) begin
    int count;

    count = core_resets;
    if (!test_mode) repeat (2) @(posedge core_clk);
    if (count == core_resets) begin
      core_free_time = $realtime;
      core_free_known = 1;
    end
  end

  always @(posedge fabric_rst_n) begin
    int count;

    count = fabric_resets;
    if (!test_mode) repeat (2) @(posedge fabric_clk);
    if (count == fabric_resets) begin
      fabric_free_time = $realtime;
      fabric_free_known = 1;
    end
  end

  // The fabric side sees the core released after two stages and reports ready at the next edge. The
  // report is the earliest one, and exact when the reset found nothing to drain.
  task automatic follow_release();
    int count;
    int edges;
    realtime start;

    count = reset_count;
    start = core_free_time > fabric_free_time ? core_free_time : fabric_free_time;
    edges = 0;
    while (edges < 3) begin
      @(posedge fabric_clk);
      if (count != reset_count) return;
      if ($realtime > start) edges++;
      // ask the memory for a stray response in the first cycle after the report
      if (edges == 2 && stray_wanted) begin
        #(0.1ns);
        if (count != reset_count) return;
        send_stray(stray_code);
        stray_wanted = 0;
      end
    end
    report_time = $realtime;
    report_known = 1;
    do @(posedge core_clk); while ($realtime <= report_time);
    report_phase = $realtime - report_time;
  endtask

  initial begin
    forever begin
      wait (core_free_known && fabric_free_known && !report_known);
      follow_release();
      if (!report_known) @(posedge core_clk);
    end
  end

  // End the recovery at the first cycle in which desc_ready is 1 again
  function automatic void end_recovery();
    int reads;
    int writes;

    recovering = 0;
    if (core_cycle - release_cycle > max_recovery_cycles) max_recovery_cycles = int'(core_cycle - release_cycle);
    windows_discarded += live.size();
    live.delete();
    ar_expect.delete();
    aw_expect.delete();
    if (beats_left > 0 && packet_type == 1) packet_discard = 1;
    reads = memory.reads_in_flight();
    writes = memory.writes_in_flight();
    if (reads != 0 || writes != 0 || w_open.size() != 0 || b_open.size() != 0 || axi_rd_arvalid || axi_wr_awvalid
        || axi_wr_wvalid)
      fail($sformatf("desc_ready rose before the drain ended (%0d read and %0d write bursts in flight, %0d W bursts open)",
                     reads, writes, w_open.size()));
    fabric_hit = 0;
    drain_fifo_on = 0;
  endfunction

  // Core clock scoreboard
  int first_wait = 0;
  bit held_first;

  always @(posedge core_clk) begin
    window_t window;
    int expected_responses;
    int kind;

    core_cycle++;
    if (recovering) core_edges_since_reset++;
    if (!core_rst_n || !fabric_rst_n) release_cycle = core_cycle;

    // desc_ready only after the ready report has crossed its two stages, and at once when nothing drained
    if (recovering && core_rst_n && fabric_rst_n) begin
      if (report_known && $realtime > report_time) report_edges++;
      if (desc_ready && report_edges < 3)
        fail($sformatf("desc_ready rose %0d core edges after the earliest ready report (%s), before the reset synchronizers and the report crossing allow it",
                       report_edges, report_known ? $sformatf("at %0.3f ns", report_time / 1ns) : "not yet due"));
      if (!desc_ready && report_edges >= 3 && idle_at_reset && !ready_late_reported) begin
        fail($sformatf("desc_ready still 0 %0d core edges after the ready report of an idle reset", report_edges));
        ready_late_reported = 1;
      end
    end

    if (recovering && core_rst_n && fabric_rst_n && desc_ready) begin
      if (idle_at_reset && report_edges == 3) prompt_recoveries++;
      if (desc_valid) first_cycle_beats++;
      end_recovery();
      fifo_model_on = 1;
      fifo_write_time.delete();
      fifo_pop_time.delete();
      fifo_writes = 0;
      fifo_writes_seen = 0;
      fifo_pops = 0;
      fifo_pops_seen = 0;
    end

    // The core side takes a read beat in each cycle in which its third pointer stage shows one
    while (fifo_write_time.size() > 0 && fifo_write_time[0] < core_edge_time[2]) begin
      void'(fifo_write_time.pop_front());
      fifo_writes_seen++;
    end
    if (fifo_model_on && fifo_writes_seen > fifo_pops) begin
      fifo_pops++;
      fifo_pop_time.push_back($realtime);
    end
    for (int i = 3; i > 0; i--) core_edge_time[i] = core_edge_time[i - 1];
    core_edge_time[0] = $realtime;

    // desc_error exactly ERROR_EDGES core edges after the response, counted from the recovery if that ends later.
    // The event counts only from then, so a flag that rises earlier from a clear state has no cause.
    foreach (timed_time[i]) if (!recovering && $realtime > timed_time[i]) timed_edges[i]++;
    while (timed_time.size() > 0 && timed_edges[0] >= ERROR_EDGES) begin
      if (!desc_error)
        fail($sformatf("desc_error still 0 %0d core edges after the %s at %0.3f ns", ERROR_EDGES, timed_cause[0],
                       timed_time[0] / 1ns));
      else
        $display("%0.3f ns: desc_error 1 at core edge %0d after the %s at %0.3f ns", $realtime / 1ns, ERROR_EDGES,
                 timed_cause[0], timed_time[0] / 1ns);
      error_event(timed_cause[0]);
      void'(timed_time.pop_front());
      void'(timed_edges.pop_front());
      void'(timed_cause.pop_front());
    end

    // outputs known out of reset
    if (!recovering && $isunknown({desc_ready, desc_done, desc_error}))
      fail($sformatf("unknown value on desc_ready %b, desc_done %b or desc_error %b", desc_ready, desc_done, desc_error));

    // desc_done
    if (desc_done) begin
      if (recovering && core_edges_since_reset > GRACE) begin
        fail("desc_done during a reset, for a window that the reset discards");
      end else if (live.size() == 0 && !powered_up) begin
        // the register still holds its start value before the power-up reset has acted
      end else if (live.size() == 0) begin
        fail("desc_done with no window in flight");
      end else begin
        window = live.pop_front();
        expected_responses = bursts_of.exists(int'(window.serial)) ? bursts_of[int'(window.serial)] : 0;
        if (!responses_of.exists(int'(window.serial)) || responses_of[int'(window.serial)] != expected_responses)
          fail($sformatf("desc_done for window %0d (tile %h) after %0d of its %0d write responses",
                         window.serial, window.out_addr,
                         responses_of.exists(int'(window.serial)) ? responses_of[int'(window.serial)] : 0,
                         expected_responses));
        $display("%0.3f ns: window %0d done, tile %h, core cycle %0d", $realtime / 1ns, window.serial, window.out_addr,
                 core_cycle);
        if (tile_is_unique(window) && window_writing(int'(window.serial))) begin
          $display("%0.3f ns: window %0d done before its last W beat was taken, tile compared later", $realtime / 1ns,
                   window.serial);
          compare_later.push_back(window);
        end else if (tile_is_unique(window)) begin
          void'(compare_tile(window, 1));
        end
        done_count++;
        done_cycle.push_back(core_cycle);
        done_epoch.push_back(int'(window.epoch));
        last_done_cycle = core_cycle;
      end
    end

    // desc_error. A core reset clears the flag and is no error event, so a flag that is clear stays clear at
    // every edge of the reset.
    if (!core_rst_n) begin
      if (error_state == 0) clear_flag_checks++;
      if (core_edges_since_reset > GRACE && desc_error)
        fail("desc_error is 1 during a core reset");
      else if (error_state == 0 && desc_error)
        fail($sformatf("desc_error is 1 at core edge %0d of a core reset, with the flag clear and no error event due",
                       core_edges_since_reset));
    end else if (core_cycle > clear_cycle + 1) begin
      if (error_state == 1 && desc_error) error_seen = 1;
      if (error_state == 0) clear_flag_checks++;
      if (error_state == 0 && desc_error) fail("desc_error is 1 with no cause");
      if (error_state == 1 && !desc_error && core_cycle - error_cause_cycle > ERROR_DELAY && !error_late_reported) begin
        fail($sformatf("desc_error still 0 %0d cycles after a %s", ERROR_DELAY, error_cause));
        error_late_reported = 1;
      end
    end else if (core_cycle == clear_cycle + 1 && error_state == 0) begin
      clear_flag_checks++;
      if (desc_error) fail("desc_error still 1 in the cycle after a clear-error packet or core reset");
    end

    // desc_ready is 0 only for the slot and configuration rules, and for one decision cycle on a first beat
    // while windows are in flight
    held_first = desc_valid && !desc_ready && beats_left == 0;
    if (!recovering && core_rst_n && fabric_rst_n && desc_valid && !desc_ready && core_cycle > last_done_cycle + 2
        && !(held_first && first_wait == 0 && live.size() > 0)) begin
      kind = beats_left > 0 ? -1 : int'(desc_data[63:60]);
      if (kind == -1) fail($sformatf("beat of a type %0d packet refused", packet_type));
      else if (kind == 1 && live.size() < 4) fail($sformatf("window descriptor refused with %0d windows in flight", live.size()));
      else if (kind == 2 && live.size() == 0) fail("configuration packet refused with no window in flight");
      else if (kind != 1 && kind != 2) fail($sformatf("type %0d packet refused", kind));
    end

    // count the cycles that a first beat has waited
    if (held_first) first_wait++;
    else first_wait = 0;

    // accepted beats
    if (desc_valid && desc_ready) begin
      if (beats_left == 0) begin
        packet_type = int'(desc_data[63:60]);
        packet_discard = 0;
        first_beat = desc_data;
        case (packet_type)
          1: beats_left = 1;
          2: begin
            beats_left = 5;
            if (live.size() > 0) fail($sformatf("configuration accepted with %0d windows in flight", live.size()));
          end
          3: begin
            clear_cycle = core_cycle;
            // A cause that has not reached desc_error yet may still set it after the clear
            if (error_state != 1 || error_seen || core_cycle - error_cause_cycle > ERROR_DELAY) error_state = 0;
          end
          default: error_event($sformatf("type %0d packet", packet_type));
        endcase
      end else begin
        beats_left--;
        if (packet_type == 2 && beats_left == 4) begin
          in_pitch = first_beat[15:0];
          out_pitch = first_beat[31:16];
        end
        if (packet_type == 2 && beats_left == 0) epoch++;
        if (packet_type == 1 && packet_discard) begin
          windows_discarded++;
        end else if (packet_type == 1) begin
          window.prev_addr = first_beat[31:0];
          window.cur_addr = desc_data[31:0];
          window.out_addr = desc_data[63:32];
          window.in_pitch = in_pitch;
          window.out_pitch = out_pitch;
          window.serial = 32'(serial_next);
          window.epoch = 32'(epoch);
          serial_next++;
          live.push_back(window);
          add_tile_bursts(ar_expect, window.prev_addr, window.in_pitch, int'(window.serial));
          add_tile_bursts(ar_expect, window.cur_addr, window.in_pitch, int'(window.serial));
          add_tile_bursts(aw_expect, window.out_addr, window.out_pitch, int'(window.serial));
          bursts_of[int'(window.serial)] = window_write_bursts(window);
          responses_of[int'(window.serial)] = 0;
        end
      end
    end
  end

  // Fabric clock scoreboard
  always @(posedge fabric_clk) begin
    burst_t burst;
    int index;
    bit draining;
    bit ar_new;
    bit aw_new;
    bit w_new;
    bit full;
    int lasts_presented;
    bit write_error;
    string write_cause;

    fabric_cycle++;
    if (recovering) fabric_edges_since_reset++;
    draining = recovering && fabric_edges_since_reset > GRACE;
    ar_new = axi_rd_arvalid && (!last_ar_valid || last_ar_taken);
    aw_new = axi_wr_awvalid && (!last_aw_valid || last_aw_taken);
    w_new = axi_wr_wvalid && (!last_w_valid || last_w_taken);

    // The fabric side sees a taken read beat after three pointer stages, and rready is low only while full
    while (fifo_pop_time.size() > 0 && fifo_pop_time[0] < fabric_edge_time[2]) begin
      void'(fifo_pop_time.pop_front());
      fifo_pops_seen++;
    end
    for (int i = 3; i > 0; i--) fabric_edge_time[i] = fabric_edge_time[i - 1];
    fabric_edge_time[0] = $realtime;
    if (fifo_model_on && core_rst_n && fabric_rst_n) begin
      full = fifo_writes - fifo_pops_seen >= READ_FIFO_WORDS;
      if (full) fifo_full_cycles++;
      if (!axi_rd_rready) rready_low_cycles++;
      if (axi_rd_rready !== !full)
        fail($sformatf("axi_rd_rready %b with %0d read beats in the FIFO as the fabric side sees it (%0d words)",
                       axi_rd_rready, fifo_writes - fifo_pops_seen, READ_FIFO_WORDS));
      if (axi_rd_rvalid && axi_rd_rready) begin
        fifo_writes++;
        fifo_write_time.push_back($realtime);
      end
    end

    // Through a core reset alone and its drain the fabric side takes read beats and drops them, so rready is 1
    // while bursts are outstanding. Until the fabric side sees the reset, the beats still enter the FIFO.
    if (drain_fifo_on && fabric_rst_n) begin
      drain_fabric_edges++;
      full = drain_fabric_edges <= GRACE && drain_fifo_words >= READ_FIFO_WORDS;
      if (reads_open > 0 && !full) begin
        drain_rready_checks++;
        if (!axi_rd_rready)
          fail($sformatf("axi_rd_rready 0 at fabric edge %0d after core_rst_n fell, with %0d read bursts outstanding and at most %0d words in the read FIFO",
                         drain_fabric_edges, reads_open, drain_fifo_words));
      end
      if (axi_rd_rvalid && axi_rd_rready) begin
        drain_beats++;
        if (drain_fabric_edges <= GRACE) drain_fifo_words++;
      end
    end

    // count the read bursts outstanding before this edge
    if (!fabric_rst_n) begin
      reads_open = 0;
    end else begin
      if (axi_rd_arvalid && axi_rd_arready) reads_open++;
      if (axi_rd_rvalid && axi_rd_rready && axi_rd_rlast) reads_open--;
    end

    // After a write stall with the write FIFO full, a W beat follows every handshake whose next burst is open
    if (rate_follow && !axi_wr_wvalid)
      fail("no W beat in the cycle after a handshake, with the write FIFO full and the next burst's AW accepted");
    rate_follow = 0;
    last_ar_valid = axi_rd_arvalid;
    last_ar_taken = axi_rd_arvalid && axi_rd_arready;
    last_aw_valid = axi_wr_awvalid;
    last_aw_taken = axi_wr_awvalid && axi_wr_awready;
    last_w_valid = axi_wr_wvalid;
    last_w_taken = axi_wr_wvalid && axi_wr_wready;

    if (fabric_rst_n) begin
      // nothing new while a reset drains
      if (draining && ar_new) fail($sformatf("new AR at %h during a reset", axi_rd_araddr));
      if (draining && aw_new) fail($sformatf("new AW at %h during a reset", axi_wr_awaddr));
      if (draining && w_new && fabric_hit) fail("W beat after a fabric reset, whose bursts are abandoned");
      else if (draining && w_new && axi_wr_wstrb != 8'h00)
        fail($sformatf("W beat with wstrb %h in the drain after a core reset", axi_wr_wstrb));
      if (!recovering && axi_wr_wvalid && axi_wr_wstrb != 8'hff)
        fail($sformatf("wstrb %h outside a reset drain", axi_wr_wstrb));

      // read addresses in window order
      if (axi_rd_arvalid && axi_rd_arready && !draining) begin
        if (ar_expect.size() == 0) begin
          fail($sformatf("AR at %h with no window waiting for it", axi_rd_araddr));
        end else begin
          burst = ar_expect.pop_front();
          if (burst.addr != axi_rd_araddr || burst.len != axi_rd_arlen)
            fail($sformatf("AR at %h length %0d, expected %h length %0d for window %0d",
                           axi_rd_araddr, axi_rd_arlen, burst.addr, burst.len, burst.serial));
        end
      end
      if (axi_rd_rvalid && axi_rd_rready) begin
        r_handshakes++;
        if (axi_rd_rresp != 2'b00) response_error("read error response");
      end

      // write addresses in window order
      if (axi_wr_awvalid && axi_wr_awready) begin
        burst.addr = axi_wr_awaddr;
        burst.len = axi_wr_awlen;
        burst.serial = 32'hffff_ffff;
        burst.accepted = 64'(fabric_cycle);
        if (!draining) begin
          if (aw_expect.size() == 0) begin
            fail($sformatf("AW at %h with no window waiting for it", axi_wr_awaddr));
          end else begin
            burst = aw_expect.pop_front();
            if (burst.addr != axi_wr_awaddr || burst.len != axi_wr_awlen)
              fail($sformatf("AW at %h length %0d, expected %h length %0d for window %0d",
                             axi_wr_awaddr, axi_wr_awlen, burst.addr, burst.len, burst.serial));
            burst.addr = axi_wr_awaddr;
            burst.len = axi_wr_awlen;
            burst.accepted = 64'(fabric_cycle);
          end
        end
        w_open.push_back(burst);
        b_open.push_back(burst);
      end

      if (rate_beats_left > 0 && (rate_beats > 0 || axi_wr_wvalid) && axi_wr_wready) rate_ready_cycles++;

      // compare tiles whose window was done before its last W beat was taken
      for (int i = compare_later.size() - 1; i >= 0; i--) begin
        if (!window_writing(int'(compare_later[i].serial))) begin
          if (compare_tile(compare_later[i], 1) == 0)
            $display("%0.3f ns: window %0d tile equal to expected.hex after its last W beat", $realtime / 1ns,
                     compare_later[i].serial);
          compare_later.delete(i);
        end
      end

      // the write master's data pointer counts the bursts whose last beat is presented, taken or not
      lasts_presented = w_lasts_taken + int'(axi_wr_wvalid && axi_wr_wlast);

      // write data against the expected image
      if (axi_wr_wvalid && axi_wr_wready) begin
        w_handshakes++;
        if (axi_wr_wlast) w_lasts_taken++;
        if (w_open.size() > 0) begin
          index = word_of(w_open[0].addr + 32'(8 * w_beat));
          if (axi_wr_wstrb != 8'h00) begin
            if (coverage[index] == 0)
              fail($sformatf("write to %h, outside every output tile", w_open[0].addr + 32'(8 * w_beat)));
            else if (coverage[index] == 1 && axi_wr_wdata !== expected[index])
              fail($sformatf("write to %h (window %0d): %h, expected %h", w_open[0].addr + 32'(8 * w_beat),
                             w_open[0].serial, axi_wr_wdata, expected[index]));
          end
          if (w_beat == int'(w_open[0].len)) begin
            void'(w_open.pop_front());
            w_beat = 0;
          end else begin
            w_beat++;
          end
        end
        if (rate_beats_left > 0) begin
          if (rate_beats == 0) rate_first_cycle = fabric_cycle;
          rate_beats++;
          rate_last_cycle = fabric_cycle;
          rate_beats_left--;
          rate_follow = rate_beats_left > 0 && w_open.size() > 0 && w_open[0].accepted < 64'(fabric_cycle);
          if (rate_beats_left == 0)
            $display("%0.3f ns: %0d W beats in %0d fabric cycles after the stall, wready high in %0d of them",
                     $realtime / 1ns, rate_beats, rate_last_cycle - rate_first_cycle + 1, rate_ready_cycles);
        end
      end

      // Write responses in order. One that comes while no burst with its last beat presented awaits one is stray.
      write_error = 0;
      if (axi_wr_bvalid && axi_wr_bready) begin
        if (b_counted == lasts_presented) begin
          write_error = stray_response(axi_wr_bresp);
          write_cause = "stray write response";
        end else if (b_open.size() == 0) begin
          fail("B response with no write burst open");
        end else begin
          b_counted++;
          burst = b_open.pop_front();
          if (responses_of.exists(int'(burst.serial))) responses_of[int'(burst.serial)]++;
          write_error = axi_wr_bresp != 2'b00;
          write_cause = "write error response";
        end
      end

      // The write master toggles its error flag at most every other cycle, and a second event waits
      if (write_draining()) begin
        write_error_pending = 0;
        write_error_quiet = 0;
      end else if ((write_error || write_error_pending) && !write_error_quiet) begin
        response_error(write_error ? write_cause : {"held ", held_cause}, 1);
        write_error_pending = 0;
        write_error_quiet = 1;
      end else begin
        if (write_error && !write_error_pending) held_cause = write_cause;
        write_error_pending = write_error_pending || write_error;
        write_error_quiet = 0;
      end
    end
  end

  // Case files
  function automatic string case_path(string name, string file);
    return {"tests/cases/", name, "/", file};
  endfunction

  function automatic bit case_exists(string name);
    logic [63:0] probe [0:3];

    probe[0] = '0;
    $readmemh(case_path(name, "info.hex"), probe);
    return probe[0] != 0;
  endfunction

  task automatic load_case(string name);
    int position;
    int type_code;
    int length;
    int config_beat;
    int windows;
    logic [15:0] pitch_in;
    logic [15:0] pitch_out;
    logic [31:0] address;

    if (!case_exists(name)) begin
      fail($sformatf("case %s is missing (%s)", name, case_path(name, "info.hex")));
      finish_run();
    end
    for (int i = 0; i < 4; i++) info[i] = '0;
    for (int i = 0; i < MAX_BEATS; i++) descriptors[i] = '0;
    for (int i = 0; i < WORDS; i++) begin
      expected[i] = '0;
      coverage[i] = 0;
    end
    $readmemh(case_path(name, "info.hex"), info);
    $readmemh(case_path(name, "descriptors.hex"), descriptors);
    $readmemh(case_path(name, "expected.hex"), expected);
    memory.load(case_path(name, "memory.hex"));
    beat_count = int'(info[0]);
    window_count = int'(info[1]);
    if (beat_count <= 0 || beat_count > MAX_BEATS || window_count <= 0 || window_count > MAX_WINDOWS) begin
      fail($sformatf("case %s: info.hex gives %0d beats and %0d windows", name, beat_count, window_count));
      finish_run();
    end

    // Split the beats into packets and find each window's tile
    position = 0;
    windows = 0;
    config_beat = -1;
    pitch_in = RESET_IN_PITCH;
    pitch_out = RESET_OUT_PITCH;
    while (position < beat_count) begin
      type_code = int'(descriptors[position][63:60]);
      length = type_code == 1 ? 2 : type_code == 2 ? 6 : 1;
      if (type_code == 2) begin
        config_beat = position;
        pitch_in = descriptors[position][15:0];
        pitch_out = descriptors[position][31:16];
      end
      if (type_code == 1 && windows < MAX_WINDOWS) begin
        window_first_beat[windows] = position;
        window_config_beat[windows] = config_beat;
        case_window[windows].prev_addr = descriptors[position][31:0];
        case_window[windows].cur_addr = descriptors[position + 1][31:0];
        case_window[windows].out_addr = descriptors[position + 1][63:32];
        case_window[windows].in_pitch = pitch_in;
        case_window[windows].out_pitch = pitch_out;
        case_window[windows].serial = 32'(windows);
        case_window[windows].epoch = '0;
        for (int row = 0; row < 32; row++) begin
          for (int beat = 0; beat < 4; beat++) begin
            address = row_address(case_window[windows].out_addr, pitch_out, row) + 32'(8 * beat);
            coverage[word_of(address)]++;
          end
        end
        windows++;
      end
      position += length;
    end
    if (position != beat_count || windows != window_count)
      fail($sformatf("case %s: descriptors.hex holds %0d beats in packets and %0d windows, info.hex says %0d and %0d",
                     name, position, windows, beat_count, window_count));
    if (info[2][15:0] != pitch_in || info[3][15:0] != pitch_out)
      $display("note: case %s info.hex gives pitches %0d and %0d, the last configuration %0d and %0d",
               name, info[2], info[3], pitch_in, pitch_out);
    $display("case %s: %0d beats, %0d windows, pitches %0d and %0d", name, beat_count, window_count,
             pitch_in, pitch_out);
  endtask

  // Waiting with limits
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic wait_done(int target, int limit, string what);
    int waited = 0;

    while (done_count < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout after %0d cycles waiting for %s: %0d of %0d windows done, %0d in flight",
                       limit, what, done_count, target, live.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_reads(int target, int limit, string what);
    int waited = 0;

    while (r_handshakes < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout waiting for %s: %0d read beats of %0d", what, r_handshakes, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_writes(int target, int limit, string what);
    int waited = 0;

    while (w_handshakes < target) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout waiting for %s: %0d write beats of %0d", what, w_handshakes, target));
        finish_run();
      end
    end
  endtask

  task automatic wait_ready_after_reset(int limit);
    int waited = 0;

    while (recovering) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("desc_ready still 0 %0d cycles after the reset ended", limit));
        finish_run();
      end
    end
  endtask

  // Descriptor traffic
  task automatic push_case();
    for (int i = 0; i < beat_count; i++) driver.push(descriptors[i]);
  endtask

  task automatic push_window(int window);
    int config_beat;

    config_beat = window_config_beat[window];
    if (config_beat >= 0) for (int i = 0; i < 6; i++) driver.push(descriptors[config_beat + i]);
    driver.push(descriptors[window_first_beat[window]]);
    driver.push(descriptors[window_first_beat[window] + 1]);
  endtask

  function automatic int window_latency_limit();
    return 40000 * WINDOW_PASSES + 4 * memory.read_latency;
  endfunction

  task automatic run_case_once(string what);
    int start;

    start = done_count;
    push_case();
    wait_done(start + window_count, window_count * 6000 * WINDOW_PASSES + window_latency_limit(), what);
  endtask

  // Run one window of the case alone and compare its tile
  task automatic poison_tile(int window);
    logic [31:0] address;

    for (int row = 0; row < 32; row++) begin
      for (int beat = 0; beat < 4; beat++) begin
        address = row_address(case_window[window].out_addr, case_window[window].out_pitch, row) + 32'(8 * beat);
        memory.mem[word_of(address)] = POISON;
      end
    end
  endtask

  // Present a window while the block recovers from a reset, so that its first beat is taken in the first ready
  // cycle, and check its tile
  task automatic check_first_access(int window, string what);
    int start;
    int taken;

    poison_tile(window);
    start = done_count;
    taken = first_cycle_beats;
    push_window(window);
    driver.push(CLEAR_PACKET);
    wait_ready_after_reset(2000);
    if (first_cycle_beats != taken + 1) fail($sformatf("%s: no beat was taken in the first ready cycle", what));
    wait_lone_window(start, r_handshakes, what);
    if (compare_tile(case_window[window], 1) > 0) fail($sformatf("%s: the tile differs", what));
  endtask

  // Time a window alone in the block from the last beat of its tile reads to its desc_done
  task automatic wait_lone_window(int start, int reads, string what);
    longint reads_end;
    longint latency;

    wait_reads(reads + 256, window_latency_limit(), {"the tile reads of ", what});
    reads_end = core_cycle;
    wait_done(start + 1, window_latency_limit(), what);
    latency = core_cycle - reads_end;
    if (latency > longest_lone_window) longest_lone_window = latency;
    if (latency > LONE_WINDOW_CYCLES)
      fail($sformatf("%s: desc_done %0d core cycles after the tile reads, limit %0d", what, latency, LONE_WINDOW_CYCLES));
  endtask

  task automatic check_one_window(int window, string what);
    int start;
    int mismatches;

    poison_tile(window);
    start = done_count;
    driver.push(CLEAR_PACKET);
    push_window(window);
    if (live.size() == 0 && block_idle()) wait_lone_window(start, r_handshakes, what);
    wait_done(start + 1, window_latency_limit(), what);
    mismatches = compare_tile(case_window[window], 1);
    if (mismatches > 0) fail($sformatf("%s: %0d words of the tile differ", what, mismatches));
  endtask

  function automatic int compare_memory(bit tiles_too);
    int mismatches = 0;

    for (int i = 0; i < WORDS; i++) begin
      if (!tiles_too && coverage[i] != 0) continue;
      if (memory.mem[i] !== expected[i]) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("memory word %0d (address %h): expected %h, seen %h", i, i * 8, expected[i], memory.mem[i]));
      end
    end
    return mismatches;
  endfunction

  task automatic check_memory(string what);
    int mismatches;

    mismatches = compare_memory(1);
    if (mismatches > 0) fail($sformatf("%s: %0d of %0d words differ from expected.hex", what, mismatches, WORDS));
    else $display("%s: all %0d words equal expected.hex", what, WORDS);
  endtask

  // Name the stage of the window in which the next reset must reach the window logic
  function automatic void pass_reset_ahead(int stage, longint reads_end, string what);
    pass_resets++;
    pass_reset_stage = stage;
    pass_reset_reads_end = reads_end;
    pass_reset_what = what;
  endfunction

  // Resets held for 16 edges of each clock, released together
  task automatic apply_reset(bit core, bit fabric, real offset_ns, string what, int mode = -1);
    longint core_start;
    longint fabric_start;
    string which;

    // Keep reset changes off the clock edges so that every check samples settled values
    #((0.05 + offset_ns) * 1ns);
    driver.flush();
    which = "fabric";
    if (core && fabric) which = "core and fabric";
    else if (core) which = "core";
    $display("%0.3f ns: %s reset (%s)", $realtime / 1ns, which, what);
    if (core) core_rst_n = 0;
    if (fabric) fabric_rst_n = 0;
    core_start = core_cycle;
    fabric_start = fabric_cycle;
    reset_cycle = core_cycle;
    if (mode >= 0) begin
      #(1ns);
      test_mode = mode[0];
      $display("%0.3f ns: test_mode %0d", $realtime / 1ns, test_mode);
    end
    while (core_cycle - core_start < 16 || fabric_cycle - fabric_start < 16) begin
      @(posedge core_clk or posedge fabric_clk);
      #(1ps);
    end
    #(0.05ns);
    core_rst_n = 1;
    fabric_rst_n = 1;
  endtask

  task automatic power_up();
    #(0.1ns);
    core_rst_n = 0;
    fabric_rst_n = 0;
    fabric_cycles(20);
    #(0.05ns);
    fabric_rst_n = 1;
    core_cycles(12);
    #(0.05ns);
    core_rst_n = 1;
    wait_ready_after_reset(2000);
    powered_up = 1;
    $display("%0.3f ns: out of reset, desc_ready after %0d core cycles", $realtime / 1ns, max_recovery_cycles);
  endtask

  // Steady-state cycles per window over the longest run of one configuration
  function automatic int window_cycles(int first);
    int best_start = -1;
    int best_length = 0;
    int start;
    int length;
    int count;
    real mean_index;
    real mean_cycle;
    real covariance;
    real variance;

    start = first;
    while (start < done_cycle.size()) begin
      length = 1;
      while (start + length < done_cycle.size() && done_epoch[start + length] == done_epoch[start]) length++;
      if (length > best_length) begin
        best_start = start;
        best_length = length;
      end
      start += length;
    end
    count = best_length - FILL_WINDOWS;
    if (count < 5) begin
      fail($sformatf("too few windows in one configuration to measure the rate (%0d)", best_length));
      return 0;
    end

    // Fit a line to the done cycles, because the work after the transforms varies with the picture
    start = best_start + FILL_WINDOWS;
    mean_index = 0.0;
    mean_cycle = 0.0;
    for (int i = 0; i < count; i++) begin
      mean_index += real'(i) / count;
      mean_cycle += real'(done_cycle[start + i]) / count;
    end
    covariance = 0.0;
    variance = 0.0;
    for (int i = 0; i < count; i++) begin
      covariance += (real'(i) - mean_index) * (real'(done_cycle[start + i]) - mean_cycle);
      variance += (real'(i) - mean_index) * (real'(i) - mean_index);
    end
    $display("windows %0d to %0d: %0.2f core cycles per window (fit), %0.2f (first to last)", FILL_WINDOWS,
             best_length - 1, covariance / variance,
             real'(done_cycle[start + count - 1] - done_cycle[start]) / (count - 1));
    return int'(covariance / variance);
  endfunction

  function automatic void report_intervals(int first);
    longint shortest = 1 << 30;
    longint longest = 0;
    longint interval;

    for (int i = first + FILL_WINDOWS + 1; i < done_cycle.size(); i++) begin
      interval = done_cycle[i] - done_cycle[i - 1];
      if (interval < shortest) shortest = interval;
      if (interval > longest) longest = interval;
    end
    $display("desc_done intervals after the fill: %0d to %0d core cycles", shortest, longest);
  endfunction

  // Check the W beat rate once a write stall ends, while the write FIFO is still full
  task automatic check_rate_after_stall();
    while (memory.stall_left[memory.W_CHANNEL] > 0) @(posedge fabric_clk);
    rate_beats = 0;
    rate_ready_cycles = 0;
    rate_beats_left = RATE_BEATS;
  endtask

  // Runs
  task automatic run_workload();
    int first;
    int cycles;

    load_case("workload");
    memory.read_latency = 16;
    first = done_cycle.size();
    run_case_once("the workload");
    check_memory("workload");
    report_intervals(first);
    cycles = window_cycles(first);
    $display("FIGURE window_cycles %0d", cycles);

    // Without back-pressure the transforms set the rate, so the pass rule gives the goal exactly
    if (cycles > RATE_GOAL)
      fail($sformatf("%0d core cycles per window, above the goal of %0d", cycles, RATE_GOAL));
    else if (cycles < RATE_GOAL)
      fail($sformatf("%0d core cycles per window, so windows start closer than the window period of %0d allows",
                     cycles, RATE_GOAL));
  endtask

  task automatic run_latency();
    int first;
    int cycles;
    real latency_ns = 600.0;

    // Take another read latency from +read_latency_ns, rounded to whole fabric cycles
    load_case("workload");
    void'($value$plusargs("read_latency_ns=%f", latency_ns));
    memory.read_latency = int'(latency_ns / fabric_period_ns);
    $display("read latency %0d fabric cycles (%0.0f ns)", memory.read_latency, latency_ns);
    first = done_cycle.size();
    run_case_once($sformatf("the workload at %0.0f ns read latency", latency_ns));
    check_memory("latency");
    report_intervals(first);
    cycles = window_cycles(first);
    $display("FIGURE latency_window_cycles %0d", cycles);
    $display("read bursts outstanding at most %0d", checks.max_reads_outstanding);
    if (cycles > RATE_GOAL)
      fail($sformatf("%0d core cycles per window at %0.0f ns read latency, goal %0d", cycles, latency_ns, RATE_GOAL));
  endtask

  task automatic run_backpressure();
    load_case("workload");
    memory.read_latency = 24;
    memory.set_gaps(30, 30, 30, 40, 30);
    memory.long_stall_percent = 1;
    memory.long_stall_cycles = 150;
    driver.gap_percent = 50;
    // Stall the write data channel for 5,000 core cycles 72 beats into the third tile, so that later
    // windows finish their transforms while fusion waits. The write FIFO then fills with its read
    // pointer between 64 and 95, where bit 5 of its Gray code is set.
    fork
      begin
        wait_writes(2 * 128 + 72, window_latency_limit() * 4, "72 beats of the third tile");
        memory.stall_left[memory.W_CHANNEL] = int'(5000.0 * core_period_ns / fabric_period_ns);
        $display("%0.3f ns: write data stalled for 5000 core cycles", $realtime / 1ns);
        check_rate_after_stall();
      end
    join_none
    run_case_once("the workload under back-pressure");
    check_memory("backpressure");
    $display("read bursts outstanding at most %0d, write bursts at most %0d",
             checks.max_reads_outstanding, checks.max_writes_outstanding);
  endtask

  task automatic run_errors();
    bit early;
    bit late;
    int sent;

    load_case("small");
    memory.read_error[1] = 2'b10;
    memory.read_error[45] = 2'b11;
    memory.write_error[2] = 2'b10;
    memory.write_error[33] = 2'b11;
    run_case_once("windows with error responses");
    check_memory("errors");
    core_cycles(ERROR_DELAY);
    if (!desc_error) fail("desc_error is 0 after SLVERR and DECERR responses");
    memory.clear_errors();

    // clear, then an unknown packet of each kind of code
    driver.push(CLEAR_PACKET);
    core_cycles(20);
    if (desc_error) fail("desc_error is 1 after a clear-error packet");
    driver.push(64'h0123_4567_89ab_cdef);
    core_cycles(20);
    if (!desc_error) fail("desc_error is 0 after a type 0 packet");
    driver.push(CLEAR_PACKET);
    driver.push(64'hf000_0000_0000_0001);
    core_cycles(20);
    if (!desc_error) fail("desc_error is 0 after a type 15 packet");
    driver.push(CLEAR_PACKET);
    core_cycles(20);
    if (desc_error) fail("desc_error is 1 after the second clear-error packet");

    // framing is intact after the unknown packets
    driver.push(64'h4000_0000_0000_0000);
    core_cycles(20);
    if (!desc_error) fail("desc_error is 0 after a type 4 packet");
    check_one_window(0, "a window after unknown packets");
    core_cycles(20);
    if (desc_error) fail("desc_error is 1 after the window that followed a clear-error packet");

    // strays between windows, alone and three in consecutive cycles
    stray_between_windows(2'b00);
    stray_between_windows(2'b10);
    strays_back_to_back();

    // strays and early responses during a window's writes
    stray_in_window(2'b00);
    early_response_before_last(2'b10);
    early_response_at_last();

    // A stray in the first fabric cycle after a drain, with the ready report early and late in a core cycle. Each
    // reset starts where the bench's release model puts the report in the wanted half, so the trials do not
    // depend on how long the windows before them took.
    early = 0;
    late = 0;
    for (int trial = 0; trial < 2; trial++) begin
      core_cycles(40);
      wait_report_half(trial == 0);
      sent = memory.stray_responses;
      stray_wanted = 1;
      stray_code = trial == 0 ? 2'b10 : 2'b00;
      apply_reset(1, 0, 0.0, "a stray write response follows it");
      wait_ready_after_reset(2000);
      core_cycles(ERROR_EDGES + 10);
      if (memory.stray_responses != sent + 1) fail("the memory sent no stray response");
      if (!desc_error) fail("desc_error is 0 after a stray response in the first cycle after the ready report");
      $display("%0.3f ns: ready report at %0.3f ns, next core edge %0.3f ns later", $realtime / 1ns, report_time / 1ns,
               report_phase / 1ns);
      if (report_phase < core_period_ns / 2.0 * 1ns) early = 1;
      else late = 1;
      clear_error("a stray response after a core reset");
    end
    if (!(early && late)) fail("no stray response came with the ready report in each half of a core cycle");
    check_one_window(0, "a window after the stray responses");
  endtask

  // First clock edge after a given time, on a grid known from its last edge and period
  function automatic realtime edge_after(realtime last, realtime period, realtime after);
    realtime moment = last;

    while (moment <= after) moment += period;
    return moment;
  endfunction

  // Predict the place of the ready report in a core cycle if an idle core reset is applied now, with the
  // edge counts of apply_reset and follow_release on the clock grids of the last two edges
  function automatic realtime predicted_report_phase();
    realtime core_period;
    realtime fabric_period;
    realtime start;
    realtime core_end;
    realtime fabric_end;
    realtime released;
    realtime core_free;
    realtime report;

    core_period = core_edge_time[0] - core_edge_time[1];
    fabric_period = fabric_edge_time[0] - fabric_edge_time[1];
    start = $realtime + 0.05ns;
    core_end = edge_after(core_edge_time[0], core_period, start) + 15 * core_period;
    fabric_end = edge_after(fabric_edge_time[0], fabric_period, start) + 15 * fabric_period;
    released = (core_end > fabric_end ? core_end : fabric_end) + 1ps + 0.05ns;
    core_free = edge_after(core_edge_time[0], core_period, released) + core_period;
    report = edge_after(fabric_edge_time[0], fabric_period, core_free) + 2 * fabric_period;
    return edge_after(core_edge_time[0], core_period, report) - report;
  endfunction

  // Wait for a moment at which a core reset puts the ready report in the chosen half of a core cycle, at least
  // 10 ps from either end of it
  task automatic wait_report_half(bit early_half);
    realtime half;
    realtime phase;

    half = core_period_ns / 2.0 * 1ns;
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(posedge core_clk);
      #(0.1ns);
      phase = predicted_report_phase();
      if (early_half ? phase > 10ps && phase < half - 10ps : phase > half + 10ps && phase < 2 * half - 10ps) begin
        $display("%0.3f ns: core reset now puts the ready report %0.3f ns before a core edge", $realtime / 1ns,
                 phase / 1ns);
        return;
      end
    end
    fail($sformatf("no start found in 1000 core cycles for a ready report in the %s half of a core cycle",
                   early_half ? "early" : "late"));
  endtask

  // Clear desc_error after a case that set it
  task automatic clear_error(string what);
    driver.push(CLEAR_PACKET);
    core_cycles(20);
    if (desc_error) fail($sformatf("desc_error is 1 after the clear-error packet that follows %s", what));
  endtask

  // Write channel states in which a B response is stray or early, as the ports show them after a fabric edge
  function automatic bit write_state(int kind);
    if (axi_wr_bvalid || (axi_wr_wvalid && axi_wr_wready)) return 0;
    case (kind)
      NO_BURST_OPEN: return !axi_wr_wvalid && w_open.size() == 0 && memory.write_bursts == memory.aw_burst_limit
                            && b_counted == w_lasts_taken;
      BEAT_HELD: return axi_wr_wvalid && !axi_wr_wlast && memory.w_beats_taken == memory.w_beat_limit
                        && b_counted == w_lasts_taken;
      default: return axi_wr_wvalid && axi_wr_wlast && memory.w_beats_taken == memory.w_beat_limit
                      && b_counted == w_lasts_taken;
    endcase
  endfunction

  // Wait for a fabric edge after which the write channel is in the given state
  task automatic wait_write_state(int kind, int limit, string what);
    int waited = 0;

    do begin
      @(posedge fabric_clk);
      #(0.1ns);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timeout after %0d fabric cycles waiting for %s", limit, what));
        finish_run();
      end
    end while (!write_state(kind));
  endtask

  task automatic check_stray_taken(int flagged, string what);
    if (strays_flagged != flagged + 1) fail($sformatf("%s was not taken as a stray response", what));
  endtask

  task automatic finish_window(int start, string what);
    wait_done(start + 1, window_latency_limit(), what);
    if (compare_tile(case_window[0], 1) > 0) fail($sformatf("%s: the tile differs", what));
  endtask

  // Stray responses while no write is in flight
  task automatic stray_between_windows(logic [1:0] code);
    string name = response_name(code);
    int flagged;

    flagged = strays_flagged;
    @(posedge fabric_clk);
    #(0.1ns);
    $display("%0.3f ns: stray %s response between windows", $realtime / 1ns, name);
    send_stray(code);
    core_cycles(ERROR_DELAY);
    check_stray_taken(flagged, {"the ", name, " response between windows"});
    if (!desc_error) fail($sformatf("desc_error is 0 after a stray %s response between windows", name));
    clear_error({"a stray ", name, " response"});
  endtask

  // Three strays in consecutive cycles toggle the error flag twice, two fabric cycles apart. A clear-error packet
  // taken in the cycle after the first toggle sets desc_error must be undone by the second.
  task automatic strays_back_to_back();
    int flagged;
    int edges;
    realtime first;
    longint cleared;

    flagged = strays_flagged;
    @(posedge fabric_clk);
    #(0.1ns);
    $display("%0.3f ns: stray OKAY, SLVERR and OKAY responses in consecutive cycles", $realtime / 1ns);
    send_stray(2'b00);
    send_stray(2'b10);
    send_stray(2'b00);
    fabric_cycles(2);
    first = $realtime;

    // present the clear at the fourth core edge so that it is taken at the fifth
    edges = 0;
    while (edges < 3) begin
      @(posedge core_clk);
      if ($realtime > first) edges++;
    end
    #(0.1ns);
    cleared = clear_cycle;
    driver.push(CLEAR_PACKET);
    wait (clear_cycle != cleared);
    cleared = clear_cycle;
    edges = 0;
    do begin
      @(posedge core_clk);
      edges++;
      if (edges == 1 && desc_error) fail("desc_error is 1 in the cycle after the clear between the two stray toggles");
    end while (!desc_error && edges < ERROR_DELAY);
    $display("%0.3f ns: clear-error packet taken at core cycle %0d, desc_error set again %0d cycles later by the second toggle",
             $realtime / 1ns, cleared, edges);
    core_cycles(ERROR_DELAY);
    if (strays_flagged != flagged + 3) fail("the three responses in consecutive cycles were not all taken as strays");
    if (!desc_error) fail("desc_error is 0 after the second toggle of the consecutive strays");
    clear_error("the consecutive stray responses");
  endtask

  // A stray in the middle of a window's writes, with AW held and every burst with its last beat presented answered
  task automatic stray_in_window(logic [1:0] code);
    string name = response_name(code);
    int start;
    int flagged;

    poison_tile(0);
    start = done_count;
    memory.aw_burst_limit = memory.write_bursts + 16;
    push_window(0);
    wait_write_state(NO_BURST_OPEN, window_latency_limit(), "16 bursts written and answered with AW held");
    $display("%0.3f ns: stray %s response in the middle of a window, 16 bursts written and answered, the next AW held",
             $realtime / 1ns, name);
    flagged = strays_flagged;
    send_stray(code);
    fabric_cycles(3);
    memory.aw_burst_limit = -1;
    check_stray_taken(flagged, {"the ", name, " response in the middle of a window"});
    finish_window(start, {"the window with a stray ", name, " response"});
    if (!desc_error) fail($sformatf("desc_error is 0 after a stray %s response in a window", name));
    clear_error({"a stray ", name, " response in a window"});
  endtask

  // An early response while a burst has presented some beats but not its last, and no other burst awaits B
  task automatic early_response_before_last(logic [1:0] code);
    string name = response_name(code);
    int start;
    int flagged;

    poison_tile(0);
    start = done_count;
    memory.w_beat_limit = memory.w_beats_taken + 65;
    push_window(0);
    wait_write_state(BEAT_HELD, window_latency_limit(), "the second beat of the 17th burst held");
    $display("%0.3f ns: early %s response with the second beat of the 17th burst held, 16 bursts answered",
             $realtime / 1ns, name);
    flagged = strays_flagged;
    send_stray(code);
    fabric_cycles(3);
    memory.w_beat_limit = -1;
    check_stray_taken(flagged, {"the early ", name, " response before a last beat"});
    finish_window(start, {"the window with an early ", name, " response"});
    if (!desc_error) fail($sformatf("desc_error is 0 after an early %s response before a last beat", name));
    clear_error({"an early ", name, " response"});
  endtask

  // An early response while the window's last beat waits for wready answers that burst, so desc_done may come
  // before the beat is written. The burst's own response then finds nothing awaiting it and is stray.
  task automatic early_response_at_last();
    int start;
    int flagged;
    int counted;

    poison_tile(0);
    start = done_count;
    memory.w_beat_limit = memory.w_beats_taken + 127;
    push_window(0);
    wait_write_state(LAST_BEAT_HELD, window_latency_limit(), "the last beat of the window held");
    $display("%0.3f ns: early OKAY response with the last beat of the window held", $realtime / 1ns);
    counted = b_counted;
    flagged = strays_flagged;
    send_stray(2'b00);
    fabric_cycles(3);
    if (b_counted != counted + 1 || strays_flagged != flagged)
      fail("the early response with a last beat presented did not answer its burst");
    wait_done(start + 1, 200, "desc_done after the early response");
    if (memory.w_beats_taken != memory.w_beat_limit) fail("the last beat was taken before desc_done");
    core_cycles(10);
    memory.w_beat_limit = -1;
    core_cycles(ERROR_DELAY);
    check_stray_taken(flagged, "the response that followed the early one");
    if (compare_tile(case_window[0], 1) > 0) fail("the window with an early response at its last beat: the tile differs");
    if (!desc_error) fail("desc_error is 0 after the response that followed the early one");
    clear_error("the response that followed the early one");
  endtask

  task automatic run_case_test(string name);
    load_case(name);
    memory.read_latency = 20;
    memory.set_gaps(10, 10, 10, 10, 10);
    driver.gap_percent = 10;
    run_case_once({"case ", name});
    check_memory(name);
  endtask

  // Thresholds at their limits, with split reads and a full write FIFO
  task automatic run_limits();
    int writes;

    load_case("limits");
    memory.read_latency = 60;
    memory.set_gaps(10, 10, 10, 10, 10);
    driver.gap_percent = 10;
    writes = w_handshakes;
    // stall the write data long enough for the write FIFO to fill
    fork
      begin
        wait_writes(writes + 40, window_latency_limit(), "the first 40 write beats");
        memory.stall_left[memory.W_CHANNEL] = 400;
        $display("%0.3f ns: write data stalled for 400 fabric cycles", $realtime / 1ns);
        check_rate_after_stall();
      end
    join_none
    run_case_once("the threshold limits");
    check_memory("limits");

    // the drain after a core reset ends only when every read burst has been counted
    apply_reset(1, 0, 0.2, "after the case");
    wait_ready_after_reset(2000 + 4 * memory.read_latency);
    check_one_window(0, "a window after the reset that follows the limits");

    // A core clock slower than the fabric clock takes read beats more slowly than they arrive
    core_cycles(20);
    load_case("limits");
    memory.read_latency = 20;
    core_period_ns = SLOW_CORE_PERIOD_NS;
    $display("%0.3f ns: core_clk period %0.3f ns", $realtime / 1ns, core_period_ns);
    rready_low_cycles = 0;
    fifo_full_cycles = 0;
    run_case_once("the threshold limits with a slow core clock");
    check_memory("limits with a slow core clock");
    $display("axi_rd_rready low in %0d fabric cycles, the read FIFO full in %0d", rready_low_cycles, fifo_full_cycles);
    if (rready_low_cycles == 0) fail("axi_rd_rready never fell with the slow core clock");
  endtask

  // Reset in mid-traffic while the case runs, then send the whole case again
  task automatic reset_during(bit core, bit fabric, string phase);
    int reads;
    int writes;
    int taken;

    reads = r_handshakes;
    writes = w_handshakes;
    case (phase)
      "fetch": wait_reads(reads + 40, 20000 * WINDOW_PASSES, "the fetch");
      "transform": begin
        wait_reads(reads + 256, 20000 * WINDOW_PASSES, "the first window's tiles");
        core_cycles(1500);
        if (w_handshakes != writes) $display("note: writes began before the transform reset");
      end
      "passes": begin
        wait_reads(reads + 256, 20000 * WINDOW_PASSES, "the first window's tiles");
        pass_reset_ahead(HELD_STAGE, core_cycle, {"during ", phase});
        core_cycles(PASS_RESET_CYCLES[2]);
        if (done_count != case_start) fail("the first window was done before the reset between its passes");
      end
      default: begin
        wait_writes(writes + 6, window_latency_limit(), "the first writes");
        // hold wready low so that a W beat is presented and waiting when the reset comes
        memory.stall_left[memory.W_CHANNEL] = 60;
        fabric_cycles(8);
        if (!axi_wr_wvalid) $display("note: no W beat waiting at the write reset");
      end
    endcase
    taken = first_cycle_beats;
    apply_reset(core, fabric, 0.137 * (r_handshakes % 7), {"during ", phase});
    push_case();
    wait_ready_after_reset(2000 + 4 * memory.read_latency);
    if (driver.gap_percent == 0 && first_cycle_beats != taken + 1)
      fail($sformatf("the first beat of the case was not taken in the first ready cycle after the reset during %s", phase));
    case_start = done_count;
    $display("%0.3f ns: desc_ready rose %0d core cycles after the reset ended, %0d windows discarded so far",
             $realtime / 1ns, core_cycle - release_cycle, windows_discarded);
  endtask

  task automatic finish_case(string what);
    wait_done(case_start + window_count, window_count * 6000 * WINDOW_PASSES + window_latency_limit(), what);
    core_cycles(200);
    if (done_count - case_start != window_count)
      fail($sformatf("%0d desc_done pulses for %0d windows", done_count - case_start, window_count));
  endtask

  // Core resets with the read FIFO's write count around 64, the middle of its pointer range, when the reset
  // comes. The memory returns every burst 2 fabric cycles after its AR with the beats back to back, so the
  // fabric side sees the reset two edges later with a count 2 higher.
  task automatic read_fifo_reset_sweep();
    int waited;
    int checks;
    int beats;
    int open;
    int latency;
    int gaps [5];

    latency = memory.read_latency;
    gaps = memory.gap_percent;
    memory.read_latency = 2;
    memory.set_gaps(0, 0, 0, 0, 0);

    // start from a reset so that the count is the FIFO's write pointer
    apply_reset(1, 0, 0.0, "read FIFO pointers to 0");
    wait_ready_after_reset(2000);
    for (int words = FIFO_SWEEP_FIRST; words <= FIFO_SWEEP_LAST; words++) begin
      push_window(0);
      waited = 0;
      do begin
        @(posedge fabric_clk);
        #(0.1ns);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("timeout waiting for %0d read beats in the read FIFO, %0d seen", words, fifo_writes));
          finish_run();
        end
      end while (fifo_writes < words);
      if (fifo_writes != words || !fifo_model_on)
        fail($sformatf("the read FIFO count is %0d, not %0d, at the reset", fifo_writes, words));
      if (!axi_rd_rvalid || reads_open == 0)
        fail($sformatf("no read beat waits at the reset with %0d words written, so the beats are not back to back",
                       words));
      checks = drain_rready_checks;
      beats = drain_beats;
      open = reads_open;
      apply_reset(1, 0, 0.0, $sformatf("%0d words written into the read FIFO, %0d read bursts outstanding", words,
                                       open));
      wait_ready_after_reset(2000 + 4 * memory.read_latency);
      if (drain_rready_checks == checks)
        fail($sformatf("axi_rd_rready was not checked after the core reset at %0d words", words));
      if (drain_beats == beats) fail($sformatf("no read beat was taken after the core reset at %0d words", words));
      $display("%0.3f ns: axi_rd_rready checked at %0d fabric edges with read bursts outstanding, %0d beats taken",
               $realtime / 1ns, drain_rready_checks - checks, drain_beats - beats);
    end
    memory.read_latency = latency;
    memory.gap_percent = gaps;
  endtask

  // Core resets alone with desc_error clear, at several phases of core_clk, idle and with two windows in flight.
  // The flag is checked at every core edge from the fall until 40 cycles after desc_ready rises.
  task automatic core_reset_error_trials();
    real fraction;
    longint start;
    int checks;
    string state;
    string what;

    for (int busy = 0; busy < 2; busy++) begin
      for (int phase = 0; phase < ERROR_TRIAL_PHASES; phase++) begin
        fraction = (2.0 * phase + 1.0) / (2.0 * ERROR_TRIAL_PHASES);
        state = "idle";
        if (busy) state = "two windows in flight";
        what = $sformatf("%s, %0.1f of a core cycle after its edge", state, fraction);
        if (busy) begin
          push_window(0);
          driver.push(descriptors[window_first_beat[1]]);
          driver.push(descriptors[window_first_beat[1] + 1]);
          while (live.size() < 2) @(posedge core_clk);
          core_cycles(40 + 250 * phase);
          if (live.size() != 2) fail($sformatf("%0d windows in flight at the core reset (%s)", live.size(), what));
        end else if (!block_idle()) begin
          fail($sformatf("the block is not idle at the core reset (%s)", what));
        end
        // settle the scoreboard of this edge before the counts are taken
        @(posedge core_clk);
        #(10ps);
        if (desc_error || error_state != 0) fail($sformatf("desc_error is not clear before the core reset (%s)", what));
        start = core_cycle;
        checks = clear_flag_checks;
        apply_reset(1, 0, fraction * core_period_ns - 0.06, what);
        wait_ready_after_reset(2000 + 4 * memory.read_latency);
        core_cycles(ERROR_DELAY);
        #(10ps);
        if (clear_flag_checks - checks != core_cycle - start)
          fail($sformatf("desc_error was checked against a clear flag at %0d of %0d core edges (%s)",
                         clear_flag_checks - checks, core_cycle - start, what));
      end
    end
    $display("%0.3f ns: desc_error checked at every core edge of %0d core resets alone", $realtime / 1ns,
             2 * ERROR_TRIAL_PHASES);
  endtask

  task automatic run_reset(bit core, bit fabric);
    int flagged;

    load_case("small");
    memory.read_latency = 20;
    memory.set_gaps(5, 5, 5, 5, 5);

    // a descriptor begun before a fabric reset is discarded
    if (fabric && !core) begin
      if (window_config_beat[0] >= 0) for (int i = 0; i < 6; i++) driver.push(descriptors[window_config_beat[0] + i]);
      driver.push(descriptors[window_first_beat[window_count - 1]]);
      while (!driver.idle()) @(posedge core_clk);
      core_cycles(10);
      apply_reset(0, 1, 0.3, "between the beats of a window descriptor");
      // The top nibble makes this beat a window start if the block restarted its framing
      driver.push({4'h1, descriptors[window_first_beat[window_count - 1] + 1][59:0]});
      wait_ready_after_reset(2000);
      while (!driver.idle()) @(posedge core_clk);
      core_cycles(2000);
      if (!desc_error) fail("desc_error is 0 after a fabric reset");
      driver.push(CLEAR_PACKET);
    end

    // a descriptor begun before a core reset is dropped and the framing restarts
    if (core && !fabric) begin
      if (window_config_beat[0] >= 0) for (int i = 0; i < 6; i++) driver.push(descriptors[window_config_beat[0] + i]);
      driver.push(descriptors[window_first_beat[0]]);
      while (!driver.idle()) @(posedge core_clk);
      core_cycles(10);
      apply_reset(1, 0, 0.3, "between the beats of a window descriptor");
    end

    push_case();
    if (core && !fabric) wait_ready_after_reset(2000 + 4 * memory.read_latency);
    reset_during(core, fabric, "fetch");
    reset_during(core, fabric, "transform");
    reset_during(core, fabric, "passes");
    reset_during(core, fabric, "write");
    finish_case("the case after the resets");
    check_memory(test_name);

    if (core && !fabric) begin
      read_fifo_reset_sweep();
      core_reset_error_trials();
      check_one_window(0, "a window after the core reset trials");
    end

    // A stray OKAY in the first cycle after the ready report of a fabric reset. A clear-error packet taken in the
    // first ready cycle removes the reset's own flag, so the stray must set it again at the exact edge.
    if (fabric && !core) begin
      core_cycles(40);
      flagged = strays_flagged;
      stray_wanted = 1;
      stray_code = 2'b00;
      apply_reset(0, 1, 0.3, "a stray OKAY response follows its ready report");
      driver.push(CLEAR_PACKET);
      wait_ready_after_reset(2000);
      core_cycles(ERROR_DELAY);
      check_stray_taken(flagged, "the OKAY response after the ready report of a fabric reset");
      if (!desc_error) fail("desc_error is 0 after a stray OKAY response that follows a fabric reset");
      check_one_window(0, "a window after the stray response that follows a fabric reset");
    end
  endtask

  // Late responses to the bursts that a reset of both domains cut off, taken while the fabric side drains. Both
  // resets are released together, so the flag must stay clear.
  task automatic late_responses();
    int dropped;
    int edges;

    dropped = strays_dropped;
    send_stray(2'b10);
    send_stray(2'b00);
    wait_ready_after_reset(2000);
    if (strays_dropped != dropped + 2) fail("the late responses were not both dropped in the drain");
    for (edges = 0; edges < ERROR_DELAY && !desc_error; edges++) @(posedge core_clk);
    if (desc_error) fail($sformatf("desc_error is 1 %0d core cycles after the late responses", edges));
    else $display("%0.3f ns: two late responses dropped in the drain, desc_error 0 for %0d core cycles", $realtime / 1ns,
                  ERROR_DELAY);
  endtask

  task automatic run_reset_both();
    bit kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};
    int window;
    int cut;
    int reads;
    int writes;
    int start;
    int points = 0;

    load_case("small");
    memory.read_latency = 12;
    window = 0;

    // from the idle state after power-up
    for (int kind = 0; kind < 3; kind++) begin
      apply_reset(kinds[kind][0], kinds[kind][1], 0.31 * kind, "idle");
      wait_ready_after_reset(2000);
      check_one_window(window, "a window after a reset in the idle state");
      points++;
    end
    // overlapping resets in both orders
    for (int order = 0; order < 2; order++) begin
      driver.flush();
      #(0.05ns);
      if (order == 0) $display("%0.3f ns: overlapping resets, core first", $realtime / 1ns);
      else $display("%0.3f ns: overlapping resets, fabric first", $realtime / 1ns);
      if (order == 0) core_rst_n = 0;
      else fabric_rst_n = 0;
      core_cycles(3);
      #(0.05ns);
      core_rst_n = 0;
      fabric_rst_n = 0;
      fabric_cycles(17);
      #(0.05ns);
      if (order == 0) fabric_rst_n = 1;
      else core_rst_n = 1;
      core_cycles(2);
      #(0.05ns);
      core_rst_n = 1;
      fabric_rst_n = 1;
      wait_ready_after_reset(2000);
      check_one_window(window, "a window after overlapping resets");
      points++;
    end

    // a read beat crossing into the core domain
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        reads = r_handshakes;
        driver.push(CLEAR_PACKET);
        push_window(window);
        wait_reads(reads + 17, 20000 * WINDOW_PASSES, "a read beat to cross");
        core_cycles(offset);
        apply_reset(kinds[kind][0], kinds[kind][1], 0.173 * offset, $sformatf("read beat crossing, offset %0d", offset));
        wait_ready_after_reset(2000);
        check_one_window(window, $sformatf("a window after a reset at read offset %0d", offset));
        points++;
      end
    end

    // a write beat crossing out of the core domain, with the checked window ahead of the one that is hit
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
        poison_tile(window);
        start = done_count;
        driver.push(CLEAR_PACKET);
        push_window(window);
        push_window(window);
        wait_done(start + 1, window_latency_limit(), "the window checked before a write reset");
        if (compare_tile(case_window[window], 1) > 0) fail("the window checked before a write reset differs");
        writes = w_handshakes;
        wait_writes(writes + 5, window_latency_limit(), "a write beat to cross");
        fabric_cycles(offset);
        apply_reset(kinds[kind][0], kinds[kind][1], 0.211 * offset, $sformatf("write beat crossing, offset %0d", offset));
        if (kind == 2) late_responses();
        else wait_ready_after_reset(2000);
        points++;
      end
    end
    check_one_window(window, "a window after the last write reset");

    // Between the passes of a window. The window checked after the reset is another one, so that a spectrum or
    // peak set left over from the window that the reset cut cannot give its tile.
    for (int kind = 0; kind < 3; kind++) begin
      for (int point = 0; point < PASS_RESET_POINTS; point++) begin
        cut = (kind + point) % 2;
        reads = r_handshakes;
        start = done_count;
        driver.push(CLEAR_PACKET);
        push_window(cut);
        wait_reads(reads + 256, 20000 * WINDOW_PASSES, "the window's tiles");
        pass_reset_ahead(PASS_RESET_STAGES[point], core_cycle,
                         $sformatf("%0d core cycles after the tile reads of window %0d", PASS_RESET_CYCLES[point], cut));
        core_cycles(PASS_RESET_CYCLES[point]);
        if (done_count != start) fail("the window was done before the reset between its passes");
        apply_reset(kinds[kind][0], kinds[kind][1], 0.0,
                    $sformatf("%0d core cycles after the tile reads of window %0d", PASS_RESET_CYCLES[point], cut));
        check_first_access(1 - cut, $sformatf("window %0d after a reset %0d cycles after the tile reads of window %0d",
                                              1 - cut, PASS_RESET_CYCLES[point], cut));
        points++;
      end
    end

    // Enter capture conditions (test_mode 1, scan_en 0), in which both reset inputs act directly
    apply_reset(1, 1, 0.0, "entering test mode", 1);
    wait_ready_after_reset(2000);
    $display("%0.3f ns: desc_ready %0d core cycles after the release in test mode", $realtime / 1ns,
             core_cycle - release_cycle);
    check_one_window(window, "a window in test mode");
    points++;
    for (int kind = 0; kind < 3; kind++) begin
      apply_reset(kinds[kind][0], kinds[kind][1], 0.29 * kind, "idle, test mode");
      wait_ready_after_reset(2000);
      check_one_window(window, "a window after a reset in test mode");
      points++;
      reads = r_handshakes;
      driver.push(CLEAR_PACKET);
      push_window(window);
      wait_reads(reads + 17, 20000 * WINDOW_PASSES, "a read beat to cross");
      core_cycles(kind + 2);
      apply_reset(kinds[kind][0], kinds[kind][1], 0.173 * kind, "read beat crossing, test mode");
      wait_ready_after_reset(2000);
      check_one_window(window, "a window after a reset during reads in test mode");
      points++;
    end
    apply_reset(1, 1, 0.0, "leaving test mode", 0);
    wait_ready_after_reset(2000);
    $display("%0.3f ns: desc_ready %0d core cycles after the release in functional mode", $realtime / 1ns,
             core_cycle - release_cycle);
    check_one_window(window, "a window after test mode");
    points++;
    $display("%0d resets, each followed by one window checked", points);
  endtask

  task automatic run_seeds();
    string names [4] = '{"small", "motion", "config", "split4k"};
    string name;
    int kind;
    int other;

    // shuffle the cases
    for (int i = 3; i > 0; i--) begin
      other = int'(driver.next_random() % (i + 1));
      name = names[i];
      names[i] = names[other];
      names[other] = name;
    end

    for (int round = 0; round < 4; round++) begin
      name = names[round];
      load_case(name);
      memory.read_latency = 4 + int'(driver.next_random() % 400);
      memory.set_gaps(int'(driver.next_random() % 40), int'(driver.next_random() % 40),
                      int'(driver.next_random() % 40), int'(driver.next_random() % 40),
                      int'(driver.next_random() % 40));
      memory.long_stall_percent = int'(driver.next_random() % 2);
      memory.error_percent = int'(driver.next_random() % 3);
      driver.gap_percent = int'(driver.next_random() % 60);
      $display("round %0d: case %s, read latency %0d, error rate %0d%%, descriptor gaps %0d%%", round, name,
               memory.read_latency, memory.error_percent, driver.gap_percent);
      case_start = done_count;
      driver.push(CLEAR_PACKET);
      push_case();
      if (driver.next_random() % 2 == 1) begin
        kind = int'(driver.next_random() % 3);
        reset_during(kind != 1, kind != 0, (driver.next_random() % 2) == 1 ? "fetch" : "write");
      end
      finish_case({"case ", name});
      check_memory(name);
      memory.clear_errors();
    end
  endtask

  // Summary and verdict
  task automatic finish_run();
    int total;

    if (finishing) return;
    finishing = 1;
    core_cycles(50);
    if (compare_memory(0) > 0) fail("a word outside the output tiles changed");
    total = errors + checks.errors;
    $display("%0d windows done, %0d discarded by resets, %0d core cycles, %0.1f us", done_count,
             windows_discarded, core_cycle, $realtime / 1us);
    $display("%0d resets ended at the core edge that the synchronizer stages give", prompt_recoveries);
    if (longest_lone_window > 0)
      $display("a lone window was done at most %0d core cycles after its tile reads", longest_lone_window);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $fatal(1, "%0d errors", total);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      #(1us);
      if ($realtime / 1ns > watchdog_ns) begin
        fail($sformatf("watchdog: the run passed %0.0f ns", watchdog_ns));
        finish_run();
      end
      if (errors + checks.errors >= 200) begin
        fail("too many errors, run stopped");
        finish_run();
      end
    end
  end

  // Test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    memory.seed(seed);
    driver.seed(seed);
    $display("test %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns, goal %0d core cycles a window", test_name,
             seed, core_period_ns, fabric_period_ns, RATE_GOAL);
    if (RATE_GOAL < PASS_CYCLES || RATE_GOAL % PASS_CYCLES != 0) begin
      fail($sformatf("rate goal %0d from SRU_WINDOW_GOAL is not a whole number of %0d-cycle passes", RATE_GOAL,
                     PASS_CYCLES));
      finish_run();
    end
    case (test_name)
      "workload", "latency", "backpressure": watchdog_ns = 150000.0;
      "reset_both": watchdog_ns = 600000.0;
      default: watchdog_ns = 200000.0;
    endcase
    watchdog_ns *= WINDOW_PASSES;

    power_up();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "backpressure": run_backpressure();
      "errors": run_errors();
      "config", "split4k", "motion", "small": run_case_test(test_name);
      "limits": run_limits();
      "reset_core": run_reset(1, 0);
      "reset_fabric": run_reset(0, 1);
      "reset_both": run_reset_both();
      "seeds": run_seeds();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
