// Spectrum buffer check in the top level
module spectrum_check
  import sru_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        in_valid,
  input logic        in_first,
  input logic [23:0] in_data,
  input logic        ram_enable,
  input logic        ram_write,
  input logic [7:0]  ram_addr,
  input logic        a_valid,
  input logic        a_first,
  input logic [23:0] a_data,
  input logic        b_valid,
  input logic        b_first
);

  localparam int READ_LEAD = 2;

  logic [23:0] a_samples [PASS_SAMPLES];
  longint      cycle = 0;
  longint      a_begin = -1;
  bit          second = 1'b0;
  int          windows = 0;
  int          samples = 0;
  int          errors = 0;

  task automatic error(input string message);
    errors++;
    if (errors <= 10) begin
      $error("spectrum_check: cycle %0d: %s", cycle, message);
    end
  endtask

  // Follow the spectra of pipeline 0 at every edge: each odd one is a window's A, recorded, and each even one its
  // B, which must come one pass period later with A from the RAM in lockstep and as recorded.
  always @(posedge clk) begin
    longint offset;
    bit     b_due;
    bit     read_due;

    cycle++;
    if (rst !== 1'b0) begin
      a_begin = -1;
      second = 1'b0;
    end else begin
      if (in_valid === 1'b1 && in_first === 1'b1) begin
        if (!second) begin
          a_begin = cycle;
        end else if (cycle - a_begin != PASS_PERIOD) begin
          error($sformatf("B starts %0d cycles after A", cycle - a_begin));
        end
        second = !second;
      end
      offset = a_begin >= 0 ? cycle - a_begin : -1;
      b_due = offset >= PASS_PERIOD && offset < PASS_PERIOD + PASS_SAMPLES;
      read_due = offset >= PASS_PERIOD - READ_LEAD && offset < PASS_PERIOD - READ_LEAD + PASS_SAMPLES;
      if (offset >= 0 && offset < PASS_SAMPLES && in_valid === 1'b1) begin
        a_samples[offset] = in_data;
      end
      if (a_valid !== b_valid || a_first !== b_first || b_valid !== (b_due && in_valid === 1'b1)) begin
        error($sformatf("a_valid %b, a_first %b, b_valid %b, b_first %b", a_valid, a_first, b_valid, b_first));
      end
      if (a_valid === 1'b1 && b_due) begin
        if (a_data !== a_samples[offset - PASS_PERIOD]) begin
          error($sformatf("A sample %0d is %h, expected %h", offset - PASS_PERIOD, a_data,
                          a_samples[offset - PASS_PERIOD]));
        end
        samples++;
        if (offset == PASS_PERIOD + PASS_SAMPLES - 1) begin
          windows++;
        end
      end
      if (read_due && (ram_enable !== 1'b1 || ram_write !== 1'b0
                       || ram_addr !== 8'((offset - (PASS_PERIOD - READ_LEAD)) / 4))) begin
        error($sformatf("RAM enable %b, write %b, word %0d where the read of word %0d is due", ram_enable, ram_write,
                        ram_addr, (offset - (PASS_PERIOD - READ_LEAD)) / 4));
      end
    end
  end

  final begin
    $display("spectrum_check: %0d windows, %0d A samples checked, %0d errors", windows, samples, errors);
  end

endmodule

bind spectrum_buffer spectrum_check u_spectrum_check (.*);
