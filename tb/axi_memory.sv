// AXI4 memory model
module axi_memory (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] ar_addr,
  input  logic [7:0]  ar_len,
  input  logic        ar_valid,
  output logic        ar_ready,
  output logic [63:0] r_data,
  output logic [1:0]  r_resp,
  output logic        r_last,
  output logic        r_valid,
  input  logic        r_ready,

  input  logic [31:0] aw_addr,
  input  logic [7:0]  aw_len,
  input  logic        aw_valid,
  output logic        aw_ready,
  input  logic [63:0] w_data,
  input  logic [7:0]  w_strb,
  input  logic        w_valid,
  output logic        w_ready,
  output logic [1:0]  b_resp,
  output logic        b_valid,
  input  logic        b_ready
);

  localparam int WORDS = 8192;
  localparam int AR_CHANNEL = 0;
  localparam int R_CHANNEL = 1;
  localparam int AW_CHANNEL = 2;
  localparam int W_CHANNEL = 3;
  localparam int B_CHANNEL = 4;

  typedef struct packed {
    logic [31:0] addr;
    logic [7:0]  len;
    logic [1:0]  resp;
    logic [63:0] due;
  } burst_t;

  logic [63:0] mem [0:WORDS-1];

  // settings
  int read_latency = 16;
  int write_latency = 4;
  int gap_percent [5] = '{0, 0, 0, 0, 0};
  int long_stall_percent = 0;
  int long_stall_cycles = 64;
  int error_percent = 0;
  logic [1:0] read_error [int];
  logic [1:0] write_error [int];
  logic [1:0] extra_responses [$];
  int stray_responses = 0;
  int aw_burst_limit = -1;
  int w_beat_limit = -1;

  // state
  longint cycle = 0;
  int stall_left [5] = '{0, 0, 0, 0, 0};
  int read_bursts = 0;
  int write_bursts = 0;
  int read_beat = 0;
  int write_beat = 0;
  int w_beats_taken = 0;
  bit wide_address_seen = 0;
  burst_t read_queue [$];
  burst_t write_queue [$];
  burst_t response_queue [$];
  logic [71:0] data_queue [$];
  logic [31:0] random_state = 32'h2545_f491;

  initial begin
    ar_ready = 0;
    r_valid = 0;
    r_data = '0;
    r_resp = '0;
    r_last = 0;
    aw_ready = 0;
    w_ready = 0;
    b_valid = 0;
    b_resp = '0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Decide whether a channel may move in this cycle
  function automatic bit channel_open(int channel);
    if (stall_left[channel] > 0) begin
      stall_left[channel]--;
      return 0;
    end
    if (long_stall_percent > 0 && chance(long_stall_percent)) begin
      stall_left[channel] = 1 + int'(next_random() % long_stall_cycles);
      return 0;
    end
    return !chance(gap_percent[channel]);
  endfunction

  function automatic int word_index(logic [31:0] address);
    if (address[31:16] != 0 && !wide_address_seen) begin
      wide_address_seen = 1;
      $display("axi_memory: address %h taken modulo 64 KB", address);
    end
    return int'(address[15:3]);
  endfunction

  function automatic logic [1:0] pick_error(logic [1:0] table_entry, bit listed);
    if (listed) return table_entry;
    if (error_percent > 0 && chance(error_percent)) return chance(50) ? 2'b10 : 2'b11;
    return 2'b00;
  endfunction

  // settings from the bench
  task automatic seed(int unsigned value);
    random_state = value ^ 32'h2545_f491;
    if (random_state == 0) random_state = 32'h1;
  endtask

  task automatic set_gaps(int ar_gap, int r_gap, int aw_gap, int w_gap, int b_gap);
    gap_percent[AR_CHANNEL] = ar_gap;
    gap_percent[R_CHANNEL] = r_gap;
    gap_percent[AW_CHANNEL] = aw_gap;
    gap_percent[W_CHANNEL] = w_gap;
    gap_percent[B_CHANNEL] = b_gap;
  endtask

  task automatic clear_errors();
    read_error.delete();
    write_error.delete();
    error_percent = 0;
  endtask

  task automatic load(string path);
    for (int i = 0; i < WORDS; i++) mem[i] = '0;
    $readmemh(path, mem);
  endtask

  function automatic int reads_in_flight();
    return read_queue.size();
  endfunction

  function automatic void send_extra_response(logic [1:0] code);
    extra_responses.push_back(code);
  endfunction

  function automatic int writes_in_flight();
    return write_queue.size() + response_queue.size() + int'(b_valid);
  endfunction

  // read channels
  always @(posedge clk) begin
    burst_t burst;
    int index;

    cycle++;
    if (!rst_n) begin
      read_queue.delete();
      read_beat = 0;
      r_valid <= 0;
      ar_ready <= 0;
    end else begin
      if (ar_valid && ar_ready) begin
        burst.addr = ar_addr;
        burst.len = ar_len;
        burst.resp = pick_error(read_error.exists(read_bursts) ? read_error[read_bursts] : 2'b00,
                                read_error.exists(read_bursts));
        burst.due = 64'(cycle) + 64'(read_latency);
        read_queue.push_back(burst);
        read_bursts++;
      end

      if (r_valid && r_ready) begin
        if (read_beat == int'(read_queue[0].len)) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      if (!r_valid || r_ready) begin
        if (read_queue.size() > 0 && read_queue[0].due <= 64'(cycle) && channel_open(R_CHANNEL)) begin
          index = word_index(read_queue[0].addr + 32'(8 * read_beat));
          r_data <= mem[index];
          r_resp <= read_queue[0].resp;
          r_last <= read_beat == int'(read_queue[0].len);
          r_valid <= 1;
        end else begin
          r_valid <= 0;
        end
      end

      ar_ready <= channel_open(AR_CHANNEL);
    end
  end

  // write channels
  always @(posedge clk) begin
    burst_t burst;
    logic [71:0] beat;
    logic [63:0] merged;
    int index;

    if (!rst_n) begin
      write_queue.delete();
      response_queue.delete();
      data_queue.delete();
      write_beat = 0;
      aw_ready <= 0;
      w_ready <= 0;
      b_valid <= 0;
    end else begin
      if (aw_valid && aw_ready) begin
        burst.addr = aw_addr;
        burst.len = aw_len;
        burst.resp = pick_error(write_error.exists(write_bursts) ? write_error[write_bursts] : 2'b00,
                                write_error.exists(write_bursts));
        burst.due = '0;
        write_queue.push_back(burst);
        write_bursts++;
      end

      if (w_valid && w_ready) begin
        data_queue.push_back({w_strb, w_data});
        w_beats_taken++;
      end

      // Pair data with addresses in order; a beat that arrives before its address waits here
      while (write_queue.size() > 0 && data_queue.size() > 0) begin
        beat = data_queue.pop_front();
        index = word_index(write_queue[0].addr + 32'(8 * write_beat));
        merged = mem[index];
        for (int lane = 0; lane < 8; lane++) begin
          if (beat[64 + lane]) merged[8 * lane +: 8] = beat[8 * lane +: 8];
        end
        mem[index] = merged;
        if (write_beat == int'(write_queue[0].len)) begin
          burst = write_queue.pop_front();
          burst.due = 64'(cycle) + 64'(write_latency);
          response_queue.push_back(burst);
          write_beat = 0;
        end else begin
          write_beat++;
        end
      end

      // Responses that answer no burst are sent only on request, one a cycle from the next edge.
      if (!b_valid || b_ready) begin
        if (extra_responses.size() > 0) begin
          stray_responses++;
          b_resp <= extra_responses.pop_front();
          b_valid <= 1;
        end else if (response_queue.size() > 0 && response_queue[0].due <= 64'(cycle) && channel_open(B_CHANNEL)) begin
          burst = response_queue.pop_front();
          b_resp <= burst.resp;
          b_valid <= 1;
        end else begin
          b_valid <= 0;
        end
      end

      // Stop taking bursts or beats at their limits. The channels are still drawn so that the random
      // sequence is the same with and without a limit.
      aw_ready <= channel_open(AW_CHANNEL) && (aw_burst_limit < 0 || write_bursts < aw_burst_limit);
      w_ready <= channel_open(W_CHANNEL) && (w_beat_limit < 0 || w_beats_taken < w_beat_limit);
    end
  end

endmodule
