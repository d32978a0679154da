// Window sequencer port trace
module sequencer_trace (
  input logic        clk,
  input logic        slot_free,
  input logic [3:0]  fetch_owned,
  input logic [3:0]  window_owned,
  input logic [3:0]  test_owned,
  input logic        read_request_valid,
  input logic [67:0] read_request,
  input logic        write_request_valid,
  input logic [39:0] write_request,
  input logic        forward_request,
  input logic [1:0]  forward_slot,
  input logic        forward_second,
  input logic        test_start,
  input logic [1:0]  test_slot,
  input logic [3:0]  test_select,
  input logic [3:0]  test_peak_valid,
  input logic [31:0] test_vector_x,
  input logic [31:0] test_vector_y,
  input logic        fusion_start,
  input logic        desc_done
);

  logic [222:0] outputs;
  logic [222:0] previous;
  longint       cycle = 0;
  int           file = 0;
  string        path;

  assign outputs = {slot_free, fetch_owned, window_owned, test_owned, read_request_valid, read_request,
                    write_request_valid, write_request, forward_request, forward_slot, forward_second, test_start,
                    test_slot, test_select, test_peak_valid, test_vector_x, test_vector_y, fusion_start, desc_done};

  initial begin
    if ($value$plusargs("sequencer_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0) begin
        $display("sequencer_trace: cannot write %s", path);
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

bind window_sequencer sequencer_trace u_sequencer_trace (.*);
