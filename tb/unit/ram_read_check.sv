// RAM read timing check
`ifndef RAM_READ_CHECK_SV
`define RAM_READ_CHECK_SV

module ram_read_check #(
  parameter string NAME = "ram"
) (
  input logic clk,
  input logic access,
  input logic take
);

  // A unit must take a read result at the edge that ends the second cycle after its access, the one edge at
  // which an ungated macro gave a known word.
  logic [1:0] accessed = '0;
  int         edges = 0;
  int         takes = 0;
  int         misses = 0;

  // Check from the third edge on, once the access history is filled. Verilator can report an edge at time 0
  // from a random start state, which is not counted.
  always @(posedge clk) begin
    if ($time > 0) begin
      edges++;
    end
    if (edges > 2 && take === 1'b1) begin
      takes++;
      if (accessed[1] !== 1'b1) begin
        misses++;
        $error("ram_read_check: %s: read result taken at %0t without an access two cycles before", NAME, $time);
      end
    end
    accessed <= {accessed[0], access === 1'b1};
  end

  final begin
    $display("ram_read_check: %s: %0d takes, %0d without an access two cycles before", NAME, takes, misses);
  end

endmodule

`endif
