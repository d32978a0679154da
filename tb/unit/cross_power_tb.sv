// Cross-power unit test
`timescale 1ns / 1ps

module cross_power_tb;
  import sru_pkg::*;

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_REPORTS = 10;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [23:0] a_data = '0;
  logic [23:0] b_data = '0;
  logic        out_valid;
  logic        out_first;
  logic [23:0] out_data;

  cross_power dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .a_valid  (in_valid),
    .a_first  (in_first),
    .a_data   (a_data),
    .b_valid  (in_valid),
    .b_first  (in_first),
    .b_data   (b_data),
    .out_valid(out_valid),
    .out_first(out_first),
    .out_data (out_data)
  );

  always #0.5 clk = ~clk;

  logic [50:0] stimulus [MAX_CYCLES];
  logic [26:0] expected [MAX_CYCLES];
  logic [31:0] count [1];
  string       folder;
  int          errors = 0;
  int          compared = 0;

  task automatic report(input int cycle, input string what, input logic [26:0] want);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("cross_power_tb: cycle %0d: %s, expected valid %b first %b data %06h, got valid %b first %b data %06h",
               cycle, what, want[25], want[24], want[23:0], out_valid, out_first, out_data);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/peaks/vectors";
    end
    $display("cross_power_tb: reading vectors from %s", folder);
    $readmemh({folder, "/cross_power_count.hex"}, count);
    $readmemh({folder, "/cross_power_stimulus.hex"}, stimulus, 0, count[0] - 1);
    $readmemh({folder, "/cross_power_expected.hex"}, expected, 0, count[0] - 1);
    $display("cross_power_tb: %0d cycles", count[0]);

    for (int cycle = 0; cycle < count[0]; cycle++) begin
      @(negedge clk);

      // compare what the last edge produced
      if (expected[cycle][26]) begin
        if (out_valid !== expected[cycle][25] || out_first !== expected[cycle][24]) begin
          report(cycle, "valid or first differs", expected[cycle]);
        end else if (out_valid && out_data !== expected[cycle][23:0]) begin
          report(cycle, "data differs", expected[cycle]);
        end
        if (expected[cycle][25]) begin
          compared++;
        end
      end

      // drive the next input
      {rst, in_valid, in_first, a_data, b_data} = stimulus[cycle];

      if (cycle % 2000 == 0) begin
        $display("cross_power_tb: cycle %0d, %0d samples compared, %0d errors", cycle, compared, errors);
      end
    end

    $display("cross_power_tb: %0d samples compared, %0d errors", compared, errors);
    if (errors == 0 && compared > 0) begin
      $display("cross_power_tb: PASS");
      $finish;
    end else begin
      $display("cross_power_tb: FAIL");
      $fatal(1, "cross_power_tb: mismatches against the reference");
    end
  end

endmodule
