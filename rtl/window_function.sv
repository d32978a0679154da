// Window function
module window_function
  import sru_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [4:0]       phase,

  input  logic             start_request,
  input  logic [1:0]       start_slot,
  input  logic             start_second,
  output logic             started,
  output logic [1:0]       read_slot,
  output logic [3:0]       read_select,

  input  logic [31:0][7:0] coefficients,

  output logic             rd_enable,
  output logic [7:0]       rd_addr,
  input  logic [63:0]      rd_data,

  output logic             prev_valid,
  output logic             prev_first,
  output logic [23:0]      prev_data,
  output logic             cur_valid,
  output logic             cur_first,
  output logic [23:0]      cur_data
);

  // The first sample leaves LEAD cycles after the start cycle, so the pass starts LEAD cycles
  // ahead of the forward input phase.
  localparam int LEAD = 8;
  localparam logic [4:0] START_PHASE = 5'((FORWARD_INPUT_PHASE - LEAD + 32) % 32);

  localparam logic [10:0] LAST_READ = 11'd1023;
  localparam logic [10:0] FIRST_OUTPUT = 11'd6;
  localparam logic [10:0] LAST_OUTPUT = 11'd1029;

  logic        active;
  logic [10:0] count;
  logic        start;
  logic        read_pending;
  logic        read_current;
  logic        return_valid;
  logic        return_current;
  logic        prev_load;
  logic        cur_load;
  logic        prev_hold_clk;
  logic        cur_hold_clk;
  logic [63:0] prev_hold;
  logic [63:0] cur_hold;
  logic [2:0]  prev_lane;
  logic [2:0]  cur_lane;
  logic [7:0]  prev_pixel;
  logic [7:0]  prev_pixel_late;
  logic [7:0]  cur_pixel;
  logic [9:0]  weight_index;
  logic [7:0]  weight_x;
  logic [7:0]  weight_y;
  logic [11:0] weight_high;
  logic [11:4] weight_low;
  logic [15:0] weight_rounded;
  logic [7:0]  weight;
  logic [11:0] prev_high;
  logic [11:4] prev_low;
  logic [11:0] cur_high;
  logic [11:4] cur_low;
  logic [15:0] prev_rounded;
  logic [15:0] cur_rounded;

  // start and end the pass
  assign start = start_request & ~active & (phase == START_PHASE);

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      started <= 1'b0;
      read_slot <= '0;
      read_select <= '0;
    end else begin
      started <= start;
      if (start) begin
        active <= 1'b1;
        read_slot <= start_slot;
        read_select <= 4'd1 << start_slot;
      end else if (count == LAST_OUTPUT) begin
        active <= 1'b0;
      end
    end
  end

  // The count runs on between passes and is read only while active.
  always_ff @(posedge clk) begin
    if (rst | start) begin
      count <= '0;
    end else begin
      count <= count + 11'd1;
    end
  end

  // With three pipelines, read one previous and one current word in the first two cycles of every eight.
  // With two, read one word of the pass's tile in the first cycle, previous words in a window's first pass
  // and current words in its second, into the previous word's register.
  if (PIPELINES == 2) begin : g_one_stream
    logic read_second;

    always_ff @(posedge clk) begin
      if (rst) begin
        read_second <= 1'b0;
      end else if (start) begin
        read_second <= start_second;
      end
    end

    assign rd_enable = active & (count <= LAST_READ) & (count[2:0] == 3'b000);
    assign rd_addr = {read_second, count[9:3]};
  end else begin : g_two_streams
    assign rd_enable = active & (count <= LAST_READ) & (count[2:1] == 2'b00);
    assign rd_addr = {count[0], count[9:3]};
  end

  // follow the two-cycle read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= rd_enable;
      return_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_current <= count[0];
    return_current <= read_current;
  end

  assign prev_load = return_valid & ~return_current;
  assign cur_load = return_valid & return_current;

  // hold the two words
  clock_gate u_prev_gate (
    .clk        (clk),
    .enable     (prev_load),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (prev_hold_clk)
  );

  clock_gate u_cur_gate (
    .clk        (clk),
    .enable     (cur_load),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (cur_hold_clk)
  );

  always_ff @(posedge prev_hold_clk) begin
    if (prev_load) begin
      prev_hold <= rd_data;
    end
  end

  always_ff @(posedge cur_hold_clk) begin
    if (cur_load) begin
      cur_hold <= rd_data;
    end
  end

  // The current word lands one cycle after the previous word, so the previous pixel is
  // taken one cycle earlier and delayed once to bring both streams into step.
  assign prev_lane = count[2:0] - 3'd3;
  assign cur_lane = count[2:0] - 3'd4;

  always_ff @(posedge clk) begin
    prev_pixel <= prev_hold[8*prev_lane +: 8];
    cur_pixel <= cur_hold[8*cur_lane +: 8];
    prev_pixel_late <= prev_pixel;
  end

  // form wxy two samples behind the count, in two halves
  assign weight_index = count[9:0] - 10'd2;

  always_ff @(posedge clk) begin
    weight_x <= coefficients[weight_index[4:0]];
    weight_y <= coefficients[weight_index[9:5]];
    weight_high <= weight_x * weight_y[7:4];
    weight_low <= 8'((12'(weight_x) * 12'(weight_y[3:0])) >> 4);
  end

  assign weight_rounded = {weight_high, 4'd0} + {4'd0, weight_low, 4'd0} + 16'd128;

  always_ff @(posedge clk) begin
    weight <= weight_rounded[15:8];
  end

  // Scale both pixels. As for wxy, each product is formed from two 8x4 halves that the next
  // stage sums with the rounding, to keep the multipliers short. The low four bits of each low
  // half lie below the rounding bit and cannot carry into it, so they are not kept.
  always_ff @(posedge clk) begin
    prev_high <= prev_pixel_late * weight[7:4];
    prev_low <= 8'((12'(prev_pixel_late) * 12'(weight[3:0])) >> 4);
    cur_high <= cur_pixel * weight[7:4];
    cur_low <= 8'((12'(cur_pixel) * 12'(weight[3:0])) >> 4);
  end

  assign prev_rounded = {prev_high, 4'd0} + {4'd0, prev_low, 4'd0} + 16'd16;
  assign cur_rounded = {cur_high, 4'd0} + {4'd0, cur_low, 4'd0} + 16'd16;

  always_ff @(posedge clk) begin
    prev_data <= {12'd0, 1'b0, prev_rounded[15:5]};
    cur_data <= {12'd0, 1'b0, cur_rounded[15:5]};
  end

  // mark the samples
  always_ff @(posedge clk) begin
    if (rst) begin
      prev_valid <= 1'b0;
      prev_first <= 1'b0;
      cur_valid <= 1'b0;
      cur_first <= 1'b0;
    end else begin
      prev_valid <= active & (count >= FIRST_OUTPUT) & (count <= LAST_OUTPUT);
      prev_first <= active & (count == FIRST_OUTPUT);
      cur_valid <= active & (count >= FIRST_OUTPUT) & (count <= LAST_OUTPUT);
      cur_first <= active & (count == FIRST_OUTPUT);
    end
  end

endmodule
