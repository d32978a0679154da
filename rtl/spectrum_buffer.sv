// Spectrum buffer
module spectrum_buffer
  import sru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic [23:0] in_data,

  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_addr,
  output logic [95:0] ram_wdata,
  input  logic [95:0] ram_rdata,

  output logic        a_valid,
  output logic        a_first,
  output logic [23:0] a_data,
  output logic        b_valid,
  output logic        b_first,
  output logic [23:0] b_data
);

  // The second spectrum of a window leaves the pipeline one pass period after the first. Each word is
  // accessed READ_LEAD cycles before its first sample is taken, and the access is decoded a cycle earlier.
  localparam int READ_LEAD = 2;
  localparam int READ_DECODE_START = PASS_PERIOD - READ_LEAD - 1;
  localparam int READ_DECODE_END = READ_DECODE_START + PASS_SAMPLES - 1;
  localparam int REPLAY_CYCLES = READ_DECODE_END + 1;

  // tell the two spectra of a window apart
  logic        expect_second;
  logic        in_second;
  logic        second;
  logic        first_pass_start;

  assign second = in_first ? expect_second : in_second;
  assign first_pass_start = in_first & ~expect_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_second <= 1'b0;
      in_second <= 1'b0;
    end else if (in_first) begin
      expect_second <= ~expect_second;
      in_second <= expect_second;
    end
  end

  // count the samples of the stream
  logic       count_clk;
  logic [9:0] sample_count;
  logic [9:0] sample_index;

  assign sample_index = in_first ? 10'd0 : sample_count;

  clock_gate u_count_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_index + 10'd1;
    end
  end

  // count the cycles from the first spectrum's first sample
  logic        replay_clk;
  logic        replay_active;
  logic [11:0] replay_count;

  clock_gate u_replay_gate (
    .clk        (clk),
    .enable     (first_pass_start | replay_active),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (rst) begin
      replay_active <= 1'b0;
      replay_count <= '0;
    end else if (first_pass_start) begin
      replay_active <= 1'b1;
      replay_count <= 12'd1;
    end else begin
      replay_active <= replay_count != 12'(REPLAY_CYCLES - 1);
      replay_count <= replay_count + 12'd1;
    end
  end

  // collect four samples of the first spectrum for each word, lane 0 first
  logic collect;
  logic collect_clk;

  assign collect = in_valid & ~second;

  clock_gate u_collect_gate (
    .clk        (clk),
    .enable     (collect),
    .test_enable(scan_en),
    .in_reset   (1'b0),
    .gated_clk  (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    ram_wdata <= {in_data, ram_wdata[95:24]};
  end

  // Write each word once its fourth sample is in. Read every cycle while the second spectrum leaves, so that
  // each sample's lane comes from the word of its own access.
  logic        write_next;
  logic        read_next;
  logic [11:0] read_offset;

  assign read_offset = replay_count - 12'(READ_DECODE_START);
  assign write_next = collect & (sample_index[1:0] == 2'd3);
  assign read_next = replay_active && (replay_count >= 12'(READ_DECODE_START)) && (replay_count <= 12'(READ_DECODE_END));

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_enable <= write_next | read_next;
      ram_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      ram_addr <= read_offset[9:2];
    end else begin
      ram_addr <= sample_index[9:2];
    end
  end

  // follow each read to the cycle in which its word is taken
  logic [READ_LEAD:0] read_valid;
  logic [READ_LEAD:0] read_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= '0;
      read_first <= '0;
    end else begin
      read_valid <= {read_valid[READ_LEAD-1:0], read_next};
      read_first <= {read_first[READ_LEAD-1:0], read_next & (read_offset[9:0] == 10'd0)};
    end
  end

  // first spectrum from the RAM, second from the pipeline, in lockstep
  always_comb begin
    case (sample_index[1:0])
      2'd0: a_data = ram_rdata[23:0];
      2'd1: a_data = ram_rdata[47:24];
      2'd2: a_data = ram_rdata[71:48];
      default: a_data = ram_rdata[95:72];
    endcase
  end

  assign a_valid = read_valid[READ_LEAD];
  assign a_first = read_first[READ_LEAD];
  assign b_valid = in_valid & second;
  assign b_first = in_first & second;
  assign b_data = in_data;

  // stream checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      write_during_read: assert (!(write_next && read_next));
      first_during_replay: assert (!(first_pass_start && replay_active));
      second_off_schedule: assert (!(in_first && expect_second) || (replay_active && replay_count == 12'(PASS_PERIOD)));
    end
  end

endmodule
