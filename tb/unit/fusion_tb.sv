// Candidate test and fusion testbench
`include "tb/unit/ram_read_check.sv"

module fusion_tb;
  import sru_pkg::*;

  localparam int RECORD_WORDS = 393;
  localparam int MAX_CASES = 256;
  localparam int WINDOW_BUDGET = 1900;
  localparam int TIMEOUT = 20000;

  // Clock and reset
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #0.481 clk = ~clk;

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Units under test and the tile slot
  logic            candidate_start = 1'b0;
  logic [3:0]      peak_valid = '0;
  logic [3:0][7:0] peak_vector_x = '0;
  logic [3:0][7:0] peak_vector_y = '0;
  logic [15:0]     sad_threshold = '0;
  logic            candidate_rd_enable;
  logic [7:0]      candidate_rd_addr;
  logic            candidate_done;
  logic            candidate_busy;
  logic [3:0][7:0] choice_x;
  logic [3:0][7:0] choice_y;
  logic [3:0]      use_mc;

  logic            fusion_start = 1'b0;
  logic [4:0]      blend_static = '0;
  logic [4:0]      blend_motion = '0;
  logic            fusion_rd_enable;
  logic [7:0]      fusion_rd_addr;
  logic            out_valid;
  logic            out_ready = 1'b1;
  logic [63:0]     out_data;
  logic            last_read;
  logic            fusion_done;
  logic            fusion_busy;

  logic            load_enable = 1'b0;
  logic [7:0]      load_addr = '0;
  logic [63:0]     load_data = '0;
  logic            ram_ce;
  logic [7:0]      ram_addr;
  logic [63:0]     rd_data;

  assign ram_ce = load_enable || candidate_rd_enable || fusion_rd_enable;
  assign ram_addr = load_enable ? load_addr : (candidate_rd_enable ? candidate_rd_addr : fusion_rd_addr);

  tile_ram u_tile_ram (
    .clk    (clk),
    .scan_en(1'b0),
    .ce   (ram_ce),
    .we   (load_enable),
    .addr (ram_addr),
    .wdata(load_data),
    .rdata(rd_data)
  );

  candidate_test u_candidate_test (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (candidate_start),
    .peak_valid   (peak_valid),
    .peak_vector_x(peak_vector_x),
    .peak_vector_y(peak_vector_y),
    .sad_threshold(sad_threshold),
    .rd_enable    (candidate_rd_enable),
    .rd_addr      (candidate_rd_addr),
    .rd_data      (rd_data),
    .done         (candidate_done),
    .busy         (candidate_busy),
    .choice_x     (choice_x),
    .choice_y     (choice_y),
    .use_mc       (use_mc)
  );

  fusion u_fusion (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .start       (fusion_start),
    .choice_x    (choice_x),
    .choice_y    (choice_y),
    .use_mc      (use_mc),
    .blend_static(blend_static),
    .blend_motion(blend_motion),
    .rd_enable   (fusion_rd_enable),
    .rd_addr     (fusion_rd_addr),
    .rd_data     (rd_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .last_read   (last_read),
    .done        (fusion_done),
    .busy        (fusion_busy)
  );

  // check that each unit takes the slot word two cycles after its read
  ram_read_check #(.NAME("candidate test tile RAM")) u_candidate_read_check (
    .clk   (clk),
    .access(ram_ce),
    .take  (u_candidate_test.u_word_gate.enable)
  );

  ram_read_check #(.NAME("fusion tile RAM")) u_fusion_read_check (
    .clk   (clk),
    .access(ram_ce),
    .take  (u_fusion.arrival_valid)
  );

  // Cases from the reference script
  logic [63:0] cases [RECORD_WORDS * MAX_CASES + 1];
  int          case_count;
  int          base;
  int          errors = 0;

  function automatic logic [63:0] record(input int offset);
    return cases[base + offset];
  endfunction

  // Back-pressure on the output
  int  ready_mode = 0;
  int  burst_left = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(1) == 1);
      2: out_ready <= ($urandom_range(9) == 0);
      default: begin
        if (burst_left == 0) begin
          out_ready <= !out_ready;
          burst_left <= $urandom_range(40, 1);
        end else begin
          burst_left <= burst_left - 1;
        end
      end
    endcase
  end

  // Output checks
  int          beats_taken = 0;
  int          last_read_count = 0;
  int          reads_after_last = 0;
  int unsigned last_read_issue = 0;
  int unsigned last_accept = 0;
  int          candidate_reads = 0;
  int          fusion_reads = 0;
  logic [255:0] needed_words = '0;
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  logic        checking = 1'b0;

  always @(negedge clk) begin
    if (candidate_rd_enable && fusion_rd_enable) begin
      $display("ERROR cycle %0d: both units read the slot", cycle);
      errors++;
    end
    if (!rst && ((candidate_rd_enable && !candidate_busy) || ((fusion_rd_enable || out_valid) && !fusion_busy))) begin
      $display("ERROR cycle %0d: a unit reads or writes while not busy", cycle);
      errors++;
    end
    if (!rst && (candidate_rd_enable || fusion_rd_enable)) begin
      if (candidate_rd_enable) begin
        candidate_reads++;
      end
      if (fusion_rd_enable) begin
        fusion_reads++;
      end
      if (!needed_words[ram_addr]) begin
        $display("ERROR cycle %0d: word %0d holds no pixel that the window needs", cycle, ram_addr);
        errors++;
      end
    end
    if (checking && !rst) begin
      if (held_valid && (!out_valid || (out_data !== held_data))) begin
        $display("ERROR cycle %0d: out_data changed while out_ready was 0", cycle);
        errors++;
      end
      if (fusion_rd_enable) begin
        last_read_issue = cycle;
        if (last_read_count != 0) begin
          reads_after_last++;
        end
      end
      if (last_read) begin
        last_read_count++;
        if (cycle != last_read_issue + TILE_READ_LATENCY) begin
          $display("ERROR cycle %0d: last_read is not with the last word", cycle);
          errors++;
        end
      end
      if (fusion_done && (cycle != last_accept + 1)) begin
        $display("ERROR cycle %0d: done is not one cycle after the last beat", cycle);
        errors++;
      end
      if (out_valid && out_ready) begin
        last_accept = cycle;
        if (beats_taken >= 128) begin
          $display("ERROR cycle %0d: beat beyond the tile", cycle);
          errors++;
        end else if (out_data !== record(260 + beats_taken)) begin
          $display("ERROR cycle %0d: beat %0d (row %0d, beat %0d) is %016x, expected %016x",
                   cycle, beats_taken, beats_taken / 4, beats_taken % 4, out_data, record(260 + beats_taken));
          errors++;
        end
        beats_taken++;
      end
      held_valid = out_valid && !out_ready;
      held_data = out_data;
    end else begin
      held_valid = 1'b0;
    end
  end

  // Steps
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apply_reset(input int length);
    rst = 1'b1;
    idle_cycles(length);
    rst = 1'b0;
  endtask

  task automatic load_tile();
    for (int word = 0; word < 256; word++) begin
      load_enable = 1'b1;
      load_addr = 8'(word);
      load_data = record(2 + word);
      @(negedge clk);
    end
    load_enable = 1'b0;
  endtask

  task automatic set_inputs();
    logic [63:0] header;
    logic [63:0] vectors;
    header = record(0);
    vectors = record(1);
    peak_valid = header[3:0];
    ready_mode = int'(header[11:8]);
    sad_threshold = header[31:16];
    blend_static = header[36:32];
    blend_motion = header[44:40];
    peak_vector_x = vectors[31:0];
    peak_vector_y = vectors[63:32];
    needed_words = {record(392), record(391), record(390), record(389)};
  endtask

  // Run the candidate test, with a reset after abort_after cycles if that is not 0
  task automatic run_candidate_test(input int abort_after, output int cycles);
    int started;
    logic [63:0] expected_choice;
    logic [63:0] expected_use;
    logic [63:0] expected_reads;
    candidate_reads = 0;
    candidate_start = 1'b1;
    started = cycle;
    @(negedge clk);
    candidate_start = 1'b0;
    cycles = -1;
    for (int waited = 1; waited < TIMEOUT; waited++) begin
      if (candidate_done) begin
        cycles = cycle - started;
        break;
      end
      if (waited == abort_after) begin
        apply_reset(3);
        if (candidate_busy || candidate_rd_enable) begin
          $display("ERROR cycle %0d: candidate test still active after reset", cycle);
          errors++;
        end
        return;
      end
      @(negedge clk);
    end
    if (cycles < 0) begin
      $display("ERROR cycle %0d: candidate test timed out", cycle);
      errors++;
      return;
    end
    expected_choice = record(258);
    expected_use = record(259);
    expected_reads = record(388);
    if (candidate_reads != int'(expected_reads[31:0])) begin
      $display("ERROR cycle %0d: candidate test read %0d words, expected %0d", cycle, candidate_reads, expected_reads[31:0]);
      errors++;
    end
    if ({choice_y, choice_x} !== expected_choice || use_mc !== expected_use[3:0]) begin
      $display("ERROR cycle %0d: choices x %08x y %08x use_mc %b, expected x %08x y %08x use_mc %b", cycle,
               choice_x, choice_y, use_mc, expected_choice[31:0], expected_choice[63:32], expected_use[3:0]);
      errors++;
    end
  endtask

  task automatic run_fusion(input int abort_after, output int cycles);
    int started;
    logic [63:0] expected_reads;
    fusion_reads = 0;
    beats_taken = 0;
    last_read_count = 0;
    reads_after_last = 0;
    checking = 1'b1;
    fusion_start = 1'b1;
    started = cycle;
    @(negedge clk);
    fusion_start = 1'b0;
    cycles = -1;
    for (int waited = 1; waited < TIMEOUT; waited++) begin
      if (fusion_done) begin
        cycles = cycle - started;
        break;
      end
      if (waited == abort_after) begin
        apply_reset(3);
        checking = 1'b0;
        if (fusion_busy || out_valid || fusion_rd_enable) begin
          $display("ERROR cycle %0d: fusion still active after reset", cycle);
          errors++;
        end
        return;
      end
      @(negedge clk);
    end
    checking = 1'b0;
    if (cycles < 0) begin
      $display("ERROR cycle %0d: fusion timed out after %0d beats", cycle, beats_taken);
      errors++;
      return;
    end
    expected_reads = record(388);
    if (fusion_reads != int'(expected_reads[63:32])) begin
      $display("ERROR cycle %0d: fusion read %0d words, expected %0d", cycle, fusion_reads, expected_reads[63:32]);
      errors++;
    end
    if (beats_taken != 128) begin
      $display("ERROR cycle %0d: done after %0d beats", cycle, beats_taken);
      errors++;
    end
    if (last_read_count != 1 || reads_after_last != 0) begin
      $display("ERROR cycle %0d: %0d last_read pulses, %0d reads after it", cycle, last_read_count, reads_after_last);
      errors++;
    end
    idle_cycles(2);
    if (fusion_busy || out_valid || fusion_rd_enable || fusion_done) begin
      $display("ERROR cycle %0d: fusion not idle after done", cycle);
      errors++;
    end
  endtask

  // Main sequence
  string       case_file;
  int          candidate_cycles;
  int          fusion_cycles;
  int          most_candidate = 0;
  int          most_fusion = 0;
  int          most_window = 0;
  int          least_window = 1 << 30;
  int          reset_test;
  int          case_errors;
  logic [63:0] header;
  string       verdict;

  initial begin
    if (!$value$plusargs("cases=%s", case_file)) begin
      $display("FAIL: no +cases=FILE given");
      $fatal(1);
    end
    $readmemh(case_file, cases);
    case_count = int'(cases[0]);
    if (case_count < 1 || case_count > MAX_CASES) begin
      $display("FAIL: %0d cases in %s", case_count, case_file);
      $fatal(1);
    end
    $display("running %0d cases from %s", case_count, case_file);

    apply_reset(5);
    idle_cycles(2);

    for (int number = 0; number < case_count; number++) begin
      base = 1 + number * RECORD_WORDS;
      case_errors = errors;
      header = record(0);
      reset_test = int'(header[15:12]);
      set_inputs();
      load_tile();
      idle_cycles(1);

      // Abort in mid-window once, then run the window again
      if (reset_test == 1) begin
        run_candidate_test($urandom_range(200, 20), candidate_cycles);
      end else if (reset_test == 2) begin
        run_candidate_test(0, candidate_cycles);
        run_fusion($urandom_range(400, 50), fusion_cycles);
      end
      idle_cycles(1);

      run_candidate_test(0, candidate_cycles);
      run_fusion(0, fusion_cycles);
      idle_cycles(1);

      verdict = (errors == case_errors) ? "ok" : "MISMATCH";
      $display("case %0d: candidate test %0d cycles, fusion %0d cycles, ready mode %0d, %s",
               number, candidate_cycles, fusion_cycles, ready_mode, verdict);
      if (candidate_cycles > most_candidate) begin
        most_candidate = candidate_cycles;
      end
      if (ready_mode == 0) begin
        if (fusion_cycles > most_fusion) begin
          most_fusion = fusion_cycles;
        end
        if (candidate_cycles + fusion_cycles > most_window) begin
          most_window = candidate_cycles + fusion_cycles;
        end
        if (candidate_cycles + fusion_cycles < least_window) begin
          least_window = candidate_cycles + fusion_cycles;
        end
      end
    end

    $display("cycles per window with out_ready at 1: %0d to %0d (candidate test at most %0d, fusion at most %0d)",
             least_window, most_window, most_candidate, most_fusion);
    if (most_window > WINDOW_BUDGET) begin
      $display("ERROR: %0d cycles exceed the budget of %0d", most_window, WINDOW_BUDGET);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS: %0d cases", case_count);
      $finish;
    end else begin
      $display("FAIL: %0d errors in %0d cases", errors, case_count);
      $fatal(1);
    end
  end

endmodule
