// Window sequencer
module window_sequencer
  import sru_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  output logic             slot_free,
  output logic [SLOTS-1:0] fetch_owned,
  output logic [SLOTS-1:0] window_owned,
  output logic [SLOTS-1:0] test_owned,
  input  logic             window_claim,
  input  logic [31:4]      window_prev_addr,
  input  logic             window_describe,
  input  logic [31:4]      window_cur_addr,
  input  logic [31:4]      window_out_addr,
  input  logic [15:4]      in_pitch,
  input  logic [15:4]      out_pitch,

  output logic             read_request_valid,
  input  logic             read_request_ready,
  output logic [67:0]      read_request,
  output logic             write_request_valid,
  input  logic             write_request_ready,
  output logic [39:0]      write_request,

  input  logic             fetch_done,
  input  logic [1:0]       fetch_slot,

  output logic             forward_request,
  output logic [1:0]       forward_slot,
  output logic             forward_second,
  input  logic             forward_started,

  input  logic             peak_done,
  input  logic [3:0]       vector_valid,
  input  logic [3:0][7:0]  vector_x,
  input  logic [3:0][7:0]  vector_y,

  output logic             test_start,
  output logic [1:0]       test_slot,
  output logic [SLOTS-1:0] test_select,
  output logic [3:0]       test_peak_valid,
  output logic [3:0][7:0]  test_vector_x,
  output logic [3:0][7:0]  test_vector_y,
  input  logic             test_done,
  output logic             fusion_start,
  input  logic             fusion_last_read,
  input  logic             fusion_done,

  input  logic             write_done_toggle,
  output logic             desc_done
);

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_CLAIMED,
    SLOT_DESCRIBED,
    SLOT_FETCHING,
    SLOT_FETCHED,
    SLOT_TRANSFORMING,
    SLOT_READY,
    SLOT_FUSING
  } slot_state_t;

  // The pass waits for the next aligned phase, so any threshold in the last 32 cycles of a
  // period gives a spacing of exactly that period.
  localparam int SPACING_BITS = $clog2(WINDOW_PERIOD);
  localparam int WINDOW_THRESHOLD = WINDOW_PERIOD - 20;
  localparam int PASS_THRESHOLD = PASS_PERIOD - 20;
  localparam logic [SPACING_BITS-1:0] SPACING_THRESHOLD = SPACING_BITS'(WINDOW_THRESHOLD);

  if (WINDOW_THRESHOLD >= 2 ** SPACING_BITS || PASS_THRESHOLD >= 2 ** SPACING_BITS) begin : g_spacing_check
    $error("window_sequencer: a spacing threshold does not fit its counter");
  end

  slot_state_t             state [SLOTS];
  logic [1:0]              claim_pointer;
  logic [1:0]              describe_slot;
  logic [1:0]              read_pointer;
  logic [1:0]              write_pointer;
  logic [1:0]              start_pointer;
  logic [1:0]              peak_pointer;
  logic [SLOTS-1:0]        write_sent;
  logic [SLOTS-1:0]        write_taken;
  logic                    write_waiting;
  logic [1:0]              write_waiting_slot;
  logic                    write_eligible;
  logic                    read_send;
  logic                    write_send;
  logic                    write_accepted;
  logic [SPACING_BITS-1:0] since_start;
  logic                    spacing_met;
  logic                    window_started;
  logic                    engine_busy;
  logic                    test_launch;
  logic                    write_done_seen;

  logic [SLOTS-1:0]        prev_clk;
  logic [SLOTS-1:0]        describe_clk;
  logic [SLOTS-1:0]        peak_clk;
  logic [31:4]             prev_addr [SLOTS];
  logic [31:4]             cur_addr [SLOTS];
  logic [31:4]             out_addr [SLOTS];
  logic [3:0]              peak_valid [SLOTS];
  logic [3:0][7:0]         peak_x [SLOTS];
  logic [3:0][7:0]         peak_y [SLOTS];

  assign slot_free = state[claim_pointer] == SLOT_FREE;
  assign describe_slot = claim_pointer - 2'd1;

  // give each tile RAM port its owner
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_owner
    assign fetch_owned[slot] = (state[slot] == SLOT_CLAIMED) | (state[slot] == SLOT_DESCRIBED) | (state[slot] == SLOT_FETCHING);
    assign window_owned[slot] = (state[slot] == SLOT_FETCHED) | (state[slot] == SLOT_TRANSFORMING);
    assign test_owned[slot] = (state[slot] == SLOT_READY) | (state[slot] == SLOT_FUSING);
  end

  // send requests in window order
  assign read_request_valid = state[read_pointer] == SLOT_DESCRIBED;
  assign read_send = read_request_valid & read_request_ready;
  assign read_request = {prev_addr[read_pointer], cur_addr[read_pointer], in_pitch};

  assign write_eligible = (state[write_pointer] != SLOT_FREE) & (state[write_pointer] != SLOT_CLAIMED);
  assign write_request_valid = write_eligible & ~write_sent[write_pointer] & ~write_waiting;
  assign write_send = write_request_valid & write_request_ready;
  assign write_request = {out_addr[write_pointer], out_pitch};

  // The crossing is free again once the fabric side has taken the request.
  assign write_accepted = write_waiting & write_request_ready;

  // start the oldest fetched window
  if (WINDOW_PASSES == 1) begin : g_one_pass
    assign forward_request = (state[start_pointer] == SLOT_FETCHED) & spacing_met;
    assign forward_slot = start_pointer;
    assign forward_second = 1'b0;
    assign window_started = forward_started;
  end else begin : g_two_passes
    logic       second_pending;
    logic       second_due;
    logic [1:0] second_slot;

    // Request the current tile's pass of the started window one pass period after its first pass, ahead of
    // any new window.
    assign forward_request = second_due | ((state[start_pointer] == SLOT_FETCHED) & spacing_met & ~second_pending);
    assign forward_slot = second_pending ? second_slot : start_pointer;
    assign forward_second = second_pending;
    assign window_started = forward_started & ~second_pending;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_pending <= 1'b0;
        second_due <= 1'b0;
        second_slot <= '0;
      end else if (window_started) begin
        second_pending <= 1'b1;
        second_due <= 1'b0;
        second_slot <= start_pointer;
      end else if (forward_started) begin
        second_pending <= 1'b0;
        second_due <= 1'b0;
      end else if (second_pending && since_start == SPACING_BITS'(PASS_THRESHOLD)) begin
        second_due <= 1'b1;
      end
    end
  end

  // test and fuse one window at a time
  assign test_launch = (state[test_slot] == SLOT_READY) & write_taken[test_slot] & ~engine_busy;

  // step the slot states
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        state[slot] <= SLOT_FREE;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        case (state[slot])
          SLOT_FREE: begin
            if (window_claim && claim_pointer == 2'(slot)) begin
              state[slot] <= SLOT_CLAIMED;
            end
          end
          SLOT_CLAIMED: begin
            if (window_describe && describe_slot == 2'(slot)) begin
              state[slot] <= SLOT_DESCRIBED;
            end
          end
          SLOT_DESCRIBED: begin
            if (read_send && read_pointer == 2'(slot)) begin
              state[slot] <= SLOT_FETCHING;
            end
          end
          SLOT_FETCHING: begin
            if (fetch_done && fetch_slot == 2'(slot)) begin
              state[slot] <= SLOT_FETCHED;
            end
          end
          SLOT_FETCHED: begin
            if (window_started && start_pointer == 2'(slot)) begin
              state[slot] <= SLOT_TRANSFORMING;
            end
          end
          SLOT_TRANSFORMING: begin
            if (peak_done && peak_pointer == 2'(slot)) begin
              state[slot] <= SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (test_launch && test_slot == 2'(slot)) begin
              state[slot] <= SLOT_FUSING;
            end
          end
          SLOT_FUSING: begin
            if (fusion_last_read && test_slot == 2'(slot)) begin
              state[slot] <= SLOT_FREE;
            end
          end
          default: begin
            state[slot] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // advance the in-order pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_pointer <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
      start_pointer <= '0;
      peak_pointer <= '0;
      test_slot <= '0;
      test_select <= SLOTS'(1);
    end else begin
      if (window_claim) begin
        claim_pointer <= claim_pointer + 2'd1;
      end
      if (read_send) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (write_send) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (window_started) begin
        start_pointer <= start_pointer + 2'd1;
      end
      if (peak_done) begin
        peak_pointer <= peak_pointer + 2'd1;
      end
      if (fusion_done) begin
        test_slot <= test_slot + 2'd1;
        test_select <= {test_select[SLOTS-2:0], test_select[SLOTS-1]};
      end
    end
  end

  // track each write request
  always_ff @(posedge clk) begin
    if (rst) begin
      write_sent <= '0;
      write_taken <= '0;
      write_waiting <= 1'b0;
      write_waiting_slot <= '0;
    end else begin
      if (write_send) begin
        write_waiting <= 1'b1;
        write_waiting_slot <= write_pointer;
      end else if (write_accepted) begin
        write_waiting <= 1'b0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (window_claim && claim_pointer == 2'(slot)) begin
          write_sent[slot] <= 1'b0;
          write_taken[slot] <= 1'b0;
        end else begin
          if (write_send && write_pointer == 2'(slot)) begin
            write_sent[slot] <= 1'b1;
          end
          if (write_accepted && write_waiting_slot == 2'(slot)) begin
            write_taken[slot] <= 1'b1;
          end
        end
      end
    end
  end

  // space the forward passes
  always_ff @(posedge clk) begin
    if (rst) begin
      since_start <= '0;
      spacing_met <= 1'b1;
    end else if (window_started) begin
      since_start <= '0;
      spacing_met <= 1'b0;
    end else begin
      since_start <= since_start + 1'b1;
      if (since_start == SPACING_THRESHOLD) begin
        spacing_met <= 1'b1;
      end
    end
  end

  // launch candidate test, then fusion
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_busy <= 1'b0;
      test_start <= 1'b0;
      fusion_start <= 1'b0;
    end else begin
      test_start <= test_launch;
      fusion_start <= test_done;
      if (test_launch) begin
        engine_busy <= 1'b1;
      end else if (fusion_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // one desc_done for each window written
  always_ff @(posedge clk) begin
    write_done_seen <= write_done_toggle;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_done <= 1'b0;
    end else begin
      desc_done <= write_done_toggle ^ write_done_seen;
    end
  end

  // hold addresses and peak sets per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic prev_load;
    logic describe_load;
    logic peak_load;

    assign prev_load = window_claim & (claim_pointer == 2'(slot));
    assign describe_load = window_describe & (describe_slot == 2'(slot));
    assign peak_load = peak_done & (peak_pointer == 2'(slot));

    clock_gate u_prev_gate (
      .clk        (clk),
      .enable     (prev_load),
      .test_enable(scan_en),
      .in_reset   (rst),
      .gated_clk  (prev_clk[slot])
    );

    clock_gate u_describe_gate (
      .clk        (clk),
      .enable     (describe_load),
      .test_enable(scan_en),
      .in_reset   (rst),
      .gated_clk  (describe_clk[slot])
    );

    clock_gate u_peak_gate (
      .clk        (clk),
      .enable     (peak_load),
      .test_enable(scan_en),
      .in_reset   (rst),
      .gated_clk  (peak_clk[slot])
    );

    logic [31:4]     prev_addr_held;
    logic [31:4]     cur_addr_held;
    logic [31:4]     out_addr_held;
    logic [3:0]      peak_valid_held;
    logic [3:0][7:0] peak_x_held;
    logic [3:0][7:0] peak_y_held;

    always_ff @(posedge prev_clk[slot]) begin
      if (prev_load) begin
        prev_addr_held <= window_prev_addr;
      end
    end

    always_ff @(posedge describe_clk[slot]) begin
      if (describe_load) begin
        cur_addr_held <= window_cur_addr;
        out_addr_held <= window_out_addr;
      end
    end

    always_ff @(posedge peak_clk[slot]) begin
      if (peak_load) begin
        peak_valid_held <= vector_valid;
        peak_x_held <= vector_x;
        peak_y_held <= vector_y;
      end
    end

    assign prev_addr[slot] = prev_addr_held;
    assign cur_addr[slot] = cur_addr_held;
    assign out_addr[slot] = out_addr_held;
    assign peak_valid[slot] = peak_valid_held;
    assign peak_x[slot] = peak_x_held;
    assign peak_y[slot] = peak_y_held;
  end

  // Hold the peak set under test, loaded as the test starts. The candidate test first reads it a
  // cycle later, so its sequencer no longer waits for the slot select.
  logic test_clk;

  clock_gate u_test_gate (
    .clk        (clk),
    .enable     (test_start),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_peak_valid <= peak_valid[test_slot];
    test_vector_x <= peak_x[test_slot];
    test_vector_y <= peak_y[test_slot];
  end

endmodule
