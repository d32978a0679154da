// Descriptor unit
`timescale 1ps/1ps

module control_descriptor_tb;

  logic clk = 1'b0;
  always #481 clk = ~clk;

  int failures = 0;
  int checks = 0;

  // Count a check and print it when it fails.
  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // device under test
  logic             rst = 1'b1;
  logic             window_reset = 1'b1;
  logic             fabric_running = 1'b0;
  logic [1:0]       response_error_toggle = '0;
  logic             desc_valid = 1'b0;
  logic             desc_ready;
  logic [63:0]      desc_data = '0;
  logic             desc_error;
  logic             slot_free = 1'b1;
  logic             window_done = 1'b0;
  logic             window_claim;
  logic [31:4]      window_prev_addr;
  logic             window_describe;
  logic [31:4]      window_cur_addr;
  logic [31:4]      window_out_addr;
  logic [15:4]      in_pitch;
  logic [15:4]      out_pitch;
  logic [11:0]      peak_threshold;
  logic [15:0]      sad_threshold;
  logic [4:0]       blend_static;
  logic [4:0]       blend_motion;
  logic [31:0][7:0] coefficients;

  descriptor_unit u_descriptor_unit (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .window_reset(window_reset), .fabric_running(fabric_running),
    .response_error_toggle(response_error_toggle),
    .desc_valid(desc_valid), .desc_ready(desc_ready), .desc_data(desc_data), .desc_error(desc_error),
    .slot_free(slot_free), .window_done(window_done),
    .window_claim(window_claim), .window_prev_addr(window_prev_addr),
    .window_describe(window_describe), .window_cur_addr(window_cur_addr), .window_out_addr(window_out_addr),
    .in_pitch(in_pitch), .out_pitch(out_pitch), .peak_threshold(peak_threshold), .sad_threshold(sad_threshold),
    .blend_static(blend_static), .blend_motion(blend_motion), .coefficients(coefficients));

  // record what reaches the sequencer
  logic [31:0] claims [$];
  logic [63:0] describes [$];

  always @(posedge clk) begin
    if (window_claim) begin
      claims.push_back({window_prev_addr, 4'd0});
    end
    if (window_describe) begin
      describes.push_back({window_out_addr, 4'd0, window_cur_addr, 4'd0});
    end
  end

  // check every accepted first beat against the two waiting rules
  int remaining = 0;
  int in_flight = 0;
  int first_beats = 0;

  always @(posedge clk) begin
    if (rst) begin
      remaining = 0;
      in_flight = 0;
    end else begin
      if (window_reset) begin
        in_flight = 0;
      end
      if (window_done) begin
        in_flight--;
      end
      if (desc_valid && desc_ready) begin
        if (remaining > 0) begin
          remaining--;
        end else begin
          first_beats++;
          if (desc_data[63:60] == 4'd1) begin
            check(slot_free, "window first beat taken without a free slot");
            in_flight++;
            remaining = 1;
          end else if (desc_data[63:60] == 4'd2) begin
            check(in_flight == 0, $sformatf("configuration taken with %0d windows in flight", in_flight));
            remaining = 5;
          end
        end
      end
    end
  end

  // Step to just after the next clock edge, where the inputs change.
  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Present one beat until it is taken, and return the cycles it waited.
  task automatic send_beat(input logic [63:0] data, output int waited);
    desc_valid = 1'b1;
    desc_data = data;
    waited = 0;
    #1;
    while (!desc_ready) begin
      step();
      #1;
      waited++;
    end
    step();
    desc_valid = 1'b0;
    desc_data = {4'hF, 60'h0};
  endtask

  // Send a beat that must be taken at once.
  task automatic send(input logic [63:0] data);
    int waited;
    send_beat(data, waited);
    check(waited == 0, $sformatf("beat %h waited %0d cycles", data, waited));
  endtask

  // Give one desc_done pulse.
  task automatic done_pulse();
    window_done = 1'b1;
    step();
    window_done = 1'b0;
  endtask

  // Check the configuration registers against expected values.
  task automatic check_config(input int in_bytes, input int out_bytes, input int peak, input int sad,
                              input int blend_s, input int blend_m, input logic [7:0] first_weight,
                              input logic [7:0] last_weight, input string when);
    check(in_pitch == 12'(in_bytes >> 4) && out_pitch == 12'(out_bytes >> 4), {"pitches ", when});
    check(peak_threshold == 12'(peak) && sad_threshold == 16'(sad), {"thresholds ", when});
    check(blend_static == 5'(blend_s) && blend_motion == 5'(blend_m), {"blend weights ", when});
    check(coefficients[0] == first_weight && coefficients[31] == last_weight, {"coefficients ", when});
  endtask

  int waited;

  initial begin
    // reset values
    $display("test reset values");
    step(3);
    check_config(1920, 3840, 0, 2048, 8, 8, 8'd255, 8'd255, "after reset");
    check(!desc_ready, "desc_ready high in reset");
    rst = 1'b0;
    step(2);
    check(!desc_ready, "desc_ready high in window_reset");
    fabric_running = 1'b1;
    window_reset = 1'b0;
    step(2);
    check(desc_ready && !desc_error, "not ready after reset");

    // window descriptors: claim on the first beat, addresses with bits 3:0 dropped
    $display("test window descriptors");
    send({4'h1, 28'h0, 32'h1234_567F});
    send({32'hABCD_EF0F, 32'h0BAD_F00D});
    step(2);
    check(claims.size() == 1 && claims[0] == 32'h1234_5670, "window claim address");
    check(describes.size() == 1 && describes[0] == {32'hABCD_EF00, 32'h0BAD_F000}, "window current and output address");

    // a window first beat waits for a free slot, other packets do not
    $display("test slot wait");
    slot_free = 1'b0;
    send_beat({4'h3, 60'h0}, waited);
    check(waited == 1, $sformatf("clear-error with a window in flight waited %0d cycles, expected 1", waited));
    fork
      begin
        send_beat({4'h1, 28'h0, 32'h0000_1000}, waited);
      end
      begin
        step(20);
        slot_free = 1'b1;
      end
    join
    check(waited >= 19, $sformatf("window first beat waited %0d cycles for its slot", waited));
    send({32'h0000_3000, 32'h0000_2000});
    send_beat({4'h5, 60'h0}, waited);
    check(waited == 1, $sformatf("unknown type with windows in flight waited %0d cycles, expected 1", waited));

    // a configuration first beat waits until every window is done
    $display("test configuration wait");
    fork
      send_beat({4'h2, 28'h0, 16'd3000, 16'd2000}, waited);
      begin
        step(10);
        done_pulse();
        step(10);
        done_pulse();
      end
    join
    check(waited >= 20, $sformatf("configuration waited %0d cycles for two windows", waited));
    send({19'h0, 5'd12, 3'h0, 5'd20, 16'd512, 4'hF, 12'hF80});
    send({8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0});
    send({8'd15, 8'd14, 8'd13, 8'd12, 8'd11, 8'd10, 8'd9, 8'd8});
    send({8'd23, 8'd22, 8'd21, 8'd20, 8'd19, 8'd18, 8'd17, 8'd16});
    send({8'd31, 8'd30, 8'd29, 8'd28, 8'd27, 8'd26, 8'd25, 8'd24});
    step(2);
    check_config(2000, 3000, 12'hF80, 512, 20, 12, 8'd0, 8'd31, "after a configuration packet");
    check(coefficients[13] == 8'd13, "coefficient 13");

    // a configuration right behind a window descriptor waits for that window
    $display("test configuration behind a window");
    send({4'h1, 28'h0, 32'h0000_B000});
    send({32'h0000_D000, 32'h0000_C000});
    fork
      send_beat({4'h2, 28'h0, 16'd3840, 16'd1920}, waited);
      begin
        step(6);
        done_pulse();
      end
    join
    check(waited >= 6, $sformatf("configuration behind a window waited %0d cycles", waited));
    send({19'h0, 5'd12, 3'h0, 5'd20, 16'd512, 4'hF, 12'hF80});
    send({8'd7, 8'd6, 8'd5, 8'd4, 8'd3, 8'd2, 8'd1, 8'd0});
    send({8'd15, 8'd14, 8'd13, 8'd12, 8'd11, 8'd10, 8'd9, 8'd8});
    send({8'd23, 8'd22, 8'd21, 8'd20, 8'd19, 8'd18, 8'd17, 8'd16});
    send({8'd31, 8'd30, 8'd29, 8'd28, 8'd27, 8'd26, 8'd25, 8'd24});
    step(2);
    check_config(1920, 3840, 12'hF80, 512, 20, 12, 8'd0, 8'd31, "after a configuration behind a window");

    // errors: unknown type, clear, and an event in the clear's cycle
    $display("test errors");
    send({4'h7, 60'h0});
    step();
    check(desc_error, "unknown type did not set desc_error");
    send({4'h3, 60'h0});
    check(!desc_error, "clear-error did not clear desc_error in the next cycle");
    response_error_toggle = 2'b01;
    step(2);
    check(desc_error, "read response error did not set desc_error");
    desc_valid = 1'b1;
    desc_data = {4'h3, 60'h0};
    response_error_toggle = 2'b11;
    step();
    desc_valid = 1'b0;
    check(desc_error, "error event in the clear's cycle lost");
    send({4'h3, 60'h0});
    check(!desc_error, "clear-error failed");
    send({4'h0, 60'h0});
    step();
    check(desc_error, "type 0 did not set desc_error");
    send({4'h3, 60'h0});
    fabric_running = 1'b0;
    window_reset = 1'b1;
    step(2);
    check(desc_error, "fabric reset did not set desc_error");
    check(!desc_ready, "desc_ready high while the fabric side is in reset");
    fabric_running = 1'b1;
    window_reset = 1'b0;
    step();
    send({4'h3, 60'h0});

    // a descriptor cut by a window reset is discarded, framing and configuration kept
    $display("test abort");
    claims.delete();
    describes.delete();
    send({4'h1, 28'h0, 32'h0000_4000});
    window_reset = 1'b1;
    #1;
    check(!desc_ready, "desc_ready not dropped at once by window_reset");
    step(5);
    window_reset = 1'b0;
    send({32'h0000_6000, 32'h0000_5000});
    send({4'h1, 28'h0, 32'h0000_7000});
    send({32'h0000_9000, 32'h0000_8000});
    step(2);
    check(claims.size() >= 1 && claims[claims.size() - 1] == 32'h0000_7000, "claims around the abort");
    check(describes.size() == 1 && describes[0] == {32'h0000_9000, 32'h0000_8000}, "descriptor cut by the abort was kept");
    done_pulse();
    step();
    send({4'h2, 28'h0, 16'd3840, 16'd1920});
    window_reset = 1'b1;
    step(3);
    window_reset = 1'b0;
    send({19'h0, 5'd8, 3'h0, 5'd8, 16'd2048, 4'h0, 12'h0});
    send({8{8'd255}});
    send({8{8'd255}});
    send({8{8'd255}});
    send({8{8'd200}});
    step(2);
    check_config(1920, 3840, 0, 2048, 8, 8, 8'd255, 8'd200, "after a configuration across a window reset");

    // a core reset restarts the framing and restores the configuration
    $display("test core reset");
    send({4'h2, 28'h0, 16'd100, 16'd100});
    rst = 1'b1;
    window_reset = 1'b1;
    #1;
    check(!desc_ready, "desc_ready not dropped at once by the core reset");
    step(3);
    check_config(1920, 3840, 0, 2048, 8, 8, 8'd255, 8'd255, "after a core reset");
    rst = 1'b0;
    window_reset = 1'b0;
    step();
    claims.delete();
    send({4'h1, 28'h0, 32'h0000_A000});
    step(2);
    check(claims.size() == 1, "first beat after a core reset not taken as a new packet");
    check(!desc_error, "desc_error not cleared by the core reset");

    $display("  %0d first beats watched", first_beats);
    check(first_beats > 10, "first beats not watched");
    $display("control_descriptor: %0d checks, %0d failed", checks, failures);
    if (failures == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(10_000_000);
    $display("FAIL: watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
