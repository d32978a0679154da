// Candidate test
module candidate_test
  import sru_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            start,
  input  logic [3:0]      peak_valid,
  input  logic [3:0][7:0] peak_vector_x,
  input  logic [3:0][7:0] peak_vector_y,
  input  logic [15:0]     sad_threshold,
  output logic            rd_enable,
  output logic [7:0]      rd_addr,
  input  logic [63:0]     rd_data,
  output logic            done,
  output logic            busy,
  output logic [3:0][7:0] choice_x,
  output logic [3:0][7:0] choice_y,
  output logic [3:0]      use_mc
);

  // Address register, tile read and word register
  localparam int TAG_STAGES = TILE_READ_LATENCY + 2;

  typedef enum logic [1:0] {
    STEP_LEFT,
    STEP_RIGHT,
    STEP_CURRENT
  } step_t;

  typedef struct packed {
    logic       capture;
    logic       row_done;
    logic       current;
    logic       pair;
    logic [2:0] shift;
    logic [1:0] frac_x;
    logic [1:0] frac_y;
    logic       first_row;
    logic       last_row;
    logic [1:0] block;
    logic [2:0] candidate;
    logic       last_candidate;
  } tag_t;

  typedef struct packed {
    logic       first_row;
    logic       last_row;
    logic [1:0] block;
    logic [2:0] candidate;
    logic       last_candidate;
  } sad_tag_t;

  function automatic logic component_valid(input logic [7:0] vector, input logic upper);
    logic signed [9:0] extended;
    logic signed [9:0] low;
    logic signed [9:0] high;
    extended = $signed({{2{vector[7]}}, vector});
    low = extended + (upper ? 10'sd64 : 10'sd32);
    high = extended + (upper ? 10'sd94 : 10'sd62);
    return (low >= 10'sd0) && (high <= 10'sd124);
  endfunction

  function automatic logic [11:0] scale(input logic [2:0] weight, input logic [9:0] value);
    case (weight)
      3'd0: return 12'd0;
      3'd1: return {2'd0, value};
      3'd2: return {1'b0, value, 1'b0};
      3'd3: return {2'd0, value} + {1'b0, value, 1'b0};
      default: return {value, 2'd0};
    endcase
  endfunction

  function automatic logic [7:0] absolute_difference(input logic [7:0] first, input logic [7:0] second);
    return (first >= second) ? first - second : second - first;
  endfunction

  function automatic logic [7:0] candidate_vector(input logic [3:0][7:0] peak_vector, input logic [2:0] index);
    logic [1:0] peak;
    peak = 2'(index - 3'd1);
    return (index == 3'd0) ? 8'd0 : peak_vector[peak];
  endfunction

  // Candidate validity
  logic [3:0][4:0] candidate_ok;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      candidate_ok[k][0] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        candidate_ok[k][i + 1] = peak_valid[i]
                                 && component_valid(peak_vector_x[i], k[0])
                                 && component_valid(peak_vector_y[i], k[1]);
      end
    end
  end

  // Read sequencer state
  logic       running;
  logic [1:0] block;
  logic [2:0] candidate;
  logic [3:0] row;
  step_t      step;

  // Current candidate
  logic [7:0] vector_x;
  logic [7:0] vector_y;
  logic [4:0] origin_x;
  logic [4:0] origin_y;
  logic       pair;
  logic       prime;
  logic [3:0] last_row;
  logic       has_current;
  logic [2:0] current_index;
  logic [2:0] next_candidate;
  logic       last_candidate;

  always_comb begin
    vector_x = candidate_vector(peak_vector_x, candidate);
    vector_y = candidate_vector(peak_vector_y, candidate);
    origin_x = 5'(5'd8 + {block[0], 3'b000} + 5'($signed(vector_x) >>> 2));
    origin_y = 5'(5'd8 + {block[1], 3'b000} + 5'($signed(vector_y) >>> 2));
    pair = (origin_x[2:0] != 3'd0) || (vector_x[1:0] != 2'd0);
    prime = vector_y[1:0] != 2'd0;
    last_row = prime ? 4'd8 : 4'd7;
    has_current = !(prime && (row == 4'd0));
    current_index = prime ? 3'(row - 4'd1) : row[2:0];
  end

  // Find the next valid candidate of the block
  always_comb begin
    next_candidate = 3'd0;
    last_candidate = 1'b1;
    for (int index = 4; index >= 1; index--) begin
      if ((3'(index) > candidate) && candidate_ok[block][index]) begin
        next_candidate = 3'(index);
        last_candidate = 1'b0;
      end
    end
  end

  // Issue one read per cycle
  logic [7:0] issue_addr;
  tag_t       issue_tag;

  always_comb begin
    issue_tag = '0;
    issue_tag.capture = (step == STEP_LEFT) && pair;
    issue_tag.row_done = ((step == STEP_LEFT) && !pair) || (step == STEP_RIGHT);
    issue_tag.current = step == STEP_CURRENT;
    issue_tag.pair = pair;
    issue_tag.shift = origin_x[2:0];
    issue_tag.frac_x = vector_x[1:0];
    issue_tag.frac_y = vector_y[1:0];
    issue_tag.first_row = current_index == 3'd0;
    issue_tag.last_row = row == last_row;
    issue_tag.block = block;
    issue_tag.candidate = candidate;
    issue_tag.last_candidate = last_candidate;

    if (step == STEP_CURRENT) begin
      issue_addr = {1'b1, block[1], ~block[1], current_index, block[0], ~block[0]};
    end else begin
      issue_addr = {1'b0, 5'(origin_y + 5'(row)), 2'(origin_x[4:3] + 2'(step == STEP_RIGHT))};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      block <= 2'd0;
      candidate <= 3'd0;
      row <= 4'd0;
      step <= STEP_LEFT;
    end else if (!running) begin
      if (start && !busy) begin
        running <= 1'b1;
        block <= 2'd0;
        candidate <= 3'd0;
        row <= 4'd0;
        step <= STEP_LEFT;
      end
    end else begin
      case (step)
        STEP_LEFT: begin
          if (pair) begin
            step <= STEP_RIGHT;
          end else if (has_current) begin
            step <= STEP_CURRENT;
          end else begin
            row <= row + 4'd1;
          end
        end
        STEP_RIGHT: begin
          if (has_current) begin
            step <= STEP_CURRENT;
          end else begin
            row <= row + 4'd1;
            step <= STEP_LEFT;
          end
        end
        default: begin
          step <= STEP_LEFT;
          if (row != last_row) begin
            row <= row + 4'd1;
          end else begin
            row <= 4'd0;
            candidate <= next_candidate;
            if (last_candidate) begin
              block <= block + 2'd1;
              if (block == 2'd3) begin
                running <= 1'b0;
              end
            end
          end
        end
      endcase
    end
  end

  // Carry each read's tag to its data
  logic [TAG_STAGES-1:0] tag_valid;
  tag_t                  tag_pipe [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], running};
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= issue_addr;
    tag_pipe[0] <= issue_tag;
    for (int stage = 1; stage < TAG_STAGES; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage - 1];
    end
  end

  assign rd_enable = tag_valid[0];

  // Register the slot word first. The slot select in front of rd_data leaves no time for the
  // interpolation adders in the same cycle.
  logic        word_clk;
  logic [63:0] read_word;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (tag_valid[TAG_STAGES-2]),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    read_word <= rd_data;
  end

  // Words arriving from the tile
  tag_t  arrival;
  logic  arrival_valid;
  logic  capture_enable;
  logic  row_enable;
  logic  current_enable;

  assign arrival = tag_pipe[TAG_STAGES-1];
  assign arrival_valid = tag_valid[TAG_STAGES-1];
  assign capture_enable = arrival_valid && arrival.capture;
  assign row_enable = arrival_valid && arrival.row_done;
  assign current_enable = arrival_valid && arrival.current;

  // Hold the left word of a pair
  logic        left_clk;
  logic [63:0] left_word;

  clock_gate u_left_gate (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_word <= read_word;
  end

  // Interpolate a previous-tile row horizontally
  logic [127:0]     window;
  logic [8:0][7:0]  row_pixels;
  logic [7:0][9:0]  row_interpolated;

  always_comb begin
    window = {read_word, arrival.pair ? left_word : read_word};
    for (int index = 0; index < 9; index++) begin
      row_pixels[index] = window[8 * (4'(arrival.shift) + 4'(index)) +: 8];
    end
    for (int lane = 0; lane < 8; lane++) begin
      row_interpolated[lane] = 10'(scale(3'd4 - 3'(arrival.frac_x), {2'd0, row_pixels[lane]})
                                  + scale(3'(arrival.frac_x), {2'd0, row_pixels[lane + 1]}));
    end
  end

  logic            rows_clk;
  logic [7:0][9:0] upper_row;
  logic [7:0][9:0] lower_row;

  clock_gate u_rows_gate (
    .clk        (clk),
    .enable     (row_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    upper_row <= lower_row;
    lower_row <= row_interpolated;
  end

  // Interpolate vertically when the current word arrives
  logic [2:0]      lower_weight;
  logic [2:0]      upper_weight;
  logic [7:0][7:0] reference;

  always_comb begin
    lower_weight = (arrival.frac_y == 2'd0) ? 3'd4 : 3'(arrival.frac_y);
    upper_weight = 3'd4 - lower_weight;
    for (int lane = 0; lane < 8; lane++) begin
      reference[lane] = 8'((scale(upper_weight, upper_row[lane]) + scale(lower_weight, lower_row[lane]) + 12'd8) >> 4);
    end
  end

  logic            reference_clk;
  logic [7:0][7:0] reference_q;
  logic [7:0][7:0] current_q;
  logic            reference_valid;
  sad_tag_t        reference_tag;

  clock_gate u_reference_gate (
    .clk        (clk),
    .enable     (current_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_q <= reference;
    current_q <= read_word;
  end

  // Sum absolute differences in pairs
  logic [3:0][8:0] pair_sum;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      pair_sum[index] = 9'(absolute_difference(current_q[2 * index], reference_q[2 * index]))
                        + 9'(absolute_difference(current_q[2 * index + 1], reference_q[2 * index + 1]));
    end
  end

  logic            pair_clk;
  logic [3:0][8:0] pair_q;
  logic            pair_valid;
  sad_tag_t        pair_tag;

  clock_gate u_pair_gate (
    .clk        (clk),
    .enable     (reference_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_q <= pair_sum;
  end

  // Sum the row
  logic        row_sum_clk;
  logic [10:0] row_sum;
  logic        row_sum_valid;
  sad_tag_t    row_sum_tag;

  clock_gate u_row_sum_gate (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (row_sum_clk)
  );

  always_ff @(posedge row_sum_clk) begin
    row_sum <= 11'(pair_q[0]) + 11'(pair_q[1]) + 11'(pair_q[2]) + 11'(pair_q[3]);
  end

  // Accumulate the block SAD
  logic        sad_clk;
  logic [13:0] sad;
  logic        sad_valid;
  sad_tag_t    sad_tag;

  clock_gate u_sad_gate (
    .clk        (clk),
    .enable     (row_sum_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (sad_clk)
  );

  always_ff @(posedge sad_clk) begin
    if (row_sum_tag.first_row) begin
      sad <= 14'(row_sum);
    end else begin
      sad <= sad + 14'(row_sum);
    end
  end

  // Move the tags and valids along the SAD pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      reference_valid <= 1'b0;
      pair_valid <= 1'b0;
      row_sum_valid <= 1'b0;
      sad_valid <= 1'b0;
    end else begin
      reference_valid <= current_enable;
      pair_valid <= reference_valid;
      row_sum_valid <= pair_valid;
      sad_valid <= row_sum_valid && row_sum_tag.last_row;
    end
  end

  always_ff @(posedge clk) begin
    reference_tag.first_row <= arrival.first_row;
    reference_tag.last_row <= arrival.last_row;
    reference_tag.block <= arrival.block;
    reference_tag.candidate <= arrival.candidate;
    reference_tag.last_candidate <= arrival.last_candidate;
    pair_tag <= reference_tag;
    row_sum_tag <= pair_tag;
    sad_tag <= row_sum_tag;
  end

  // Keep the least SAD of the block
  logic        better;
  logic [13:0] least_sad;
  logic [2:0]  least_candidate;
  logic [13:0] best_sad;
  logic [2:0]  best_candidate;
  logic        best_clk;

  always_comb begin
    better = (sad_tag.candidate == 3'd0) || (sad < best_sad);
    least_sad = better ? sad : best_sad;
    least_candidate = better ? sad_tag.candidate : best_candidate;
  end

  clock_gate u_best_gate (
    .clk        (clk),
    .enable     (sad_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sad <= least_sad;
    best_candidate <= least_candidate;
  end

  // Record the choice of each block
  logic choice_enable;
  logic choice_clk;

  assign choice_enable = sad_valid && sad_tag.last_candidate;

  clock_gate u_choice_gate (
    .clk        (clk),
    .enable     (choice_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (choice_clk)
  );

  always_ff @(posedge choice_clk) begin
    for (int index = 0; index < 4; index++) begin
      if (2'(index) == sad_tag.block) begin
        choice_x[index] <= candidate_vector(peak_vector_x, least_candidate);
        choice_y[index] <= candidate_vector(peak_vector_y, least_candidate);
        use_mc[index] <= ({2'd0, least_sad} <= sad_threshold);
      end
    end
  end

  // Finish after the last block
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= choice_enable && (sad_tag.block == 2'd3);
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (choice_enable && (sad_tag.block == 2'd3)) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
