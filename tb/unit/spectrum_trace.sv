// Spectrum buffer port trace
module spectrum_trace (
  input logic        clk,
  input logic        ram_enable,
  input logic        ram_write,
  input logic [7:0]  ram_addr,
  input logic [95:0] ram_wdata,
  input logic        a_valid,
  input logic        a_first,
  input logic [23:0] a_data,
  input logic        b_valid,
  input logic        b_first,
  input logic [23:0] b_data
);

  logic [157:0] outputs;
  logic [157:0] previous;
  longint       cycle = 0;
  int           file = 0;
  string        path;

  // The RAM takes the address and data only with its enable and write, and the cross-power unit takes the
  // samples and first flags only when valid.
  assign outputs = {ram_enable, ram_enable ? {ram_write, ram_addr} : 9'd0, ram_enable & ram_write ? ram_wdata : 96'd0,
                    a_valid, a_valid & a_first, a_valid ? a_data : 24'd0, b_valid, b_valid & b_first,
                    b_valid ? b_data : 24'd0};

  initial begin
    if ($value$plusargs("spectrum_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("spectrum_trace: cannot write %s", path);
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

bind spectrum_buffer spectrum_trace u_spectrum_trace (.*);
