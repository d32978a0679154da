// Window sequencer testbench

module sequencer_tb;
  import sru_pkg::*;

  localparam int MAX_WINDOWS = 64;
  localparam longint TIMEOUT = 2_000_000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.42 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit under test
  logic             slot_free;
  logic [SLOTS-1:0] fetch_owned;
  logic [SLOTS-1:0] window_owned;
  logic [SLOTS-1:0] test_owned;
  logic             window_claim = 1'b0;
  logic [31:4]      window_prev_addr = '0;
  logic             window_describe = 1'b0;
  logic [31:4]      window_cur_addr = '0;
  logic [31:4]      window_out_addr = '0;
  logic [15:4]      in_pitch = '0;
  logic [15:4]      out_pitch = '0;
  logic             read_request_valid;
  logic             read_request_ready = 1'b1;
  logic [67:0]      read_request;
  logic             write_request_valid;
  logic             write_request_ready = 1'b1;
  logic [39:0]      write_request;
  logic             fetch_done = 1'b0;
  logic [1:0]       fetch_slot = '0;
  logic             forward_request;
  logic [1:0]       forward_slot;
  logic             forward_second;
  logic             forward_started = 1'b0;
  logic             peak_done = 1'b0;
  logic [3:0]       vector_valid = '0;
  logic [3:0][7:0]  vector_x = '0;
  logic [3:0][7:0]  vector_y = '0;
  logic             test_start;
  logic [1:0]       test_slot;
  logic [SLOTS-1:0] test_select;
  logic [3:0]       test_peak_valid;
  logic [3:0][7:0]  test_vector_x;
  logic [3:0][7:0]  test_vector_y;
  logic             test_done = 1'b0;
  logic             fusion_start;
  logic             fusion_last_read = 1'b0;
  logic             fusion_done = 1'b0;
  logic             write_done_toggle = 1'b0;
  logic             desc_done;

  window_sequencer u_window_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .slot_free          (slot_free),
    .fetch_owned        (fetch_owned),
    .window_owned       (window_owned),
    .test_owned         (test_owned),
    .window_claim       (window_claim),
    .window_prev_addr   (window_prev_addr),
    .window_describe    (window_describe),
    .window_cur_addr    (window_cur_addr),
    .window_out_addr    (window_out_addr),
    .in_pitch           (in_pitch),
    .out_pitch          (out_pitch),
    .read_request_valid (read_request_valid),
    .read_request_ready (read_request_ready),
    .read_request       (read_request),
    .write_request_valid(write_request_valid),
    .write_request_ready(write_request_ready),
    .write_request      (write_request),
    .fetch_done         (fetch_done),
    .fetch_slot         (fetch_slot),
    .forward_request    (forward_request),
    .forward_slot       (forward_slot),
    .forward_second     (forward_second),
    .forward_started    (forward_started),
    .peak_done          (peak_done),
    .vector_valid       (vector_valid),
    .vector_x           (vector_x),
    .vector_y           (vector_y),
    .test_start         (test_start),
    .test_slot          (test_slot),
    .test_select        (test_select),
    .test_peak_valid    (test_peak_valid),
    .test_vector_x      (test_vector_x),
    .test_vector_y      (test_vector_y),
    .test_done          (test_done),
    .fusion_start       (fusion_start),
    .fusion_last_read   (fusion_last_read),
    .fusion_done        (fusion_done),
    .write_done_toggle  (write_done_toggle),
    .desc_done          (desc_done)
  );

  // Windows of the run and what the environment has done with them. A run with resets is made of
  // segments of one to six windows, each ended by a reset, and the windows of a segment count from 0.
  int          windows;
  int          long_stalls;
  int          write_stalls;
  int          resets;
  int          aligned;
  int          write_gated = 0;
  int          segment_windows;
  logic [31:4] prev_addr [MAX_WINDOWS];
  logic [31:4] cur_addr [MAX_WINDOWS];
  logic [31:4] out_addr [MAX_WINDOWS];
  logic [3:0]  set_valid [MAX_WINDOWS];
  logic [31:0] set_x [MAX_WINDOWS];
  logic [31:0] set_y [MAX_WINDOWS];
  longint      peak_cycle [MAX_WINDOWS];
  longint      taken_cycle [MAX_WINDOWS];
  longint      fusion_done_cycle [MAX_WINDOWS];
  longint      fetch_cycle [MAX_WINDOWS];
  int          claimed = 0;
  int          described = 0;
  int          reads_sent = 0;
  int          writes_sent = 0;
  int          writes_taken = 0;
  int          fetched = 0;
  int          started = 0;
  int          peaks = 0;
  int          tests = 0;
  int          fusions = 0;
  int          dones = 0;
  int          toggles = 0;
  int          completed = 0;
  int          resets_done = 0;
  int          early_resets = 0;
  int          errors = 0;

  // Pass starts. With aligned starts the request is taken, as the window function does, only in the
  // cycles of one phase of every 32.
  int          phase_offset = 0;
  int          seconds = 0;
  bit          second_pending = 1'b0;
  logic [1:0]  second_slot = '0;
  longint      first_start = -1;
  int          back_to_back = 0;
  int          later_starts = 0;
  int          second_passes = 0;
  int          resets_between = 0;
  int          resets_at_launch = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 30) begin
      $display("sequencer_tb: cycle %0d: %s", cycle, message);
    end
  endtask

  // Random delay, long now and then when the run asks for long stalls
  function automatic int delay(input int low, input int high);
    if (long_stalls != 0 && $urandom_range(4) == 0) begin
      return $urandom_range(9000, 3000);
    end
    return $urandom_range(high, low);
  endfunction

  // Descriptors: a claim while a slot is free, then its description a few cycles later
  task automatic send_descriptors();
    while (claimed < segment_windows) begin
      @(negedge clk);
      if (slot_free && $urandom_range(3) == 0) begin
        window_claim = 1'b1;
        window_prev_addr = prev_addr[claimed];
        @(negedge clk);
        window_claim = 1'b0;
        window_prev_addr = 28'($urandom);
        claimed++;
        repeat ($urandom_range(4)) @(negedge clk);
        window_describe = 1'b1;
        window_cur_addr = cur_addr[described];
        window_out_addr = out_addr[described];
        @(negedge clk);
        window_describe = 1'b0;
        window_cur_addr = 28'($urandom);
        window_out_addr = 28'($urandom);
        described++;
      end
    end
  endtask

  // Read requests: the crossing is busy for a while after each one, and a request may go in the
  // cycle in which it is free again
  task automatic take_reads();
    forever begin
      @(negedge clk);
      while (read_request_valid && read_request_ready) begin
        if (read_request !== {prev_addr[reads_sent], cur_addr[reads_sent], in_pitch}) begin
          error($sformatf("read request %0d is %h, expected %h", reads_sent, read_request,
                          {prev_addr[reads_sent], cur_addr[reads_sent], in_pitch}));
        end
        reads_sent++;
        @(negedge clk);
        read_request_ready = 1'b0;
        repeat (delay(1, 40)) @(negedge clk);
        read_request_ready = 1'b1;
      end
    end
  endtask

  // Write requests: the window counts as taken once the crossing is ready again
  task automatic take_writes();
    forever begin
      @(negedge clk);
      while (write_request_valid && write_request_ready) begin
        if (write_request !== {out_addr[writes_sent], out_pitch}) begin
          error($sformatf("write request %0d is %h", writes_sent, write_request));
        end
        writes_sent++;
        @(negedge clk);
        write_request_ready = 1'b0;
        repeat (write_stalls != 0 ? $urandom_range(8000, 2000) : delay(1, 60)) @(negedge clk);
        write_request_ready = 1'b1;
        taken_cycle[writes_taken] = cycle;
        writes_taken++;
      end
    end
  endtask

  // Fetch: the tiles of each requested window arrive in order
  task automatic fetch_tiles();
    forever begin
      @(negedge clk);
      if (fetched < reads_sent) begin
        repeat ($urandom_range(300, 20)) @(negedge clk);
        fetch_done = 1'b1;
        fetch_slot = 2'(fetched);
        fetch_cycle[fetched] = cycle;
        fetched++;
        @(negedge clk);
        fetch_done = 1'b0;
        fetch_slot = 2'($urandom);
      end
    end
  endtask

  // Return whether the window function could start a pass in this cycle.
  function automatic bit start_phase();
    return (cycle - phase_offset) % 32 == 0;
  endfunction

  // Return the first aligned cycle at or after the given one.
  function automatic longint aligned_at(input longint earliest);
    longint next;
    next = earliest;
    while ((next - phase_offset) % 32 != 0) begin
      next++;
    end
    return next;
  endfunction

  // Check one first pass: the window in order, never while a second pass is due, and with aligned starts in the
  // first start cycle once the window is fetched and a window period has passed since the last first pass.
  task automatic check_first_pass();
    longint expected;
    if (forward_slot !== 2'(started)) begin
      error($sformatf("forward request for slot %0d, expected window %0d", forward_slot, started));
    end
    if (second_pending) begin
      error($sformatf("window %0d starts before the second pass of the window started in cycle %0d", started,
                      first_start));
    end
    if (aligned != 0) begin
      expected = aligned_at(fetch_cycle[started] + 1);
      if (first_start >= 0 && expected < first_start + WINDOW_PERIOD) begin
        expected = aligned_at(first_start + WINDOW_PERIOD);
        back_to_back++;
      end else if (first_start >= 0) begin
        later_starts++;
      end
      if (cycle != expected) begin
        error($sformatf("window %0d starts %0d cycles after the last window, expected %0d (fetched in cycle %0d)",
                        started, cycle - first_start, expected - first_start, fetch_cycle[started]));
      end
    end
    first_start = cycle;
    second_pending = WINDOW_PASSES == 2;
    second_slot = forward_slot;
    started++;
  endtask

  // Check one second pass: the slot of the pending first pass, exactly one pass period after it with aligned
  // starts.
  task automatic check_second_pass();
    if (!second_pending) begin
      error("second pass requested without a first pass");
    end else if (forward_slot !== second_slot) begin
      error($sformatf("second pass of slot %0d, expected slot %0d", forward_slot, second_slot));
    end
    if (aligned != 0 && cycle != first_start + PASS_PERIOD) begin
      error($sformatf("second pass starts %0d cycles after the first, expected %0d", cycle - first_start,
                      PASS_PERIOD));
    end
    second_pending = 1'b0;
    second_passes++;
    seconds++;
  endtask

  // Check the requests of a cycle without a start pulse. With one pass a window, forward_second stays low. With
  // two, a request between the passes is the second pass's, and a first pass is requested only for a fetched
  // window.
  task automatic check_requests();
    if (WINDOW_PASSES == 1 && forward_second !== 1'b0) begin
      error("forward_second is set with one pass a window");
    end
    if (WINDOW_PASSES == 2 && forward_request === 1'b1) begin
      if (second_pending && forward_second !== 1'b1) begin
        error("a new window is requested between the passes of the last one");
      end else if (!second_pending && forward_second === 1'b1) begin
        error("a second pass is requested without a first pass");
      end else if (!second_pending && fetched <= started) begin
        error($sformatf("a first pass is requested with %0d windows fetched and %0d started", fetched, started));
      end
    end
  endtask

  // Forward passes start one cycle after the start is taken, on a random phase or, with aligned starts, at the
  // first start cycle of a request
  task automatic start_forward_passes();
    logic starting;
    forever begin
      @(negedge clk);
      check_requests();
      if (aligned != 0) begin
        starting = forward_request && start_phase();
      end else begin
        starting = forward_request && !forward_started && $urandom_range(7) == 0;
      end
      forward_started = 1'b0;
      if (starting) begin
        if (forward_second === 1'b1) begin
          check_second_pass();
        end else begin
          check_first_pass();
        end
        @(negedge clk);
        forward_started = 1'b1;
      end
    end
  endtask

  // Peak sets arrive in order some time after each forward start; the vector inputs change in
  // every other cycle, because they count only with peak_done
  task automatic deliver_peaks();
    forever begin
      @(negedge clk);
      vector_valid = 4'($urandom);
      vector_x = $urandom;
      vector_y = $urandom;
      if (peaks < (WINDOW_PASSES == 2 ? seconds : started)) begin
        repeat (delay(200, 2500)) begin
          @(negedge clk);
          vector_valid = 4'($urandom);
          vector_x = $urandom;
          vector_y = $urandom;
        end
        peak_done = 1'b1;
        vector_valid = set_valid[peaks];
        vector_x = set_x[peaks];
        vector_y = set_y[peaks];
        peak_cycle[peaks] = cycle;
        @(negedge clk);
        peak_done = 1'b0;
        peaks++;
      end
    end
  endtask

  // Candidate test and fusion of each started test, with the peak set checked
  task automatic run_tests();
    forever begin
      @(negedge clk);
      if (test_start) begin
        if (tests >= peaks || tests >= writes_taken) begin
          error($sformatf("test %0d starts before its peak set or its write request is taken", tests));
        end else if (peak_cycle[tests] >= cycle - 1 || taken_cycle[tests] >= cycle - 1) begin
          error($sformatf("test %0d starts too early", tests));
        end
        if (tests > 0 && fusion_done_cycle[tests - 1] >= cycle - 1) begin
          error($sformatf("test %0d starts before fusion %0d is done", tests, tests - 1));
        end
        if (tests < writes_taken && taken_cycle[tests] > peak_cycle[tests]
            && (tests == 0 || taken_cycle[tests] > fusion_done_cycle[tests - 1])) begin
          write_gated++;
        end
        if (test_slot !== 2'(tests) || test_select !== 4'(1 << 2'(tests))) begin
          error($sformatf("test %0d on slot %0d, select %b", tests, test_slot, test_select));
        end
        @(negedge clk);
        if (test_peak_valid !== set_valid[tests] || test_vector_x !== set_x[tests] || test_vector_y !== set_y[tests]) begin
          error($sformatf("test %0d gets peak set %h %h %h, expected %h %h %h", tests, test_peak_valid,
                          test_vector_x, test_vector_y, set_valid[tests], set_x[tests], set_y[tests]));
        end
        repeat ($urandom_range(400, 3)) @(negedge clk);
        test_done = 1'b1;
        @(negedge clk);
        test_done = 1'b0;
        if (!fusion_start) begin
          error($sformatf("no fusion_start in the cycle after test %0d is done", tests));
        end
        tests++;
        repeat ($urandom_range(1200, 5)) @(negedge clk);
        fusion_last_read = 1'b1;
        @(negedge clk);
        fusion_last_read = 1'b0;
        repeat (delay(1, 30)) @(negedge clk);
        fusion_done = 1'b1;
        fusion_done_cycle[fusions] = cycle;
        @(negedge clk);
        fusion_done = 1'b0;
        fusions++;
      end else if (fusion_start) begin
        error("fusion_start without test_done");
      end
    end
  endtask

  // The last write response of each window comes some time after its fusion
  task automatic toggle_write_done();
    forever begin
      @(negedge clk);
      if (toggles < fusions) begin
        repeat ($urandom_range(200, 1)) @(negedge clk);
        write_done_toggle = !write_done_toggle;
        toggles++;
      end
    end
  endtask

  // desc_done follows every toggle
  always @(negedge clk) begin
    if (!rst && desc_done) begin
      dones++;
    end
  end

  // Draw the windows of a segment and clear the counts of the environment
  task automatic start_segment(input int count);
    segment_windows = count;
    claimed = 0;
    described = 0;
    reads_sent = 0;
    writes_sent = 0;
    writes_taken = 0;
    fetched = 0;
    started = 0;
    seconds = 0;
    first_peak_edge = -1;
    peaks = 0;
    tests = 0;
    fusions = 0;
    dones = 0;
    toggles = 0;
    for (int window = 0; window < count; window++) begin
      prev_addr[window] = 28'($urandom);
      cur_addr[window] = 28'($urandom);
      out_addr[window] = 28'($urandom);
      set_valid[window] = 4'($urandom);
      set_x[window] = $urandom;
      set_y[window] = $urandom;
      peak_cycle[window] = -1;
      taken_cycle[window] = -1;
      fusion_done_cycle[window] = -1;
      fetch_cycle[window] = -1;
    end
  endtask

  // Run the environment until every window of the segment is done. With resets, half of the
  // segments stop instead at a random cycle, most often in mid-window.
  task automatic run_segment(output bit stopped);
    longint stop;
    bit between;
    bit at_launch;
    stop = TIMEOUT;
    between = 1'b0;
    at_launch = 1'b0;
    if (resets != 0 && $urandom_range(5) == 0) begin
      at_launch = 1'b1;
    end else if (resets != 0 && WINDOW_PASSES == 2 && $urandom_range(3) == 0) begin
      between = 1'b1;
    end else if (resets != 0 && $urandom_range(1) == 0) begin
      stop = cycle + longint'($urandom_range(segment_windows * 2500, 20));
    end
    fork
      send_descriptors();
      take_reads();
      take_writes();
      fetch_tiles();
      start_forward_passes();
      deliver_peaks();
      run_tests();
      toggle_write_done();
    join_none
    while (dones < segment_windows && cycle < stop && cycle < TIMEOUT) begin
      @(negedge clk);
      if (between && second_pending) begin
        stop = first_start + longint'($urandom_range(PASS_PERIOD - 1, 1));
        between = 1'b0;
      end
      if (at_launch && first_peak_edge >= 0) begin
        stop = first_peak_edge + 1;
        at_launch = 1'b0;
      end
      if (cycle % 50000 == 0) begin
        $display("sequencer_tb: cycle %0d, %0d windows done, %0d started and %0d tested in this segment", cycle,
                 completed + dones, started, tests);
      end
    end
    stopped = stop < TIMEOUT && dones < segment_windows && cycle >= stop;
    launch_reset = stopped && first_peak_edge >= 0 && stop == first_peak_edge + 1;
    if (!stopped) begin
      repeat (20) @(negedge clk);
    end
    disable fork;
  endtask

  // The edge that takes the first peak set of a segment
  longint first_peak_edge = -1;

  always @(posedge clk) begin
    if (peak_done && first_peak_edge < 0 && !rst) begin
      first_peak_edge = cycle;
    end
  end

  // Hold the reset for 16 to 40 cycles with idle inputs, or for one cycle where the first window's test may
  // launch. By its last cycle every slot must be free, nothing requested or started, and the slot under test
  // back at slot 0.
  bit launch_reset = 1'b0;

  task automatic apply_reset();
    int length;
    length = launch_reset ? 1 : $urandom_range(40, 16);
    if (launch_reset) begin
      resets_at_launch++;
      launch_reset = 1'b0;
    end
    $display("sequencer_tb: cycle %0d, reset for %0d cycles after %0d of %0d windows, slot under test %0d%s", cycle,
             length, dones, segment_windows, test_slot,
             second_pending ? $sformatf(", %0d cycles after a first pass", cycle - first_start) : "");
    if (second_pending) begin
      resets_between++;
    end
    rst = 1'b1;
    window_claim = 1'b0;
    window_describe = 1'b0;
    fetch_done = 1'b0;
    forward_started = 1'b0;
    peak_done = 1'b0;
    test_done = 1'b0;
    fusion_last_read = 1'b0;
    fusion_done = 1'b0;
    read_request_ready = 1'b1;
    write_request_ready = 1'b1;
    repeat (length) @(negedge clk);
    if (slot_free !== 1'b1 || fetch_owned !== '0 || window_owned !== '0 || test_owned !== '0) begin
      error($sformatf("slots not free in reset: free %b, owned %b %b %b", slot_free, fetch_owned, window_owned,
                      test_owned));
    end
    if (read_request_valid !== 1'b0 || write_request_valid !== 1'b0 || forward_request !== 1'b0
        || forward_second !== 1'b0 || test_start !== 1'b0 || fusion_start !== 1'b0 || desc_done !== 1'b0) begin
      error($sformatf("requests in reset: read %b, write %b, forward %b, second %b, test %b, fusion %b, done %b",
                      read_request_valid, write_request_valid, forward_request, forward_second, test_start,
                      fusion_start, desc_done));
    end
    if (test_slot !== 2'd0 || test_select !== 4'b0001) begin
      error($sformatf("slot under test %0d, select %b in reset, expected slot 0", test_slot, test_select));
    end
    second_pending = 1'b0;
    first_start = -1;
    phase_offset = $urandom_range(31);
    rst = 1'b0;
    resets_done++;
  endtask

  // Main sequence
  initial begin
    bit stopped;

    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 24;
    end
    if (!$value$plusargs("long_stalls=%d", long_stalls)) begin
      long_stalls = 0;
    end
    if (!$value$plusargs("write_stalls=%d", write_stalls)) begin
      write_stalls = 0;
    end
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 0;
    end
    if (!$value$plusargs("aligned=%d", aligned)) begin
      aligned = 0;
    end
    if (WINDOW_PASSES == 2) begin
      aligned = 1;
    end
    phase_offset = $urandom_range(31);
    if (windows > MAX_WINDOWS) begin
      $display("sequencer_tb: FAIL, at most %0d windows", MAX_WINDOWS);
      $fatal(1);
    end
    in_pitch = 12'($urandom);
    out_pitch = 12'($urandom);
    $display("sequencer_tb: %0d pipelines, %0d windows, long stalls %0d, write stalls %0d, resets %0d, aligned %0d",
             PIPELINES, windows, long_stalls, write_stalls, resets, aligned);

    repeat (5) @(negedge clk);
    rst = 1'b0;

    while (completed < windows && cycle < TIMEOUT && errors == 0) begin
      start_segment(resets != 0 ? $urandom_range(windows - completed > 6 ? 6 : windows - completed, 1) : windows);
      run_segment(stopped);
      completed += dones;
      if (stopped) begin
        early_resets++;
      end else begin
        if (second_pending || seconds != (WINDOW_PASSES == 2 ? started : 0)) begin
          error($sformatf("%0d second passes for %0d windows", seconds, started));
        end
        if (dones != segment_windows || toggles != segment_windows) begin
          error($sformatf("%0d desc_done pulses for %0d toggles, expected %0d", dones, toggles, segment_windows));
        end
        if (slot_free !== 1'b1 || fetch_owned !== '0 || window_owned !== '0 || test_owned !== '0) begin
          error($sformatf("slots not free after the run: free %b, owned %b %b %b", slot_free, fetch_owned,
                          window_owned, test_owned));
        end
      end
      if (resets != 0) begin
        apply_reset();
      end
    end

    if (completed < windows && errors == 0) begin
      error($sformatf("%0d of %0d windows done", completed, windows));
    end
    if (resets != 0) begin
      $display("sequencer_tb: %0d resets, %0d of them before the segment was done, %0d between the passes, %0d of one cycle after the first peak set",
               resets_done, early_resets, resets_between, resets_at_launch);
      if (resets_at_launch == 0) begin
        error("no reset of one cycle came after a first peak set");
      end
      if (WINDOW_PASSES == 2 && resets_between == 0) begin
        error("no reset came between the two passes of a window");
      end
    end
    if (aligned != 0) begin
      $display("sequencer_tb: %0d first passes one window period after the last, %0d later, %0d second passes",
               back_to_back, later_starts, second_passes);
      if (back_to_back == 0) begin
        error("no window waited for the window period");
      end
    end
    $display("sequencer_tb: %0d cycles, %0d windows, %0d of them waiting for the write request, %0d errors", cycle,
             completed, write_gated, errors);
    if (errors == 0) begin
      $display("sequencer_tb: PASS");
      $finish;
    end else begin
      $display("sequencer_tb: FAIL");
      $fatal(1);
    end
  end

endmodule
