// Write master unit test
`timescale 1ns / 1ps

module write_master_tb;

  localparam int OUTSTANDING = 32;
  localparam int BUFFER = 4;
  localparam int RING = 64;
  localparam int RESPONSES = 128;
  localparam int MAX_REPORTS = 20;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        drain = 1'b0;
  logic        request_valid = 1'b0;
  logic [39:0] request = '0;
  logic        axi_wr_awready = 1'b0;
  logic        axi_wr_wready = 1'b0;
  logic [1:0]  axi_wr_bresp = 2'b00;
  logic        axi_wr_bvalid = 1'b0;
  logic        fifo_empty = 1'b1;
  logic        fifo_valid = 1'b0;
  logic [63:0] fifo_data = '0;

  logic        request_ready;
  logic [31:0] axi_wr_awaddr;
  logic [7:0]  axi_wr_awlen;
  logic [2:0]  axi_wr_awsize;
  logic [1:0]  axi_wr_awburst;
  logic        axi_wr_awvalid;
  logic [63:0] axi_wr_wdata;
  logic [7:0]  axi_wr_wstrb;
  logic        axi_wr_wlast;
  logic        axi_wr_wvalid;
  logic        axi_wr_bready;
  logic        fifo_read;
  logic        idle;
  logic        error_toggle;
  logic        done_toggle;

  axi_write_master u_write_master (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .drain         (drain),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request       (request),
    .axi_wr_awaddr (axi_wr_awaddr),
    .axi_wr_awlen  (axi_wr_awlen),
    .axi_wr_awsize (axi_wr_awsize),
    .axi_wr_awburst(axi_wr_awburst),
    .axi_wr_awvalid(axi_wr_awvalid),
    .axi_wr_awready(axi_wr_awready),
    .axi_wr_wdata  (axi_wr_wdata),
    .axi_wr_wstrb  (axi_wr_wstrb),
    .axi_wr_wlast  (axi_wr_wlast),
    .axi_wr_wvalid (axi_wr_wvalid),
    .axi_wr_wready (axi_wr_wready),
    .axi_wr_bresp  (axi_wr_bresp),
    .axi_wr_bvalid (axi_wr_bvalid),
    .axi_wr_bready (axi_wr_bready),
    .fifo_empty    (fifo_empty),
    .fifo_read     (fifo_read),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .idle          (idle),
    .error_toggle  (error_toggle),
    .done_toggle   (done_toggle)
  );

  always #0.5 clk = ~clk;

  // stop a run that no longer advances
  int watchdog_ns = 1000000;

  initial begin
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    repeat (watchdog_ns) begin
      #1;
    end
    $fatal(1, "write_master_tb: watchdog expired after %0d ns", watchdog_ns);
  end

  int    errors = 0;
  int    cycle = 0;
  string case_name = "reset";

  // Stop at the first report past the limit, so that a broken design ends quickly.
  task automatic fail(input string text);
    errors++;
    if (errors > MAX_REPORTS) begin
      $display("write_master_tb: FAIL, more than %0d errors by cycle %0d", MAX_REPORTS, cycle);
      $fatal(1, "write_master_tb: FAIL");
    end
    $display("write_master_tb: cycle %0d, %s: %s", cycle, case_name, text);
  endtask

  function automatic bit chance(input int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model. It is driven by the inputs alone and counts bursts as whole
  // numbers, so a response pointer that overtakes the data pointer shows at once.

  logic        modelled = 1'b0;
  logic        model_active;
  logic [4:0]  model_row;
  logic        model_half;
  logic [27:0] model_row_address;
  logic [11:0] model_pitch;
  logic        model_awvalid;
  logic [27:0] model_awaddr;
  logic        model_awaddr_known = 1'b0;
  logic        model_awshort;
  logic        model_burst_short [RING];
  logic        model_window_last [RING];
  int          loaded;
  int          accepted;
  int          presented;
  int          answered;
  int          reserved;
  logic [63:0] model_words [BUFFER];
  int          word_head;
  int          word_count;
  logic        model_wvalid;
  logic        model_wstrb_on;
  logic        model_wlast;
  int          model_beat;
  logic [63:0] model_wdata;
  logic        model_wdata_known = 1'b0;
  logic        model_done;
  logic        model_error;
  logic        error_waiting;
  logic        error_toggled;

  function automatic bit model_split();
    return model_row_address[7:0] == 8'hFF;
  endfunction

  function automatic bit model_load();
    return model_active && !drain && (loaded - answered < OUTSTANDING) && !model_awvalid;
  endfunction

  function automatic bit model_fifo_read();
    return !drain && !fifo_empty && reserved < BUFFER;
  endfunction

  function automatic bit model_data_due();
    return (!model_wvalid || axi_wr_wready) && presented != accepted;
  endfunction

  // take one clock edge with the inputs of this cycle
  function automatic void model_edge();
    bit          take;
    bit          split;
    bit          row_last;
    bit          window_last;
    logic [27:0] burst_address;
    bit          load;
    bit          read;
    bit          push;
    bit          data_load;
    bit          filler_load;
    bit          beat_last;
    bit          response;
    bit          stray;
    bit          error_event;
    logic [63:0] popped;

    take = request_valid && !model_active;
    split = model_split();
    row_last = !split || model_half;
    window_last = row_last && model_row == 5'd31;
    burst_address = model_half ? model_row_address + 28'd1 : model_row_address;
    load = model_load();
    read = model_fifo_read();
    push = fifo_valid && !drain;
    data_load = model_data_due() && !drain && word_count != 0;
    filler_load = model_data_due() && drain;
    beat_last = model_beat == (model_burst_short[presented % RING] ? 1 : 3);
    response = axi_wr_bvalid && !rst;
    stray = answered == presented;
    error_event = response && (stray || axi_wr_bresp != 2'b00);

    // window address registers, loaded even in reset
    if (take) begin
      model_pitch = request[11:0];
      model_row_address = request[39:12];
    end else if (load && row_last) begin
      model_row_address = model_row_address + 28'(model_pitch);
    end

    // The data register has no reset, and its gate is open in reset, so a beat loaded
    // in a reset cycle still reaches axi_wr_wdata.
    if (rst && data_load) begin
      model_wdata = model_words[word_head];
      model_wdata_known = 1'b1;
    end

    if (rst) begin
      model_active = 1'b0;
      model_row = '0;
      model_half = 1'b0;
      model_awvalid = 1'b0;
      model_awshort = 1'b0;
      loaded = 0;
      accepted = 0;
      presented = 0;
      answered = 0;
      reserved = 0;
      word_head = 0;
      word_count = 0;
      model_wvalid = 1'b0;
      model_wstrb_on = 1'b0;
      model_wlast = 1'b0;
      model_beat = 0;
      model_done = 1'b0;
      model_error = 1'b0;
      error_waiting = 1'b0;
      error_toggled = 1'b0;
      modelled = 1'b1;
      return;
    end

    // window walk
    if (drain) begin
      model_active = 1'b0;
      model_row = '0;
      model_half = 1'b0;
    end else if (take) begin
      model_active = 1'b1;
      model_row = '0;
      model_half = 1'b0;
    end else if (load) begin
      if (row_last) begin
        if (model_row == 5'd31) begin
          model_active = 1'b0;
        end
        model_row = model_row + 5'd1;
        model_half = 1'b0;
      end else begin
        model_half = 1'b1;
      end
    end

    // address channel and burst records
    if (load) begin
      model_awaddr = burst_address;
      model_awaddr_known = 1'b1;
      model_awshort = split;
      model_burst_short[loaded % RING] = split;
      model_window_last[loaded % RING] = window_last;
      loaded++;
    end
    if (model_awvalid && axi_wr_awready) begin
      accepted++;
    end
    if (load) begin
      model_awvalid = 1'b1;
    end else if (axi_wr_awready) begin
      model_awvalid = 1'b0;
    end

    // beat buffer
    popped = model_words[word_head];
    if (drain) begin
      reserved = 0;
      word_head = 0;
      word_count = 0;
    end else begin
      reserved = reserved + int'(read) - int'(data_load);
      if (data_load) begin
        word_head = (word_head + 1) % BUFFER;
        word_count--;
      end
      if (push) begin
        model_words[(word_head + word_count) % BUFFER] = fifo_data;
        word_count++;
      end
    end

    // data channel
    if (data_load || filler_load) begin
      model_wvalid = 1'b1;
      model_wstrb_on = data_load;
      model_wlast = beat_last;
      if (data_load) begin
        model_wdata = popped;
        model_wdata_known = 1'b1;
      end
      if (beat_last) begin
        model_beat = 0;
        presented++;
      end else begin
        model_beat++;
      end
    end else if (axi_wr_wready) begin
      model_wvalid = 1'b0;
    end

    // responses: a counted one may complete a window, a stray one moves nothing
    if (response && !stray) begin
      if (model_window_last[answered % RING] && !drain) begin
        model_done = !model_done;
      end
      answered++;
    end
    if (drain) begin
      model_done = 1'b0;
    end

    // Errors toggle the flag at most every other edge, and one that has to wait is kept
    // until the next edge that may toggle. Errors that wait together give one toggle.
    if (drain) begin
      model_error = 1'b0;
      error_waiting = 1'b0;
      error_toggled = 1'b0;
    end else if ((error_event || error_waiting) && !error_toggled) begin
      model_error = !model_error;
      error_waiting = 1'b0;
      error_toggled = 1'b1;
    end else begin
      error_waiting = error_waiting || error_event;
      error_toggled = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Environment: window requests, the write FIFO and the AXI slave

  // requests
  int          windows_waiting = 0;
  logic        sending = 1'b0;
  logic [39:0] sending_request;
  int          request_gap = 0;
  int          request_gap_max = 8;
  int          junk_request_percent = 20;
  int          request_kind = -1;

  function automatic logic [39:0] new_request();
    logic [27:0] base;
    logic [11:0] pitch;
    base = 28'($urandom);
    pitch = 12'($urandom);
    case (request_kind >= 0 ? request_kind : int'($urandom % 6))
      0: begin
        // every row split at a page
        base[7:0] = 8'hFF;
        pitch[7:0] = 8'h00;
      end
      1: begin
        // some rows split, first at a random row
        base[7:0] = 8'($urandom % 32);
        pitch = 12'(pick(2, 12));
      end
      2: begin
        // rows packed one after another
        pitch = 12'h002;
      end
      3: begin
        // addresses that wrap at 4 GB
        base[27:20] = 8'hFF;
        pitch[11:8] = 4'hF;
      end
      4: begin
        // exactly one row split, so 33 bursts
        base[7:0] = 8'hC1 + 8'(2 * pick(0, 31));
        pitch = 12'h002;
      end
      default: begin
      end
    endcase
    return {base, pitch};
  endfunction

  // FIFO with its two-cycle read, cleared in reset and drain as the real one is
  int          fifo_level = 0;
  int          fifo_percent = 90;
  logic        read_pending = 1'b0;
  logic        read_ready = 1'b0;
  logic [63:0] read_word;
  logic [63:0] ready_word;

  // AXI slave
  int          aw_ready_percent = 100;
  int          acceptance = 0;
  int          w_ready_percent = 100;
  int          b_gap_percent = 0;
  int          b_delay_max = 0;
  int          error_percent = 0;
  int          hold_last = 0;
  logic        b_hold = 1'b0;
  logic        keep_responses = 1'b0;
  logic [7:0]  slave_awlen [RING];
  int          slave_aw_count = 0;
  int          slave_b_count = 0;
  int          slave_w_burst = 0;
  int          slave_w_beat = 0;
  int          response_due [RESPONSES];
  logic [1:0]  response_code [RESPONSES];
  int          response_head = 0;
  int          response_count = 0;
  logic        from_queue = 1'b0;

  // responses that the directed cases add
  logic        extra_response = 1'b0;
  logic [1:0]  extra_code = 2'b00;

  // reset and drain as the cases want them
  logic        want_rst = 1'b1;
  logic        want_drain = 1'b0;
  int          scan_percent = 0;

  // ---------------------------------------------------------------------------
  // Port values seen in the previous cycle, for the handshake rules

  logic        last_rst = 1'b1;
  logic        last_drain = 1'b0;
  logic        last_awvalid = 1'b0;
  logic        last_awready = 1'b0;
  logic [31:0] last_awaddr;
  logic [7:0]  last_awlen;
  logic        last_wvalid = 1'b0;
  logic        last_wready = 1'b0;
  logic [63:0] last_wdata;
  logic [7:0]  last_wstrb;
  logic        last_wlast;
  logic        last_error_toggle = 1'b0;
  logic        last_stray = 1'b0;
  int          last_error_change = -10;

  // coverage
  int strays_okay = 0;
  int strays_error = 0;
  int strays_between = 0;
  int strays_in_window = 0;
  int strays_before_last = 0;
  int strays_back_to_back = 0;
  int strays_after_drain = 0;
  int strays_in_drain = 0;
  int strays_in_drain_error = 0;
  int early_counted = 0;
  int early_done = 0;
  int counted_in_drain = 0;
  int limit_cycles = 0;
  int limit_loads = 0;
  int errors_paced = 0;
  int errors_merged = 0;
  int error_codes = 0;
  int windows_done = 0;
  int windows_accepted = 0;
  int bursts_split = 0;
  int bursts_loaded = 0;
  int drains = 0;
  int drains_early = 0;
  int resets = 0;
  int requests_dropped = 0;
  int scan_cycles = 0;
  int last_beats_held = 0;

  // ---------------------------------------------------------------------------
  // One cycle: drive the inputs after the falling edge, check every output against
  // the model, then let the model and the environment take the rising edge.

  task automatic drive();
    rst = want_rst;
    drain = want_drain;
    scan_en = chance(scan_percent);

    // window request, with changing data while none is offered
    request_valid = sending || ((want_rst || want_drain) && chance(junk_request_percent));
    request = sending ? sending_request : 40'({$urandom, $urandom});

    // write FIFO
    fifo_empty = fifo_level == 0;
    fifo_valid = read_ready;
    fifo_data = read_ready ? ready_word : {$urandom, $urandom};

    // Address and data channels. A slave with a write acceptance takes no address while that
    // many of its bursts await B.
    axi_wr_awready = chance(aw_ready_percent)
                     && (acceptance == 0 || slave_aw_count - slave_b_count < acceptance);

    // Hold a last beat on the port, every one (1) or only the last of a window (2). A beat
    // whose burst is already answered is let go, or its own response would never come.
    if (model_wvalid && model_wlast && answered < presented && (hold_last == 1
        || (hold_last == 2 && model_window_last[(presented + RING - 1) % RING]))) begin
      axi_wr_wready = 1'b0;
    end else begin
      axi_wr_wready = chance(w_ready_percent);
    end

    // response channel
    from_queue = 1'b0;
    axi_wr_bresp = 2'($urandom);
    if (extra_response) begin
      axi_wr_bvalid = 1'b1;
      axi_wr_bresp = extra_code;
    end else if (!b_hold && response_count > 0 && response_due[response_head] <= cycle
                 && !chance(b_gap_percent)) begin
      axi_wr_bvalid = 1'b1;
      axi_wr_bresp = response_code[response_head];
      from_queue = 1'b1;
    end else begin
      axi_wr_bvalid = want_rst && chance(30);
    end
  endtask

  task automatic check_ports();
    if (!modelled) begin
      return;
    end
    if (request_ready !== !model_active) begin
      fail($sformatf("request_ready is %b, expected %b", request_ready, !model_active));
    end
    if (axi_wr_awvalid !== (model_awvalid && !rst)) begin
      fail($sformatf("axi_wr_awvalid is %b, expected %b", axi_wr_awvalid, model_awvalid && !rst));
    end
    if (model_awaddr_known && axi_wr_awaddr !== {model_awaddr, 4'h0}) begin
      fail($sformatf("axi_wr_awaddr is %h, expected %h", axi_wr_awaddr, {model_awaddr, 4'h0}));
    end
    if (axi_wr_awlen !== (model_awshort ? 8'd1 : 8'd3)) begin
      fail($sformatf("axi_wr_awlen is %0d, expected %0d", axi_wr_awlen, model_awshort ? 1 : 3));
    end
    if (axi_wr_awsize !== 3'd3 || axi_wr_awburst !== 2'd1) begin
      fail($sformatf("axi_wr_awsize %0d and axi_wr_awburst %0d, expected 3 and 1", axi_wr_awsize,
                     axi_wr_awburst));
    end
    if (axi_wr_wvalid !== (model_wvalid && !rst)) begin
      fail($sformatf("axi_wr_wvalid is %b, expected %b", axi_wr_wvalid, model_wvalid && !rst));
    end
    if (model_wdata_known && axi_wr_wdata !== model_wdata) begin
      fail($sformatf("axi_wr_wdata is %h, expected %h", axi_wr_wdata, model_wdata));
    end
    if (axi_wr_wstrb !== {8{model_wstrb_on}}) begin
      fail($sformatf("axi_wr_wstrb is %h, expected %h", axi_wr_wstrb, {8{model_wstrb_on}}));
    end
    if (axi_wr_wlast !== model_wlast) begin
      fail($sformatf("axi_wr_wlast is %b, expected %b", axi_wr_wlast, model_wlast));
    end
    if (axi_wr_bready !== !rst) begin
      fail($sformatf("axi_wr_bready is %b with rst %b", axi_wr_bready, rst));
    end
    if (fifo_read !== model_fifo_read()) begin
      fail($sformatf("fifo_read is %b, expected %b", fifo_read, model_fifo_read()));
    end
    if (idle !== (!model_awvalid && !model_wvalid && loaded == answered)) begin
      fail($sformatf("idle is %b, expected %b (%0d bursts loaded, %0d answered)", idle,
                     !model_awvalid && !model_wvalid && loaded == answered, loaded, answered));
    end
    if (done_toggle !== model_done) begin
      fail($sformatf("done_toggle is %b, expected %b", done_toggle, model_done));
    end
    if (error_toggle !== model_error) begin
      fail($sformatf("error_toggle is %b, expected %b (%0d responses answered, %0d bursts presented)",
                     error_toggle, model_error, answered, presented));
    end
  endtask

  // AXI rules that hold whatever the model says
  task automatic check_protocol();
    if (!modelled) begin
      return;
    end
    if (last_awvalid && !last_awready && !last_rst && !rst) begin
      if (!axi_wr_awvalid) begin
        fail("axi_wr_awvalid fell before its handshake");
      end else if (axi_wr_awaddr !== last_awaddr || axi_wr_awlen !== last_awlen) begin
        fail("AW payload changed before its handshake");
      end
    end
    if (last_wvalid && !last_wready && !last_rst && !rst) begin
      if (!axi_wr_wvalid) begin
        fail("axi_wr_wvalid fell before its handshake");
      end else if (axi_wr_wdata !== last_wdata || axi_wr_wstrb !== last_wstrb || axi_wr_wlast !== last_wlast) begin
        fail("W payload changed before its handshake");
      end
    end
    if (axi_wr_awvalid) begin
      if (axi_wr_awlen != 8'd1 && axi_wr_awlen != 8'd3) begin
        fail($sformatf("burst length %0d", axi_wr_awlen + 1));
      end else if (int'(axi_wr_awaddr[11:0]) + 8 * (int'(axi_wr_awlen) + 1) > 4096) begin
        fail($sformatf("burst at %h crosses a 4 KB page", axi_wr_awaddr));
      end
    end
    if (axi_wr_wvalid && slave_w_burst >= slave_aw_count) begin
      fail("W beat presented before its AW was accepted");
    end
    if (axi_wr_wvalid && axi_wr_wstrb != 8'hFF && axi_wr_wstrb != 8'h00) begin
      fail($sformatf("wstrb %h", axi_wr_wstrb));
    end
    // clears by reset and drain are exempt
    if (error_toggle !== last_error_toggle && !last_rst && !last_drain) begin
      if (cycle - last_error_change < 2) begin
        fail("error_toggle changed at two edges in a row");
      end
      last_error_change = cycle;
    end
  endtask

  // count what the coming edge will exercise
  task automatic count_coverage();
    bit response;
    bit stray;
    bit event_now;

    if (!modelled || rst) begin
      last_stray = 1'b0;
      return;
    end
    response = axi_wr_bvalid;
    stray = answered == presented;
    if (response && stray) begin
      if (drain) begin
        strays_in_drain++;
        if (axi_wr_bresp != 2'b00) begin
          strays_in_drain_error++;
        end
      end else begin
        if (axi_wr_bresp == 2'b00) begin
          strays_okay++;
        end else begin
          strays_error++;
        end
        if (!model_active && loaded == answered) begin
          strays_between++;
        end
        if (model_active) begin
          strays_in_window++;
        end
        if (accepted > presented) begin
          strays_before_last++;
        end
        if (last_stray) begin
          strays_back_to_back++;
        end
        if (last_drain) begin
          strays_after_drain++;
        end
      end
    end
    if (response && !stray) begin
      if (drain) begin
        counted_in_drain++;
      end
      if (model_wvalid && model_wlast && presented - 1 == answered) begin
        early_counted++;
        if (model_window_last[answered % RING]) begin
          early_done++;
        end
      end
      if (model_window_last[answered % RING] && !drain) begin
        windows_done++;
        if (acceptance != 0) begin
          windows_accepted++;
        end
      end
    end
    last_stray = response && stray && !drain;

    event_now = response && (stray || axi_wr_bresp != 2'b00) && !drain;
    if (event_now && axi_wr_bresp != 2'b00) begin
      error_codes++;
    end
    if (event_now && error_toggled) begin
      errors_paced++;
    end
    if (event_now && error_waiting) begin
      errors_merged++;
    end
    if (model_active && !drain && !model_awvalid) begin
      if (loaded - answered >= OUTSTANDING) begin
        limit_cycles++;
      end else if (loaded - answered == OUTSTANDING - 1) begin
        limit_loads++;
      end
    end
    if (model_load()) begin
      bursts_loaded++;
      if (model_split()) begin
        bursts_split++;
      end
    end
    if (drain && !last_drain) begin
      drains++;
    end
    if (request_valid && request_ready && drain) begin
      requests_dropped++;
    end
    if (scan_en) begin
      scan_cycles++;
    end
    if (last_wvalid && last_wlast && !last_wready && axi_wr_wvalid) begin
      last_beats_held++;
    end
  endtask

  // requests, FIFO and slave at the rising edge
  task automatic environment_edge();
    int count_before;

    // requests
    if (sending && request_ready) begin
      sending = 1'b0;
      request_gap = pick(0, request_gap_max);
    end else if (!sending && windows_waiting > 0) begin
      if (request_gap > 0) begin
        request_gap--;
      end else begin
        sending = 1'b1;
        sending_request = new_request();
        windows_waiting--;
      end
    end

    // FIFO
    if (rst || drain) begin
      read_pending = 1'b0;
      read_ready = 1'b0;
    end else begin
      read_ready = read_pending;
      ready_word = read_word;
      read_pending = fifo_read && !fifo_empty;
      if (read_pending) begin
        read_word = {$urandom, $urandom};
        fifo_level--;
      end
    end
    if (fifo_level < 64 && chance(fifo_percent)) begin
      fifo_level++;
    end

    // slave
    if (rst) begin
      if (!keep_responses) begin
        response_count = 0;
      end
      slave_aw_count = 0;
      slave_b_count = 0;
      slave_w_burst = 0;
      slave_w_beat = 0;
    end else begin
      count_before = slave_aw_count;
      if (axi_wr_awvalid && axi_wr_awready) begin
        slave_awlen[slave_aw_count % RING] = axi_wr_awlen;
        slave_aw_count++;
      end
      if (axi_wr_wvalid && axi_wr_wready && slave_w_burst < count_before) begin
        if (axi_wr_wlast !== (slave_w_beat == int'(slave_awlen[slave_w_burst % RING]))) begin
          fail($sformatf("wlast %b on beat %0d of a burst of %0d", axi_wr_wlast, slave_w_beat,
                         slave_awlen[slave_w_burst % RING] + 1));
        end
        if (axi_wr_wlast) begin
          if (response_count >= RESPONSES) begin
            fail("slave response queue overflow");
          end else begin
            response_due[(response_head + response_count) % RESPONSES] = cycle + 1 + pick(0, b_delay_max);
            response_code[(response_head + response_count) % RESPONSES] =
                chance(error_percent) ? 2'(pick(1, 3)) : 2'b00;
            response_count++;
          end
          slave_w_burst++;
          slave_w_beat = 0;
        end else begin
          slave_w_beat++;
        end
      end
      if (from_queue) begin
        response_head = (response_head + 1) % RESPONSES;
        response_count--;
        slave_b_count++;
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    drive();
    #0.25;
    check_ports();
    check_protocol();
    count_coverage();
    if (rst && !last_rst) begin
      resets++;
    end
    model_edge();
    environment_edge();
    last_rst = rst;
    last_drain = drain;
    last_awvalid = axi_wr_awvalid;
    last_awready = axi_wr_awready;
    last_awaddr = axi_wr_awaddr;
    last_awlen = axi_wr_awlen;
    last_wvalid = axi_wr_wvalid;
    last_wready = axi_wr_wready;
    last_wdata = axi_wr_wdata;
    last_wstrb = axi_wr_wstrb;
    last_wlast = axi_wr_wlast;
    last_error_toggle = error_toggle;
  endtask

  task automatic run(input int cycles);
    repeat (cycles) begin
      step();
    end
  endtask

  // present one response of the given code in the next cycle, besides the slave's own
  task automatic inject(input logic [1:0] code);
    extra_response = 1'b1;
    extra_code = code;
    step();
    extra_response = 1'b0;
  endtask

  // keep a window coming while a case waits for its moment
  task automatic step_busy();
    if (windows_waiting == 0 && !sending && !model_active) begin
      windows_waiting = 1;
    end
    step();
  endtask

  function automatic bit settled();
    return windows_waiting == 0 && !sending && !model_active && loaded == answered && !model_awvalid
           && !model_wvalid && response_count == 0;
  endfunction

  // wait until every window is written and answered
  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while (!settled()) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("not settled after %0d cycles (%0d bursts loaded, %0d answered, %0d windows waiting)",
                       limit, loaded, answered, windows_waiting));
        return;
      end
    end
  endtask

  task automatic check_waited(input int waited, input string what);
    if (waited > 20000) begin
      fail($sformatf("no %s within 20000 cycles", what));
    end
  endtask

  task automatic traffic(input int aw, input int w, input int gap, input int delay, input int error);
    aw_ready_percent = aw;
    w_ready_percent = w;
    b_gap_percent = gap;
    b_delay_max = delay;
    error_percent = error;
  endtask

  task automatic reset_pulse(input int length, input bit with_drain);
    want_rst = 1'b1;
    want_drain = with_drain;
    run(length);
    want_rst = 1'b0;
  endtask

  // drop drain the cycle after the master reports idle, as the top does
  task automatic end_drain(input int limit);
    int waited;
    waited = 0;
    while (!(idle === 1'b1 && (!keep_responses || response_count == 0))) begin
      step();
      waited++;
      if (waited > limit) begin
        fail("the drain did not end");
        break;
      end
    end
    want_drain = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Cases

  task automatic case_windows();
    case_name = "windows";
    $display("write_master_tb: %s", case_name);
    traffic(100, 100, 0, 0, 0);
    windows_waiting = 2;
    settle(4000);
    traffic(60, 50, 30, 8, 10);
    windows_waiting = 3;
    settle(10000);
  endtask

  task automatic case_stray_between();
    case_name = "stray between windows";
    $display("write_master_tb: %s", case_name);
    settle(4000);
    run(3);
    inject(2'b00);
    run(4);
    inject(2'b10);
    run(3);
    inject(2'b11);
    run(2);
    inject(2'b01);
    run(5);

    // back to back in consecutive cycles
    inject(2'b00);
    inject(2'b10);
    inject(2'b00);
    inject(2'b00);
    inject(2'b11);
    run(4);
    inject(2'b10);
    run(1);
    inject(2'b00);
    run(6);

    // the master must go on issuing bursts
    traffic(80, 80, 20, 4, 0);
    windows_waiting = 2;
    settle(10000);
  endtask

  task automatic case_stray_in_window();
    int waited;
    case_name = "stray in a window";
    $display("write_master_tb: %s", case_name);
    traffic(70, 60, 20, 6, 0);
    windows_waiting = 3;
    for (int number = 0; number < 12; number++) begin
      waited = 0;
      while (!(model_active && answered == presented && loaded > answered) && waited <= 20000) begin
        step_busy();
        waited++;
      end
      check_waited(waited, "stray point in a window");
      inject(number % 3 == 0 ? 2'b10 : 2'b00);
      run(pick(2, 40));
    end

    // several in a row while the data channel waits
    waited = 0;
    while (!(model_active && answered == presented) && waited <= 20000) begin
      step_busy();
      waited++;
    end
    check_waited(waited, "stray point for a row of strays");
    w_ready_percent = 0;
    inject(2'b00);
    inject(2'b00);
    inject(2'b10);
    inject(2'b00);
    w_ready_percent = 60;
    settle(20000);
  endtask

  task automatic case_early();
    int waited;
    case_name = "early responses";
    $display("write_master_tb: %s", case_name);

    // before the last beat of a burst is presented: stray
    traffic(70, 30, 0, 3, 0);
    windows_waiting = 2;
    for (int number = 0; number < 8; number++) begin
      waited = 0;
      while (!(accepted > presented && answered == presented) && waited <= 20000) begin
        step_busy();
        waited++;
      end
      check_waited(waited, "burst with its last beat still to come");
      inject(number % 2 == 0 ? 2'b00 : 2'b10);
      run(pick(1, 30));
    end
    settle(20000);

    // while the last beat waits for wready: counted for that burst
    traffic(80, 70, 0, 2, 0);
    windows_waiting = 3;
    for (int number = 0; number < 10; number++) begin
      hold_last = number < 8 ? 1 : 2;
      waited = 0;
      while (!(model_wvalid && model_wlast && answered == presented - 1
               && (number < 8 || model_window_last[answered % RING])) && waited <= 20000) begin
        step_busy();
        waited++;
      end
      check_waited(waited, "last beat waiting with its burst next to answer");
      run(pick(0, 2));
      inject(number % 4 == 3 ? 2'b10 : 2'b00);
      run(pick(0, 3));
      hold_last = 0;
      run(pick(1, 6));
    end
    settle(20000);

    // the last burst of the last window answered early: not idle until its beat is taken
    windows_waiting = 1;
    hold_last = 2;
    waited = 0;
    while (!(model_wvalid && model_wlast && answered == presented - 1 && loaded == presented
             && model_window_last[answered % RING]) && waited <= 20000) begin
      step();
      waited++;
    end
    check_waited(waited, "last beat of the last window");
    inject(2'b00);
    run(pick(2, 6));
    hold_last = 0;
    settle(20000);
  endtask

  // Windows of 33 bursts move the end of each window on by one slot of the burst records,
  // so that a window ends in every slot.
  task automatic case_slots();
    case_name = "window end in every burst slot";
    $display("write_master_tb: %s", case_name);
    traffic(100, 100, 0, 2, 0);
    request_kind = 4;
    windows_waiting = 33;
    settle(40000);
    request_kind = -1;
  endtask

  // A slave with a write acceptance of one to four bursts keeps few bursts in flight, so each
  // response comes soon after its burst's load. At each acceptance, windows of 33 bursts end in
  // every burst slot.
  task automatic case_acceptance();
    case_name = "slave write acceptance";
    $display("write_master_tb: %s", case_name);
    traffic(100, 100, 0, 0, 0);
    request_kind = 4;
    for (acceptance = 1; acceptance <= 4; acceptance++) begin
      windows_waiting = 32;
      settle(80000);
    end
    acceptance = 0;
    request_kind = -1;
  endtask

  task automatic case_drain();
    int waited;
    case_name = "drain";
    $display("write_master_tb: %s", case_name);
    for (int round = 0; round < 4; round++) begin
      traffic(60, 50, 20, 12, 20);
      windows_waiting = 2;
      run(pick(60, 300));
      want_drain = 1'b1;
      windows_waiting = 0;
      if (round == 3) begin
        want_rst = 1'b1;
        keep_responses = 1'b1;
        run(16);
        want_rst = 1'b0;
      end

      // strays while draining, alone and back to back
      for (int number = 0; number < 4; number++) begin
        waited = 0;
        while (!(answered == presented) && waited <= 20000) begin
          step();
          waited++;
        end
        check_waited(waited, "stray point in the drain");
        inject(number % 2 == 0 ? 2'b10 : 2'b00);
        if (number == 3) begin
          inject(2'b00);
          inject(2'b11);
        end
        run(pick(0, 8));
      end

      // then one in the first cycle after the drain
      end_drain(20000);
      keep_responses = 1'b0;
      inject(round % 2 == 0 ? 2'b00 : 2'b10);
      run(5);
      settle(20000);
    end

    // a drain that ends while bursts are still open
    traffic(70, 60, 10, 6, 10);
    windows_waiting = 2;
    run(pick(100, 300));
    windows_waiting = 0;
    want_drain = 1'b1;
    run(pick(2, 6));
    want_drain = 1'b0;
    drains_early++;
    settle(20000);

    // the master must go on after the drains
    traffic(90, 90, 0, 2, 0);
    windows_waiting = 2;
    settle(10000);
  endtask

  task automatic case_limit();
    int waited;
    case_name = "32 bursts awaiting B";
    $display("write_master_tb: %s", case_name);
    traffic(100, 100, 0, 0, 0);
    b_hold = 1'b1;
    windows_waiting = 2;
    waited = 0;
    while (loaded - answered < OUTSTANDING && waited <= 20000) begin
      step();
      waited++;
    end
    check_waited(waited, "32 bursts awaiting B");
    run(40);

    // release one response at a time
    for (int number = 0; number < 6; number++) begin
      b_hold = 1'b0;
      waited = 0;
      while (loaded - answered == OUTSTANDING && waited <= 200) begin
        step();
        waited++;
      end
      b_hold = 1'b1;
      run(pick(3, 12));
    end
    b_hold = 1'b0;
    settle(20000);
  endtask

  task automatic case_errors();
    case_name = "error responses";
    $display("write_master_tb: %s", case_name);
    traffic(100, 100, 0, 0, 100);
    windows_waiting = 2;
    settle(10000);
    traffic(80, 80, 40, 3, 50);
    windows_waiting = 1;
    settle(10000);
  endtask

  task automatic case_resets();
    case_name = "resets";
    $display("write_master_tb: %s", case_name);
    for (int number = 0; number < 6; number++) begin
      traffic(70, 70, 20, 6, 10);
      windows_waiting = 2;
      run(pick(20, 400));
      windows_waiting = 0;
      reset_pulse(pick(1, 4), number % 2 == 1);
      if (want_drain) begin
        end_drain(20000);
      end
      run(pick(0, 6));
      if (number == 2) begin
        inject(2'b00);
      end
      settle(20000);
    end
  endtask

  task automatic case_scan();
    case_name = "scan_en in functional use";
    $display("write_master_tb: %s", case_name);
    scan_percent = 50;
    traffic(70, 70, 20, 5, 10);
    windows_waiting = 2;
    settle(20000);
    scan_percent = 0;
  endtask

  // random traffic, strays, drains and resets
  task automatic case_random(input int windows);
    int window_count;
    int plan;
    case_name = "random";
    $display("write_master_tb: %s, %0d windows", case_name, windows);
    window_count = 0;
    while (window_count < windows) begin
      traffic(pick(20, 100), pick(20, 100), pick(0, 50), pick(0, 20), pick(0, 30));
      scan_percent = chance(20) ? 30 : 0;
      fifo_percent = pick(30, 100);
      request_gap_max = pick(0, 40);
      windows_waiting = pick(1, 3);
      window_count += windows_waiting;
      plan = $urandom % 10;
      if (plan < 4) begin
        // strays here and there until the windows are out
        for (int waited = 0; !settled() && waited < 40000; waited++) begin
          if (chance(2)) begin
            inject(2'($urandom));
          end else begin
            step();
          end
        end
      end else if (plan < 6) begin
        // a drain at a random point, ended early or at idle
        run(pick(10, 600));
        windows_waiting = 0;
        want_drain = 1'b1;
        if (chance(50)) begin
          run(pick(1, 20));
          want_drain = 1'b0;
          drains_early++;
        end else begin
          for (int number = pick(0, 3); number > 0; number--) begin
            run(pick(0, 10));
            inject(2'($urandom));
          end
          end_drain(20000);
          if (chance(50)) begin
            inject(2'($urandom));
          end
        end
        settle(40000);
      end else if (plan < 7) begin
        // a reset at a random point
        run(pick(10, 600));
        windows_waiting = 0;
        keep_responses = chance(50);
        reset_pulse(pick(1, 8), chance(70));
        if (want_drain) begin
          end_drain(20000);
        end
        keep_responses = 1'b0;
        settle(40000);
      end else if (plan < 8) begin
        // responses held for a while
        run(pick(10, 300));
        b_hold = 1'b1;
        run(pick(10, 300));
        b_hold = 1'b0;
        settle(40000);
      end else begin
        settle(40000);
      end
    end
    scan_percent = 0;
    fifo_percent = 90;
    request_gap_max = 8;
  endtask

  // ---------------------------------------------------------------------------
  // Run

  task automatic report_coverage(input string name, input int count);
    $display("write_master_tb: coverage %6d %s", count, name);
    if (count == 0) begin
      errors++;
      $display("write_master_tb: %s never exercised", name);
    end
  endtask

  initial begin
    int seed;
    int windows;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("windows=%d", windows)) begin
      windows = 100;
    end
    void'($urandom(seed));
    $display("write_master_tb: seed %0d", seed);

    // reset with changing inputs
    want_rst = 1'b1;
    want_drain = 1'b1;
    run(6);
    want_drain = 1'b0;
    run(2);
    want_rst = 1'b0;
    run(4);

    case_windows();
    case_stray_between();
    case_stray_in_window();
    case_early();
    case_slots();
    case_acceptance();
    case_drain();
    case_limit();
    case_errors();
    case_resets();
    case_scan();
    case_random(windows);
    case_name = "end";
    settle(40000);

    report_coverage("stray OKAY", strays_okay);
    report_coverage("stray error code", strays_error);
    report_coverage("stray between windows", strays_between);
    report_coverage("stray in a window", strays_in_window);
    report_coverage("stray before a last beat", strays_before_last);
    report_coverage("stray back to back", strays_back_to_back);
    report_coverage("stray after a drain", strays_after_drain);
    report_coverage("stray in a drain", strays_in_drain);
    report_coverage("stray error code in a drain", strays_in_drain_error);
    report_coverage("early response counted", early_counted);
    report_coverage("early response ending a window", early_done);
    report_coverage("counted response in a drain", counted_in_drain);
    report_coverage("cycles at 32 awaiting B", limit_cycles);
    report_coverage("loads at 31 awaiting B", limit_loads);
    report_coverage("error code responses", error_codes);
    report_coverage("error events paced", errors_paced);
    report_coverage("error events merged", errors_merged);
    report_coverage("windows done", windows_done);
    report_coverage("windows done under a write acceptance", windows_accepted);
    report_coverage("bursts loaded", bursts_loaded);
    report_coverage("bursts split", bursts_split);
    report_coverage("drains", drains);
    report_coverage("drains ended early", drains_early);
    report_coverage("resets", resets);
    report_coverage("requests dropped in a drain", requests_dropped);
    report_coverage("cycles with scan_en", scan_cycles);
    report_coverage("last beats held", last_beats_held);

    if (errors == 0) begin
      $display("write_master_tb: PASS, %0d cycles, %0d windows done", cycle, windows_done);
      $finish;
    end else begin
      $display("write_master_tb: FAIL, %0d errors in %0d cycles", errors, cycle);
      $fatal(1, "write_master_tb: FAIL");
    end
  end

endmodule
