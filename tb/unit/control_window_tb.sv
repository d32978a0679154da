// Window function
`timescale 1ps/1ps
`include "tb/unit/ram_read_check.sv"

module control_window_tb;
  import sru_pkg::*;

  logic clk = 1'b0;
  always #481 clk = ~clk;

  int failures = 0;
  int checks = 0;

  // Count a check and print it when it fails.
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures < 20) begin
        $display("FAIL %0t: %s", $time, message);
      end
    end
  endtask

  // device under test on one tile RAM
  logic             rst = 1'b1;
  logic [4:0]       phase = '0;
  logic             start_request = 1'b0;
  logic             start_second = 1'b0;
  logic             started;
  logic [1:0]       read_slot;
  logic [3:0]       read_select;
  logic [31:0][7:0] coefficients;
  logic             rd_enable;
  logic [7:0]       rd_addr;
  logic [63:0]      rd_data;
  logic             prev_valid;
  logic             prev_first;
  logic [23:0]      prev_data;
  logic             cur_valid;
  logic             cur_first;
  logic [23:0]      cur_data;
  logic             fill = 1'b0;
  logic [7:0]       fill_addr = '0;
  logic [63:0]      fill_data = '0;

  window_function u_window_function (
    .clk(clk), .rst(rst), .scan_en(1'b0), .phase(phase),
    .start_request(start_request), .start_slot(2'd2), .start_second(start_second), .started(started), .read_slot(read_slot), .read_select(read_select),
    .coefficients(coefficients),
    .rd_enable(rd_enable), .rd_addr(rd_addr), .rd_data(rd_data),
    .prev_valid(prev_valid), .prev_first(prev_first), .prev_data(prev_data),
    .cur_valid(cur_valid), .cur_first(cur_first), .cur_data(cur_data));

  tile_ram u_tile_ram (
    .clk(clk), .scan_en(1'b0), .ce(fill | rd_enable), .we(fill), .addr(fill ? fill_addr : rd_addr),
    .wdata(fill_data), .rdata(rd_data));

  // check that the window function takes each word two cycles after its read
  ram_read_check #(.NAME("window function tile RAM")) u_read_check (
    .clk   (clk),
    .access(u_tile_ram.ce),
    .take  (u_window_function.prev_load | u_window_function.cur_load)
  );

  always @(posedge clk) begin
    phase <= rst ? 5'd0 : phase + 5'd1;
  end

  // reference tile and weights
  logic [7:0] pixels [2][32][32];

  // Return the windowed sample of one pixel as the specification gives it.
  function automatic logic [23:0] windowed(input int frame, input int x, input int y);
    int weight = (int'(coefficients[x]) * int'(coefficients[y]) + 128) >> 8;
    int sample = (int'(pixels[frame][y][x]) * weight + 16) >> 5;
    return {12'd0, 12'(sample)};
  endfunction

  // Step to just after the next clock edge.
  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  // compare the two streams with the reference
  int  sample_index = -1;
  int  start_phase = -1;
  bit  pass_seen = 1'b0;
  int  pass_frame = 0;
  int  passes_seen = 0;

  always @(posedge clk) begin
    if (started) begin
      start_phase = int'(phase);
    end
    check(prev_valid == cur_valid && prev_first == cur_first, "streams out of step");
    if (prev_valid) begin
      if (prev_first) begin
        check(phase == 5'(FORWARD_INPUT_PHASE), $sformatf("first sample at phase %0d", phase));
        check(sample_index == -1, "second first flag");
        sample_index = 0;
        pass_seen = 1'b1;
        passes_seen++;
      end
      if (sample_index >= 0 && sample_index < 1024 && PIPELINES == 2) begin
        check(prev_data == windowed(pass_frame, sample_index % 32, sample_index / 32),
              $sformatf("sample %0d of tile %0d is %h, expected %h", sample_index, pass_frame, prev_data,
                        windowed(pass_frame, sample_index % 32, sample_index / 32)));
      end else if (sample_index >= 0 && sample_index < 1024) begin
        check(prev_data == windowed(0, sample_index % 32, sample_index / 32),
              $sformatf("previous sample %0d is %h, expected %h", sample_index, prev_data,
                        windowed(0, sample_index % 32, sample_index / 32)));
        check(cur_data == windowed(1, sample_index % 32, sample_index / 32),
              $sformatf("current sample %0d is %h, expected %h", sample_index, cur_data,
                        windowed(1, sample_index % 32, sample_index / 32)));
      end
      sample_index++;
    end else if (sample_index > 0) begin
      check(sample_index == 1024, $sformatf("pass of %0d samples", sample_index));
      sample_index = -1;
    end
  end

  // Run one pass over a random tile with the given weights.
  task automatic run_pass(input string name);
    $display("test %s", name);
    for (int frame = 0; frame < 2; frame++) begin
      for (int y = 0; y < 32; y++) begin
        for (int x = 0; x < 32; x++) begin
          pixels[frame][y][x] = 8'($urandom);
        end
      end
    end
    for (int word = 0; word < 256; word++) begin
      fill = 1'b1;
      fill_addr = 8'(word);
      for (int pixel = 0; pixel < 8; pixel++) begin
        fill_data[8*pixel +: 8] = pixels[word / 128][(word % 128) / 4][8 * (word % 4) + pixel];
      end
      step();
    end
    fill = 1'b0;

    // With two pipelines, the previous tile's pass and then the current tile's, each on the one stream
    for (int pass = 0; pass < WINDOW_PASSES; pass++) begin
      pass_seen = 1'b0;
      pass_frame = pass;
      step($urandom % 40);
      start_request = 1'b1;
      start_second = pass == 1;
      while (!started) begin
        step();
      end
      start_request = 1'b0;
      start_second = 1'($urandom);
      check(read_slot == 2'd2 && read_select == 4'b0100, "slot not taken with the start");
      step(1100);
      check(pass_seen, "no pass");
    end
  endtask

  initial begin
    step(3);
    rst = 1'b0;
    step(2);
    for (int index = 0; index < 32; index++) begin
      coefficients[index] = 8'd255;
    end
    run_pass("full weights");
    check(start_phase == (FORWARD_INPUT_PHASE + 25) % 32, $sformatf("started at phase %0d", start_phase));
    for (int index = 0; index < 32; index++) begin
      coefficients[index] = 8'($urandom);
    end
    coefficients[0] = 8'd0;
    coefficients[31] = 8'd1;
    run_pass("random weights");
    for (int index = 0; index < 32; index++) begin
      coefficients[index] = 8'(128 + index);
    end
    run_pass("ramp weights");

    check(passes_seen == 3 * WINDOW_PASSES, $sformatf("%0d passes, expected %0d", passes_seen, 3 * WINDOW_PASSES));
    $display("control_window: %0d pipelines, %0d passes, %0d checks, %0d failed", PIPELINES, passes_seen, checks,
             failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(50_000_000);
    $display("FAIL: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
