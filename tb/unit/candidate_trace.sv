// Candidate test port trace
module candidate_trace (
  input logic        clk,
  input logic        rd_enable,
  input logic [7:0]  rd_addr,
  input logic        done,
  input logic        busy,
  input logic [31:0] choice_x,
  input logic [31:0] choice_y,
  input logic [3:0]  use_mc
);

  logic [78:0] outputs;
  logic [78:0] previous;
  longint      cycle = 0;
  int          file = 0;
  string       path;

  // The address counts only with its enable, because the slot port ignores it otherwise.
  assign outputs = {rd_enable, rd_enable ? rd_addr : 8'd0, done, busy, choice_x, choice_y, use_mc};

  initial begin
    if ($value$plusargs("candidate_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("candidate_trace: cannot write %s", path);
        $fatal(1);
      end
    end
  end

  // Write the cycle and the outputs whenever an output changes, as seen before each edge.
  always @(posedge clk) begin
    if (file != 0 && (cycle == 0 || outputs !== previous)) begin
      $fwrite(file, "%0d %h\n", cycle, outputs);
    end
    previous <= outputs;
    cycle <= cycle + 1;
  end

  final begin
    if (file != 0) begin
      $fclose(file);
    end
  end

endmodule

bind candidate_test candidate_trace u_candidate_trace (.*);
