// Fusion
module fusion
  import sru_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic            start,
  input  logic [3:0][7:0] choice_x,
  input  logic [3:0][7:0] choice_y,
  input  logic [3:0]      use_mc,
  input  logic [4:0]      blend_static,
  input  logic [4:0]      blend_motion,
  output logic            rd_enable,
  output logic [7:0]      rd_addr,
  input  logic [63:0]     rd_data,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [63:0]     out_data,
  output logic            last_read,
  output logic            done,
  output logic            busy
);

  localparam int TAG_STAGES = TILE_READ_LATENCY + 1;

  // Beats that may be in flight, which is also the depth of the output queue.
  // Two entries cost up to 100 cycles a window against three, which would leave fusion bound by its reads.
  localparam int OUT_DEPTH = 2;
  localparam int POINTER_BITS = $clog2(OUT_DEPTH);
  localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);

  typedef struct packed {
    logic       capture;
    logic       row_done;
    logic       current;
    logic       lower;
    logic       pair;
    logic [2:0] shift;
    logic [1:0] frac_x;
    logic [1:0] frac_y;
    logic       two_rows;
    logic [4:0] weight;
    logic       beat_end;
    logic       last;
  } tag_t;

  function automatic logic [11:0] scale(input logic [2:0] weight, input logic [9:0] value);
    case (weight)
      3'd0: return 12'd0;
      3'd1: return {2'd0, value};
      3'd2: return {1'b0, value, 1'b0};
      3'd3: return {2'd0, value} + {1'b0, value, 1'b0};
      default: return {value, 2'd0};
    endcase
  endfunction

  // Read sequencer state
  logic                   running;
  logic [4:0]             out_row;
  logic [1:0]             beat;
  logic [2:0]             step;
  logic [CREDIT_BITS-1:0] in_flight;
  logic                   pop;

  // Parameters of the beat in issue
  logic [1:0] block;
  logic [7:0] vector_x;
  logic [7:0] vector_y;
  logic [6:0] quarter_x;
  logic [6:0] quarter_y;
  logic [4:0] column;
  logic [4:0] previous_row;
  logic [4:0] current_row;
  logic [1:0] current_word;
  logic       previous_pair;
  logic       current_pair;
  logic [4:0] blend;
  logic [4:0] weight;

  always_comb begin
    block = {out_row[4], beat[1]};
    vector_x = choice_x[block];
    vector_y = choice_y[block];
    quarter_x = 7'(7'd32 + {1'b0, beat, 4'b0000} + 7'(vector_x));
    quarter_y = 7'(7'd32 + {1'b0, out_row, 1'b0} + 7'(vector_y));
    column = quarter_x[6:2];
    previous_row = quarter_y[6:2];
    current_row = 5'(5'd8 + {1'b0, out_row[4:1]});
    current_word = beat[1] ? 2'd2 : 2'd1;
    // A beat takes pixels column to column + 4, or to column + 5 when frac_x is 3, so it may need the next word
    previous_pair = (quarter_x[1:0] == 2'd3) ? (column[2:0] >= 3'd3) : (column[2:0] >= 3'd4);
    current_pair = beat[0];
    blend = ((vector_x == 8'd0) && (vector_y == 8'd0)) ? blend_static : blend_motion;
    if (!use_mc[block] || (blend > 5'd16)) begin
      weight = 5'd16;
    end else begin
      weight = blend;
    end
  end

  // Steps of a beat: previous upper, previous lower, current upper, current lower, each left then right
  logic [7:0] step_used;
  logic [2:0] next_step;
  logic       beat_end;
  logic       issue;
  logic       step_right;
  logic       step_lower;
  logic       step_current;
  logic       step_pair;

  always_comb begin
    step_used[0] = 1'b1;
    step_used[1] = previous_pair;
    step_used[2] = quarter_y[1:0] != 2'd0;
    step_used[3] = (quarter_y[1:0] != 2'd0) && previous_pair;
    step_used[4] = 1'b1;
    step_used[5] = current_pair;
    step_used[6] = out_row[0];
    step_used[7] = out_row[0] && current_pair;

    next_step = 3'd0;
    beat_end = 1'b1;
    for (int index = 7; index >= 1; index--) begin
      if ((3'(index) > step) && step_used[index]) begin
        next_step = 3'(index);
        beat_end = 1'b0;
      end
    end

    issue = running && ((step != 3'd0) || (in_flight < CREDIT_BITS'(OUT_DEPTH)));
    step_right = step[0];
    step_lower = step[1];
    step_current = step[2];
    step_pair = step_current ? current_pair : previous_pair;
  end

  // Issue the read of the step
  logic [7:0] issue_addr;
  tag_t       issue_tag;
  logic       last_beat;

  assign last_beat = (out_row == 5'd31) && (beat == 2'd3);

  always_comb begin
    if (step_current) begin
      issue_addr = {1'b1, 5'(current_row + 5'(step_lower)), 2'(current_word + 2'(step_right))};
    end else begin
      issue_addr = {1'b0, 5'(previous_row + 5'(step_lower)), 2'(column[4:3] + 2'(step_right))};
    end

    issue_tag.capture = !step_right && step_pair;
    issue_tag.row_done = step_right || !step_pair;
    issue_tag.current = step_current;
    issue_tag.lower = step_lower;
    issue_tag.pair = step_pair;
    issue_tag.shift = column[2:0];
    issue_tag.frac_x = quarter_x[1:0];
    issue_tag.frac_y = quarter_y[1:0];
    issue_tag.two_rows = out_row[0];
    issue_tag.weight = weight;
    issue_tag.beat_end = beat_end;
    issue_tag.last = beat_end && last_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      out_row <= 5'd0;
      beat <= 2'd0;
      step <= 3'd0;
    end else if (!running) begin
      if (start && !busy) begin
        running <= 1'b1;
        out_row <= 5'd0;
        beat <= 2'd0;
        step <= 3'd0;
      end
    end else if (issue) begin
      step <= next_step;
      if (beat_end) begin
        beat <= beat + 2'd1;
        if (beat == 2'd3) begin
          out_row <= out_row + 5'd1;
        end
        if (last_beat) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Count beats from their first read until they leave the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + CREDIT_BITS'(issue && (step == 3'd0)) - CREDIT_BITS'(pop);
    end
  end

  // Carry each read's tag to its data
  logic [TAG_STAGES-1:0] tag_valid;
  tag_t                  tag_pipe [TAG_STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], issue};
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

  // Words arriving from the tile
  tag_t arrival;
  logic arrival_valid;

  assign arrival = tag_pipe[TAG_STAGES-1];
  assign arrival_valid = tag_valid[TAG_STAGES-1];
  assign last_read = arrival_valid && arrival.last;

  // Hold the left word of a pair
  logic        left_enable;
  logic        left_clk;
  logic [63:0] left_word;

  assign left_enable = arrival_valid && arrival.capture;

  clock_gate u_left_gate (
    .clk        (clk),
    .enable     (left_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_word <= rd_data;
  end

  // Interpolate a previous-tile row horizontally at the 2x positions
  logic [127:0]    window;
  logic [5:0][7:0] span;
  logic [7:0][9:0] row_interpolated;
  logic [4:0][7:0] current_pixels;

  always_comb begin
    window = {rd_data, arrival.pair ? left_word : rd_data};
    for (int index = 0; index < 6; index++) begin
      span[index] = window[8 * (4'(arrival.shift) + 4'(index)) +: 8];
    end
    // Odd lanes sit two quarter pels further on, so they step one pixel on when frac_x is 2 or 3
    for (int lane = 0; lane < 8; lane++) begin
      logic [1:0] frac;
      logic [7:0] left;
      logic [7:0] right;
      if (lane % 2 == 0) begin
        frac = arrival.frac_x;
        left = span[lane / 2];
        right = span[lane / 2 + 1];
      end else begin
        frac = arrival.frac_x ^ 2'b10;
        left = arrival.frac_x[1] ? span[lane / 2 + 1] : span[lane / 2];
        right = arrival.frac_x[1] ? span[lane / 2 + 2] : span[lane / 2 + 1];
      end
      row_interpolated[lane] = 10'(scale(3'd4 - 3'(frac), {2'd0, left}) + scale(3'(frac), {2'd0, right}));
    end
    for (int index = 0; index < 5; index++) begin
      current_pixels[index] = window[8 * ((arrival.pair ? 4 : 0) + index) +: 8];
    end
  end

  logic            previous_upper_enable;
  logic            previous_lower_enable;
  logic            current_upper_enable;
  logic            current_lower_enable;
  logic            previous_upper_clk;
  logic            previous_lower_clk;
  logic            current_upper_clk;
  logic            current_lower_clk;
  logic [7:0][9:0] previous_upper;
  logic [7:0][9:0] previous_lower;
  logic [4:0][7:0] current_upper;
  logic [4:0][7:0] current_lower;

  assign previous_upper_enable = arrival_valid && arrival.row_done && !arrival.current && !arrival.lower;
  assign previous_lower_enable = arrival_valid && arrival.row_done && !arrival.current && arrival.lower;
  assign current_upper_enable = arrival_valid && arrival.row_done && arrival.current && !arrival.lower;
  assign current_lower_enable = arrival_valid && arrival.row_done && arrival.current && arrival.lower;

  clock_gate u_previous_upper_gate (
    .clk        (clk),
    .enable     (previous_upper_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (previous_upper_clk)
  );

  clock_gate u_previous_lower_gate (
    .clk        (clk),
    .enable     (previous_lower_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (previous_lower_clk)
  );

  clock_gate u_current_upper_gate (
    .clk        (clk),
    .enable     (current_upper_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (current_upper_clk)
  );

  clock_gate u_current_lower_gate (
    .clk        (clk),
    .enable     (current_lower_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (current_lower_clk)
  );

  always_ff @(posedge previous_upper_clk) begin
    previous_upper <= row_interpolated;
  end

  always_ff @(posedge previous_lower_clk) begin
    previous_lower <= row_interpolated;
  end

  always_ff @(posedge current_upper_clk) begin
    current_upper <= current_pixels;
  end

  always_ff @(posedge current_lower_clk) begin
    current_lower <= current_pixels;
  end

  // Finish the beat one cycle after its last word
  logic       beat_valid;
  logic [1:0] beat_frac_y;
  logic       beat_two_rows;
  logic [4:0] beat_weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= arrival_valid && arrival.beat_end;
    end
  end

  always_ff @(posedge clk) begin
    beat_frac_y <= arrival.frac_y;
    beat_two_rows <= arrival.two_rows;
    beat_weight <= arrival.weight;
  end

  logic [7:0][7:0] motion;
  logic [7:0][7:0] upscaled;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [8:0] upper_sum;
      logic [8:0] lower_sum;
      motion[lane] = 8'((scale(3'd4 - 3'(beat_frac_y), previous_upper[lane])
                         + scale(3'(beat_frac_y), previous_lower[lane]) + 12'd8) >> 4);
      upper_sum = 9'(current_upper[lane / 2]) + 9'(current_upper[(lane + 1) / 2]);
      lower_sum = 9'(current_lower[lane / 2]) + 9'(current_lower[(lane + 1) / 2]);
      if (beat_two_rows) begin
        upscaled[lane] = 8'((10'(upper_sum) + 10'(lower_sum) + 10'd2) >> 2);
      end else begin
        upscaled[lane] = 8'((10'({upper_sum, 1'b0}) + 10'd2) >> 2);
      end
    end
  end

  logic            blend_input_clk;
  logic            blend_input_valid;
  logic [7:0][7:0] motion_q;
  logic [7:0][7:0] upscaled_q;
  logic [4:0]      weight_q;

  clock_gate u_blend_input_gate (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (blend_input_clk)
  );

  always_ff @(posedge blend_input_clk) begin
    motion_q <= motion;
    upscaled_q <= upscaled;
    weight_q <= beat_weight;
  end

  // Weight the difference between the upscaled and the motion-compensated pixel
  logic [7:0][13:0] product;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [8:0] difference;
      logic signed [13:0] weighted;
      difference = $signed({1'b0, upscaled_q[lane]}) - $signed({1'b0, motion_q[lane]});
      weighted = $signed({1'b0, weight_q}) * difference;
      product[lane] = weighted;
    end
  end

  logic             product_clk;
  logic             product_valid;
  logic [7:0][13:3] product_q;
  logic [7:0][7:0]  base_q;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (blend_input_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (product_clk)
  );

  // The three low bits of each product lie below the rounding bit and cannot carry into it.
  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      product_q[lane] <= product[lane][13:3];
    end
    base_q <= motion_q;
  end

  logic [63:0] blended;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic signed [13:0] rounded;
      rounded = ($signed({product_q[lane], 3'd0}) + 14'sd8) >>> 4;
      blended[8 * lane +: 8] = 8'(base_q[lane] + rounded[7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      blend_input_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      blend_input_valid <= beat_valid;
      product_valid <= blend_input_valid;
    end
  end

  // Output queue
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [CREDIT_BITS-1:0]  fill;
  logic [63:0]             queue [OUT_DEPTH];

  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] entry_data;

    assign entry_enable = product_valid && (write_pointer == POINTER_BITS'(entry));

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .in_reset   (rst),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= blended;
    end

    assign queue[entry] = entry_data;
  end

  assign out_valid = fill != '0;
  assign out_data = queue[read_pointer];
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (product_valid) begin
        write_pointer <= (write_pointer == POINTER_BITS'(OUT_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(OUT_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      fill <= fill + CREDIT_BITS'(product_valid) - CREDIT_BITS'(pop);
    end
  end

  // Finish after the last beat is taken
  logic [6:0] accepted;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 7'd0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= pop && (accepted == 7'd127);
      if (pop) begin
        accepted <= accepted + 7'd1;
      end
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (pop && (accepted == 7'd127)) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
