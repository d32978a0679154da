// FFT pipeline unit testbench
`timescale 1ns / 1ps
`include "tb/unit/ram_read_check.sv"

module fft_pipeline_tb;

  import sru_pkg::*;

  localparam int PASSES = 5;
  localparam int MULTIPLIER_VECTORS = 12288;
  localparam string PASS_FILES [4] = '{"forward_input.hex", "forward_expected.hex", "inverse_input.hex", "inverse_expected.hex"};
  localparam string MULTIPLIER_FILES [3] = '{"complex_vectors.hex", "forward_octant_vectors.hex", "inverse_octant_vectors.hex"};
  localparam int FIRST_GROUP = 3;
  localparam int ABORTED = PASSES;
  localparam int RESET_AFTER_START = 1500;
  localparam int GAP_CYCLES = 5 * 32;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int OUTPUT_DELAY = COLUMN_OFFSET + FFT_LATENCY;
  localparam int BUSY_CYCLES = OUTPUT_DELAY + PASS_SAMPLES - 1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [4:0] phase;
  int cycle = 0;
  int reset_cycle = 1_000_000;

  always #0.481 clk = ~clk;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      phase <= 5'd0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // expected vectors from fft_reference.py
  logic [23:0] forward_stimulus [PASSES * PASS_SAMPLES];
  logic [23:0] forward_expected [PASSES * PASS_SAMPLES];
  logic [23:0] inverse_stimulus [PASSES * PASS_SAMPLES];
  logic [23:0] inverse_expected [PASSES * PASS_SAMPLES];
  logic [71:0] complex_vectors [MULTIPLIER_VECTORS];
  logic [51:0] forward_octant_vectors [MULTIPLIER_VECTORS];
  logic [51:0] inverse_octant_vectors [MULTIPLIER_VECTORS];
  string folder;
  int vector_errors = 0;

  // Count the lines of each file first, because a missing or short file would leave the arrays empty and the
  // bench could pass on zeros.
  task automatic require_lines(string name, int expected);
    int handle;
    int lines = 0;
    string line;

    handle = $fopen({folder, "/", name}, "r");
    if (handle == 0) begin
      $display("fft_pipeline_tb: ERROR cannot open %s/%s", folder, name);
      vector_errors++;
      return;
    end
    while ($fgets(line, handle) != 0) begin
      lines++;
    end
    $fclose(handle);
    if (lines != expected) begin
      $display("fft_pipeline_tb: ERROR %s has %0d lines, expected %0d", name, lines, expected);
      vector_errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/unit/fft/vectors";
    end
    $display("fft_pipeline_tb: reading vectors from %s", folder);
    foreach (PASS_FILES[i]) begin
      require_lines(PASS_FILES[i], PASSES * PASS_SAMPLES);
    end
    foreach (MULTIPLIER_FILES[i]) begin
      require_lines(MULTIPLIER_FILES[i], MULTIPLIER_VECTORS);
    end
    $readmemh({folder, "/forward_input.hex"}, forward_stimulus);
    $readmemh({folder, "/forward_expected.hex"}, forward_expected);
    $readmemh({folder, "/inverse_input.hex"}, inverse_stimulus);
    $readmemh({folder, "/inverse_expected.hex"}, inverse_expected);
    $readmemh({folder, "/complex_vectors.hex"}, complex_vectors);
    $readmemh({folder, "/forward_octant_vectors.hex"}, forward_octant_vectors);
    $readmemh({folder, "/inverse_octant_vectors.hex"}, inverse_octant_vectors);
  end

  int errors [2];
  int passes_checked [2];

  for (genvar direction = 0; direction < 2; direction++) begin : g_direction
    localparam bit INVERSE = direction == 1;
    localparam int INPUT_PHASE = INVERSE ? INVERSE_INPUT_PHASE : FORWARD_INPUT_PHASE;
    localparam string NAME = INVERSE ? "inverse" : "forward";

    logic        in_valid = 1'b0;
    logic        in_first = 1'b0;
    logic [23:0] in_data = '0;
    logic        out_valid;
    logic        out_first;
    logic [23:0] out_data;
    logic        busy;

    function automatic logic [23:0] stimulus(int index);
      return INVERSE ? inverse_stimulus[index] : forward_stimulus[index];
    endfunction

    function automatic logic [23:0] expected(int index);
      return INVERSE ? inverse_expected[index] : forward_expected[index];
    endfunction

    fft_pipeline #(
      .INVERSE    (INVERSE),
      .INPUT_PHASE(INPUT_PHASE)
    ) dut (
      .clk      (clk),
      .rst      (rst),
      .scan_en  (1'b0),
      .phase    (phase),
      .in_valid (in_valid),
      .in_first (in_first),
      .in_data  (in_data),
      .out_valid(out_valid),
      .out_first(out_first),
      .out_data (out_data),
      .busy     (busy)
    );

    // check that the column input takes each RAM word two cycles after its read
    ram_read_check #(.NAME({NAME, " transpose RAM"})) u_read_check (
      .clk   (clk),
      .access(dut.u_transpose_ram.ce),
      .take  (dut.column_select)
    );

    // drive one row pass from the first matching phase at or after a cycle
    int start_cycle [PASSES + 1];

    task automatic drive_pass(int pass, int earliest, int data_pass);
      while (cycle < earliest || phase != 5'(INPUT_PHASE)) begin
        @(negedge clk);
      end
      start_cycle[pass] = cycle;
      if (pass == ABORTED) begin
        $display("fft_pipeline_tb: %s pass to be cut by reset starts in cycle %0d", NAME, cycle);
      end else begin
        $display("fft_pipeline_tb: %s pass %0d starts in cycle %0d", NAME, pass, cycle);
      end
      for (int i = 0; i < PASS_SAMPLES; i++) begin
        in_valid = 1'b1;
        in_first = i == 0;
        in_data = stimulus(data_pass * PASS_SAMPLES + i);
        @(negedge clk);
      end
      in_valid = 1'b0;
      in_first = 1'b0;
    endtask

    // Four passes at the pass period, the last cut by a reset in its column output, then a gap and two more passes.
    initial begin
      for (int pass = 0; pass <= PASSES; pass++) begin
        start_cycle[pass] = -1_000_000;
      end
      @(negedge clk);
      while (rst) begin
        @(negedge clk);
      end
      drive_pass(0, 64, 0);
      for (int pass = 1; pass < FIRST_GROUP; pass++) begin
        drive_pass(pass, start_cycle[pass - 1] + PASS_PERIOD, pass);
        if (start_cycle[pass] != start_cycle[pass - 1] + PASS_PERIOD) begin
          $display("fft_pipeline_tb: ERROR %s pass %0d missed the pass period", NAME, pass);
          errors[direction]++;
        end
      end
      drive_pass(ABORTED, start_cycle[FIRST_GROUP - 1] + PASS_PERIOD, 0);
      while (rst || cycle <= reset_cycle) begin
        @(negedge clk);
      end
      drive_pass(FIRST_GROUP, cycle + GAP_CYCLES, FIRST_GROUP);
      for (int pass = FIRST_GROUP + 1; pass < PASSES; pass++) begin
        drive_pass(pass, start_cycle[pass - 1] + PASS_PERIOD, pass);
      end
    end

    // fill the idle input with noise
    always @(negedge clk) begin
      if (!in_valid) begin
        in_data = 24'($urandom);
      end
    end

    // check the column output, its timing and busy
    int pass_index = 0;
    int sample_index = 0;
    int aborted_samples = 0;
    logic aborted_output;

    assign aborted_output = start_cycle[ABORTED] >= 0 && cycle >= start_cycle[ABORTED] + OUTPUT_DELAY && cycle < reset_cycle;

    always @(negedge clk) begin
      if (!rst && out_valid && aborted_output) begin
        aborted_samples++;
      end else if (!rst && out_valid) begin
        if (pass_index >= PASSES) begin
          $display("fft_pipeline_tb: ERROR %s output after the last pass", NAME);
          errors[direction]++;
        end else begin
          if (out_first !== (sample_index == 0)) begin
            $display("fft_pipeline_tb: ERROR %s pass %0d out_first at sample %0d", NAME, pass_index, sample_index);
            errors[direction]++;
          end
          if (sample_index == 0 && cycle != start_cycle[pass_index] + OUTPUT_DELAY) begin
            $display("fft_pipeline_tb: ERROR %s pass %0d output starts %0d cycles after its input, expected %0d", NAME, pass_index, cycle - start_cycle[pass_index], OUTPUT_DELAY);
            errors[direction]++;
          end
          if (out_data !== expected(pass_index * PASS_SAMPLES + sample_index)) begin
            if (errors[direction] < 10) begin
              $display("fft_pipeline_tb: ERROR %s pass %0d sample %0d: got %06h, expected %06h", NAME, pass_index, sample_index, out_data, expected(pass_index * PASS_SAMPLES + sample_index));
            end
            errors[direction]++;
          end
          sample_index++;
          if (sample_index == PASS_SAMPLES) begin
            $display("fft_pipeline_tb: %s pass %0d checked, %0d errors so far", NAME, pass_index, errors[direction]);
            sample_index = 0;
            pass_index++;
            passes_checked[direction] = pass_index;
          end
        end
      end else if (!rst && sample_index != 0) begin
        $display("fft_pipeline_tb: ERROR %s pass %0d output stops at sample %0d", NAME, pass_index, sample_index);
        errors[direction]++;
        sample_index = 0;
      end
    end

    logic busy_expected;

    always_comb begin
      busy_expected = 1'b0;
      for (int pass = 0; pass <= PASSES; pass++) begin
        if (cycle > start_cycle[pass] && cycle <= start_cycle[pass] + BUSY_CYCLES && !(start_cycle[pass] < reset_cycle && cycle >= reset_cycle)) begin
          busy_expected = 1'b1;
        end
      end
    end

    always @(negedge clk) begin
      if (!rst && busy !== busy_expected) begin
        if (errors[direction] < 10) begin
          $display("fft_pipeline_tb: ERROR %s busy is %0d in cycle %0d", NAME, busy, cycle);
        end
        errors[direction]++;
      end
    end
  end

  // Drive the twiddle multipliers alone with the reference's vectors, many of them next to a rounding step, because
  // an error of one unit in a partial product rarely reaches the transform's output.
  logic [23:0] complex_data = '0;
  logic [23:0] complex_twiddle = '0;
  logic [23:0] complex_product;
  logic [1:0]  octant [2] = '{2'd0, 2'd0};
  logic [23:0] octant_data [2] = '{24'd0, 24'd0};
  logic [23:0] octant_product [2];
  int          multiplier_errors = 0;
  bit          multipliers_checked = 1'b0;

  complex_multiplier u_complex_multiplier (
    .clk    (clk),
    .data   (complex_data),
    .twiddle(complex_twiddle),
    .product(complex_product)
  );

  for (genvar direction = 0; direction < 2; direction++) begin : g_octant
    fft_octant_multiplier #(.INVERSE(direction == 1)) u_multiplier (
      .clk    (clk),
      .octant (octant[direction]),
      .data   (octant_data[direction]),
      .product(octant_product[direction])
    );
  end

  task automatic check_product(string name, int index, logic [23:0] product, logic [23:0] expected);
    if (product !== expected) begin
      if (multiplier_errors < 10) begin
        $display("fft_pipeline_tb: ERROR %s multiplier vector %0d: got %06h, expected %06h", name, index, product, expected);
      end
      multiplier_errors++;
    end
  endtask

  // Check each product FFT_MULTIPLY_LATENCY cycles after its input, the delay that the inverse stages assume.
  initial begin
    @(negedge clk);
    for (int n = 0; n < MULTIPLIER_VECTORS + FFT_MULTIPLY_LATENCY; n++) begin
      if (n >= FFT_MULTIPLY_LATENCY) begin
        check_product("complex", n - FFT_MULTIPLY_LATENCY, complex_product, complex_vectors[n - FFT_MULTIPLY_LATENCY][23:0]);
        check_product("forward octant", n - FFT_MULTIPLY_LATENCY, octant_product[0], forward_octant_vectors[n - FFT_MULTIPLY_LATENCY][23:0]);
        check_product("inverse octant", n - FFT_MULTIPLY_LATENCY, octant_product[1], inverse_octant_vectors[n - FFT_MULTIPLY_LATENCY][23:0]);
      end
      if (n < MULTIPLIER_VECTORS) begin
        {complex_twiddle, complex_data} = complex_vectors[n][71:24];
        {octant[0], octant_data[0]} = forward_octant_vectors[n][49:24];
        {octant[1], octant_data[1]} = inverse_octant_vectors[n][49:24];
      end
      @(negedge clk);
    end
    $display("fft_pipeline_tb: multipliers %0d vectors checked, %0d errors", MULTIPLIER_VECTORS, multiplier_errors);
    multipliers_checked = 1'b1;
  end

  // reset at the start and again in the column output of the cut pass
  initial begin
    repeat (16) @(negedge clk);
    rst = 1'b0;
    while (g_direction[0].start_cycle[ABORTED] < 0 || cycle < g_direction[0].start_cycle[ABORTED] + RESET_AFTER_START) begin
      @(negedge clk);
    end
    reset_cycle = cycle;
    $display("fft_pipeline_tb: reset in cycle %0d", cycle);
    rst = 1'b1;
    repeat (16) @(negedge clk);
    rst = 1'b0;
  end

  // finish when both directions have seen every pass and the multiplier vectors are done
  initial begin
    wait ((passes_checked[0] == PASSES && passes_checked[1] == PASSES && multipliers_checked) || cycle == WATCHDOG_CYCLES);
    repeat (64) @(posedge clk);
    if (passes_checked[0] != PASSES || passes_checked[1] != PASSES || !multipliers_checked) begin
      $display("fft_pipeline_tb: ERROR watchdog in cycle %0d, %0d and %0d passes checked", cycle, passes_checked[0], passes_checked[1]);
      errors[0]++;
    end
    if (g_direction[0].aborted_samples == 0 || g_direction[1].aborted_samples == 0) begin
      $display("fft_pipeline_tb: ERROR the cut pass gave no output before the reset");
      errors[0]++;
    end
    $display("fft_pipeline_tb: forward %0d passes, %0d errors", passes_checked[0], errors[0]);
    $display("fft_pipeline_tb: inverse %0d passes, %0d errors", passes_checked[1], errors[1]);
    if (errors[0] + errors[1] + multiplier_errors + vector_errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "fft_pipeline_tb: %0d errors", errors[0] + errors[1] + multiplier_errors + vector_errors);
    end
  end

endmodule
