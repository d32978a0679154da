// Correlation peak tracker
module peak_tracker
  import sru_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic [23:0]      in_data,
  input  logic [11:0]      peak_threshold,
  output logic             done,
  output logic [3:0]       peak_valid,
  output logic [3:0][4:0]  peak_x,
  output logic [3:0][4:0]  peak_y,
  output logic [3:0][11:0] peak_center,
  output logic [3:0][11:0] peak_left,
  output logic [3:0][11:0] peak_right,
  output logic [3:0][11:0] peak_up,
  output logic [3:0][11:0] peak_down
);

  localparam int ROW = 32;
  localparam int LINE_LENGTH = 2 * ROW + 1;
  localparam int RANKS = 4;
  localparam logic [9:0] LAST_INDEX = 10'(PASS_SAMPLES - 2);

  typedef struct packed {
    logic [4:0]         x;
    logic [4:0]         y;
    logic signed [11:0] center;
    logic signed [11:0] left;
    logic signed [11:0] right;
    logic signed [11:0] up;
    logic signed [11:0] down;
  } peak_entry_t;

  // register the correlation sample
  logic               sample_valid;
  logic               sample_first;
  logic signed [11:0] sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
    end else begin
      sample_valid <= in_valid;
      sample_first <= in_valid & in_first;
    end
  end

  always_ff @(posedge clk) begin
    sample <= in_data[11:0];
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!in_first || in_valid);
    end
  end

  // compare the new sample with its left and upper neighbours, and those with it
  logic signed [11:0] line [LINE_LENGTH];
  logic [ROW:0]       beats;
  logic [9:0]         line_index;
  logic               line_clk;
  logic signed [11:0] threshold;
  logic               beats_left;
  logic               beats_up;
  logic               above_threshold;
  logic               left_beats_sample;
  logic               up_beats_sample;

  assign beats_left = sample > line[0];
  assign beats_up = sample > line[ROW-1];
  assign threshold = peak_threshold;
  assign above_threshold = sample > threshold;
  assign left_beats_sample = line[0] > sample;
  assign up_beats_sample = line[ROW-1] > sample;

  clock_gate u_line_gate (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (line_clk)
  );

  // shift the last 65 samples, each with the tests it has passed so far
  always_ff @(posedge line_clk) begin
    line[0] <= sample;
    for (int m = 1; m < LINE_LENGTH; m++) begin
      line[m] <= line[m-1];
    end
    beats[0] <= beats_left & beats_up & above_threshold;
    beats[1] <= beats[0] & left_beats_sample;
    for (int m = 2; m < ROW; m++) begin
      beats[m] <= beats[m-1];
    end
    beats[ROW] <= beats[ROW-1] & up_beats_sample;
  end

  always_ff @(posedge line_clk) begin
    if (rst) begin
      line_index <= '0;
    end else begin
      line_index <= sample_first ? 10'd0 : line_index + 10'd1;
    end
  end

  // examine the centre of the line once after each shift
  logic        shifted;
  logic        in_range;
  logic        candidate;
  logic        last_examined;
  logic [4:0]  candidate_row;
  peak_entry_t candidate_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      shifted <= 1'b0;
    end else begin
      shifted <= sample_valid;
    end
  end

  assign candidate_row = line_index[9:5] - 5'd1;
  assign in_range = (line_index[9:5] >= 5'd2) & (line_index[4:0] != 5'd0) & (line_index[4:0] != 5'd31);
  assign candidate = shifted & beats[ROW] & in_range;
  assign last_examined = shifted & (line_index == LAST_INDEX);

  assign candidate_entry.x = line_index[4:0];
  assign candidate_entry.y = candidate_row;
  assign candidate_entry.center = line[ROW];
  assign candidate_entry.left = line[ROW+1];
  assign candidate_entry.right = line[ROW-1];
  assign candidate_entry.up = line[2*ROW];
  assign candidate_entry.down = line[0];

  // insert the candidate above the first held peak that it exceeds
  logic [RANKS-1:0]              rank_valid;
  peak_entry_t [RANKS-1:0]       rank_entry;
  peak_entry_t [RANKS-1:0]       rank_source;
  logic [RANKS-1:0]              exceeds;
  logic [RANKS-1:0]              rank_load;
  logic [RANKS-1:0]              valid_source;

  for (genvar r = 0; r < RANKS; r++) begin : g_rank
    logic        rank_clk;
    peak_entry_t entry;

    assign exceeds[r] = ~rank_valid[r] | (candidate_entry.center > rank_entry[r].center);
    assign rank_load[r] = candidate & exceeds[r];

    if (r == 0) begin : g_top
      assign rank_source[r] = candidate_entry;
      assign valid_source[r] = 1'b1;
    end else begin : g_below
      assign rank_source[r] = exceeds[r-1] ? rank_entry[r-1] : candidate_entry;
      assign valid_source[r] = exceeds[r-1] ? rank_valid[r-1] : 1'b1;
    end

    clock_gate u_rank_gate (
      .clk        (clk),
      .enable     (rank_load[r]),
      .test_enable(scan_en),
      .in_reset   (rst),
      .gated_clk  (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      entry <= rank_source[r];
    end

    assign rank_entry[r] = entry;
  end

  // clear the held peaks at the first sample of a pass
  always_ff @(posedge clk) begin
    if (rst || (sample_valid && sample_first)) begin
      rank_valid <= '0;
    end else begin
      for (int r = 0; r < RANKS; r++) begin
        if (rank_load[r]) begin
          rank_valid[r] <= valid_source[r];
        end
      end
    end
  end

  // copy the held peaks to the outputs one cycle after the last candidate
  logic                    publish;
  logic                    publish_clk;
  peak_entry_t [RANKS-1:0] result_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      publish <= 1'b0;
      done <= 1'b0;
    end else begin
      publish <= last_examined;
      done <= publish;
    end
  end

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (publish),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    result_entry <= rank_entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_valid <= '0;
    end else if (publish) begin
      peak_valid <= rank_valid;
    end
  end

  for (genvar r = 0; r < RANKS; r++) begin : g_output
    assign peak_x[r] = result_entry[r].x;
    assign peak_y[r] = result_entry[r].y;
    assign peak_center[r] = result_entry[r].center;
    assign peak_left[r] = result_entry[r].left;
    assign peak_right[r] = result_entry[r].right;
    assign peak_up[r] = result_entry[r].up;
    assign peak_down[r] = result_entry[r].down;
  end

endmodule
