// Quarter-pel peak refinement
module peak_refine (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             start,
  input  logic [3:0]       peak_valid,
  input  logic [3:0][4:0]  peak_x,
  input  logic [3:0][4:0]  peak_y,
  input  logic [3:0][11:0] peak_center,
  input  logic [3:0][11:0] peak_left,
  input  logic [3:0][11:0] peak_right,
  input  logic [3:0][11:0] peak_up,
  input  logic [3:0][11:0] peak_down,
  output logic             done,
  output logic [3:0]       vector_valid,
  output logic [3:0][7:0]  vector_x,
  output logic [3:0][7:0]  vector_y
);

  localparam int RANKS = 4;
  localparam int STEPS = 2 * RANKS;

  // step through x and y of each peak
  logic       busy;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= (step != 3'(STEPS - 1));
      step <= step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy));
    end
  end

  // pick the centre and the two neighbours along the axis of this step
  logic [1:0]         rank;
  logic               along_y;
  logic signed [11:0] center;
  logic signed [11:0] lower;
  logic signed [11:0] upper;
  logic [4:0]         position;
  logic signed [12:0] slope;
  logic signed [13:0] curvature;

  assign rank = step[2:1];
  assign along_y = step[0];
  assign center = peak_center[rank];
  assign lower = along_y ? peak_up[rank] : peak_left[rank];
  assign upper = along_y ? peak_down[rank] : peak_right[rank];
  assign position = along_y ? peak_y[rank] : peak_x[rank];

  // form A = r - l and B = 2c - l - r
  assign slope = 13'(upper) - 13'(lower);
  assign curvature = 14'(center) * 14'sd2 - 14'(lower) - 14'(upper);

  logic               fit_valid;
  logic               fit_last;
  logic               fit_clk;
  logic signed [12:0] fit_slope;
  logic signed [13:0] fit_curvature;
  logic [4:0]         fit_position;
  logic               fit_peak_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_valid <= 1'b0;
      fit_last <= 1'b0;
    end else begin
      fit_valid <= busy;
      fit_last <= busy & (step == 3'(STEPS - 1));
    end
  end

  clock_gate u_fit_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_slope <= slope;
    fit_curvature <= curvature;
    fit_position <= position;
    fit_peak_valid <= peak_valid[rank];
  end

  // choose the quarter-pel offset by comparisons, with thresholds set for this design's narrow peaks
  logic signed [17:0] slope2;
  logic signed [17:0] slope7;
  logic signed [17:0] curvature1;
  logic signed [2:0]  offset;
  logic signed [7:0]  whole;
  logic [7:0]         component;

  assign slope2 = 18'(fit_slope) * 18'sd2;
  assign slope7 = 18'(fit_slope) * 18'sd7;
  assign curvature1 = 18'(fit_curvature);

  always_comb begin
    if (slope2 >= curvature1) begin
      offset = 3'sd2;
    end else if (slope7 >= curvature1) begin
      offset = 3'sd1;
    end else if (-slope2 >= curvature1) begin
      offset = -3'sd2;
    end else if (-slope7 >= curvature1) begin
      offset = -3'sd1;
    end else begin
      offset = 3'sd0;
    end
  end

  // form 4 (p - 16) + q, or zero for an empty rank
  assign whole = {{2{~fit_position[4]}}, fit_position[3:0], 2'b00};
  assign component = fit_peak_valid ? 8'(whole + 8'(offset)) : 8'd0;

  logic       result_clk;
  logic [7:0] result [STEPS];

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (fit_valid),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (result_clk)
  );

  // shift the components in, so that x of rank 0 ends at the bottom
  always_ff @(posedge result_clk) begin
    result[STEPS-1] <= component;
    for (int s = 0; s < STEPS - 1; s++) begin
      result[s] <= result[s+1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
      vector_valid <= '0;
    end else begin
      done <= fit_last;
      if (fit_last) begin
        vector_valid <= peak_valid;
      end
    end
  end

  for (genvar r = 0; r < RANKS; r++) begin : g_output
    assign vector_x[r] = result[2*r];
    assign vector_y[r] = result[2*r+1];
  end

endmodule
