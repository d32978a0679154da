// Descriptor port driver
module descriptor_driver (
  input  logic        clk,
  output logic        valid,
  output logic [63:0] data,
  input  logic        ready
);

  logic [63:0] beats [$];
  int gap_percent = 0;
  int accepted = 0;
  bit flush_request = 0;
  logic [31:0] random_state = 32'h6b8b_4567;

  initial begin
    valid = 0;
    data = '0;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic seed(int unsigned value);
    random_state = value ^ 32'h6b8b_4567;
    if (random_state == 0) random_state = 32'h1;
  endtask

  task automatic push(logic [63:0] beat);
    beats.push_back(beat);
  endtask

  // Drop queued beats and the one on the port at the next edge
  task automatic flush();
    beats.delete();
    flush_request = 1;
  endtask

  function automatic bit idle();
    return beats.size() == 0 && !valid && !flush_request;
  endfunction

  // Hold each beat until it is taken, and insert random gaps between beats
  always @(posedge clk) begin
    if (valid && ready) accepted++;
    if (flush_request) begin
      flush_request = 0;
      valid <= 0;
    end else if (!valid || ready) begin
      if (beats.size() > 0 && (next_random() % 100) >= gap_percent) begin
        data <= beats.pop_front();
        valid <= 1;
      end else begin
        valid <= 0;
      end
    end
  end

endmodule
