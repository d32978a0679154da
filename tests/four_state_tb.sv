// Four-state check of the control outputs and clock gate enables after reset
`timescale 1ns/1ps
module four_state_tb;

  localparam real CORE_HALF_NS = 0.481;
  localparam real FABRIC_HALF_NS = 0.625;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 2000;
  localparam int WINDOW_LIMIT = 60000;
  localparam int SHOWN_LIMIT = 20;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  wire         desc_ready;
  wire         desc_done;
  wire         desc_error;

  wire  [31:0] axi_rd_araddr;
  wire  [7:0]  axi_rd_arlen;
  wire  [2:0]  axi_rd_arsize;
  wire  [1:0]  axi_rd_arburst;
  wire         axi_rd_arvalid;
  logic        axi_rd_arready = 1'b1;
  logic [63:0] axi_rd_rdata = '0;
  logic [1:0]  axi_rd_rresp = 2'b00;
  logic        axi_rd_rlast = 1'b0;
  logic        axi_rd_rvalid = 1'b0;
  wire         axi_rd_rready;

  wire  [31:0] axi_wr_awaddr;
  wire  [7:0]  axi_wr_awlen;
  wire  [2:0]  axi_wr_awsize;
  wire  [1:0]  axi_wr_awburst;
  wire         axi_wr_awvalid;
  logic        axi_wr_awready = 1'b1;
  wire  [63:0] axi_wr_wdata;
  wire  [7:0]  axi_wr_wstrb;
  wire         axi_wr_wlast;
  wire         axi_wr_wvalid;
  logic        axi_wr_wready = 1'b1;
  logic [1:0]  axi_wr_bresp = 2'b00;
  logic        axi_wr_bvalid = 1'b0;
  wire         axi_wr_bready;

  wire  [15:0] scan_out;

  tuxford_sru dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .desc_done     (desc_done),
    .desc_error    (desc_error),
    .axi_rd_araddr (axi_rd_araddr),
    .axi_rd_arlen  (axi_rd_arlen),
    .axi_rd_arsize (axi_rd_arsize),
    .axi_rd_arburst(axi_rd_arburst),
    .axi_rd_arvalid(axi_rd_arvalid),
    .axi_rd_arready(axi_rd_arready),
    .axi_rd_rdata  (axi_rd_rdata),
    .axi_rd_rresp  (axi_rd_rresp),
    .axi_rd_rlast  (axi_rd_rlast),
    .axi_rd_rvalid (axi_rd_rvalid),
    .axi_rd_rready (axi_rd_rready),
    .axi_wr_awaddr (axi_wr_awaddr),
    .axi_wr_awlen  (axi_wr_awlen),
    .axi_wr_awsize (axi_wr_awsize),
    .axi_wr_awburst(axi_wr_awburst),
    .axi_wr_awvalid(axi_wr_awvalid),
    .axi_wr_awready(axi_wr_awready),
    .axi_wr_wdata  (axi_wr_wdata),
    .axi_wr_wstrb  (axi_wr_wstrb),
    .axi_wr_wlast  (axi_wr_wlast),
    .axi_wr_wvalid (axi_wr_wvalid),
    .axi_wr_wready (axi_wr_wready),
    .axi_wr_bresp  (axi_wr_bresp),
    .axi_wr_bvalid (axi_wr_bvalid),
    .axi_wr_bready (axi_wr_bready)
  );

  // Run both clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

  // Count the edges of each clock
  int core_cycles = 0;
  int fabric_cycles = 0;
  always @(posedge core_clk) core_cycles++;
  always @(posedge fabric_clk) fabric_cycles++;

  // Answer every read burst in order, with data made from its address
  logic [64:0] read_beats [$];
  always @(posedge fabric_clk) begin
    if (axi_rd_arvalid === 1'b1 && axi_rd_arready) begin
      for (int beat = 0; beat <= int'(axi_rd_arlen); beat++) begin
        read_beats.push_back({beat == int'(axi_rd_arlen), axi_rd_araddr + 32'(8 * beat), ~(axi_rd_araddr + 32'(8 * beat))});
      end
    end
    if (!axi_rd_rvalid || axi_rd_rready === 1'b1) begin
      if (read_beats.size() > 0) begin
        {axi_rd_rlast, axi_rd_rdata} <= read_beats.pop_front();
        axi_rd_rvalid <= 1'b1;
      end else begin
        axi_rd_rvalid <= 1'b0;
        axi_rd_rlast <= 1'b0;
      end
    end
  end

  // Answer each write burst with OKAY once its address and last beat have arrived
  int write_addresses = 0;
  int write_lasts = 0;
  int write_responses = 0;
  int write_beats = 0;
  always @(posedge fabric_clk) begin
    if (axi_wr_awvalid === 1'b1 && axi_wr_awready) write_addresses++;
    if (axi_wr_wvalid === 1'b1 && axi_wr_wready) begin
      write_beats++;
      if (axi_wr_wlast === 1'b1) write_lasts++;
    end
    if (axi_wr_bvalid && axi_wr_bready === 1'b1) write_responses++;
    if (!axi_wr_bvalid || axi_wr_bready === 1'b1) begin
      axi_wr_bvalid <= write_responses < write_addresses && write_responses < write_lasts;
    end
  end

  // Check the control outputs between clock edges, once both resets are released
  logic checking = 1'b0;
  int unknown_core = 0;
  int unknown_fabric = 0;
  int unknown_gates = 0;
  int gates = 0;
  int shown = 0;

  task automatic expect_known(input string name, input bit unknown, input string value, input string domain,
                              inout int count);
    if (unknown) begin
      if (shown < SHOWN_LIMIT) $display("four_state: %s is %s at %0.3f ns (%s)", name, value, $realtime, domain);
      shown++;
      count++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("desc_ready", $isunknown(desc_ready), $sformatf("%b", desc_ready), "core", unknown_core);
      expect_known("desc_done", $isunknown(desc_done), $sformatf("%b", desc_done), "core", unknown_core);
      expect_known("desc_error", $isunknown(desc_error), $sformatf("%b", desc_error), "core", unknown_core);
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      expect_known("axi_rd_arvalid", $isunknown(axi_rd_arvalid), $sformatf("%b", axi_rd_arvalid), "fabric", unknown_fabric);
      expect_known("axi_rd_rready", $isunknown(axi_rd_rready), $sformatf("%b", axi_rd_rready), "fabric", unknown_fabric);
      expect_known("axi_wr_awvalid", $isunknown(axi_wr_awvalid), $sformatf("%b", axi_wr_awvalid), "fabric", unknown_fabric);
      expect_known("axi_wr_wvalid", $isunknown(axi_wr_wvalid), $sformatf("%b", axi_wr_wvalid), "fabric", unknown_fabric);
      expect_known("axi_wr_wlast", $isunknown(axi_wr_wlast), $sformatf("%b", axi_wr_wlast), "fabric", unknown_fabric);
      expect_known("axi_wr_bready", $isunknown(axi_wr_bready), $sformatf("%b", axi_wr_bready), "fabric", unknown_fabric);
      expect_known("axi_rd_araddr, arlen, arsize, arburst",
                   axi_rd_arvalid === 1'b1 && $isunknown({axi_rd_araddr, axi_rd_arlen, axi_rd_arsize, axi_rd_arburst}),
                   $sformatf("%h %h %h %h", axi_rd_araddr, axi_rd_arlen, axi_rd_arsize, axi_rd_arburst), "fabric",
                   unknown_fabric);
      expect_known("axi_wr_awaddr, awlen, awsize, awburst",
                   axi_wr_awvalid === 1'b1 && $isunknown({axi_wr_awaddr, axi_wr_awlen, axi_wr_awsize, axi_wr_awburst}),
                   $sformatf("%h %h %h %h", axi_wr_awaddr, axi_wr_awlen, axi_wr_awsize, axi_wr_awburst), "fabric",
                   unknown_fabric);
    end
  end

  // Count windows as they complete
  int windows_done = 0;
  always @(posedge core_clk) begin
    if (checking && desc_done === 1'b1) windows_done++;
  end

  // Hand one beat over the descriptor port
  task automatic send_beat(input logic [63:0] beat);
    logic ready_seen;
    @(negedge core_clk);
    desc_valid = 1'b1;
    desc_data = beat;
    forever begin
      ready_seen = desc_ready;
      @(posedge core_clk);
      if (ready_seen === 1'b1) break;
      @(negedge core_clk);
    end
    @(negedge core_clk);
    desc_valid = 1'b0;
    desc_data = '0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    int start;
    bit failed;

    // Hold both resets for 16 cycles of each clock
    $display("four_state: both resets asserted");
    wait (core_cycles >= RESET_CYCLES && fabric_cycles >= RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released after %0d core and %0d fabric cycles", core_cycles, fabric_cycles);

    // Leave the inputs idle
    wait_core(IDLE_CYCLES);
    $display("four_state: %0d idle core cycles, %0d unknown core outputs, %0d unknown fabric outputs, desc_ready %b",
             IDLE_CYCLES, unknown_core, unknown_fabric, desc_ready);

    // Send one window descriptor with the reset configuration
    start = core_cycles;
    send_beat({4'h1, 28'h0, 32'h1000_0000});
    send_beat({32'h2000_0000, 32'h1001_0000});
    $display("four_state: window descriptor accepted");
    fork
      wait (windows_done > 0);
      wait_core(WINDOW_LIMIT);
    join_any
    disable fork;
    if (windows_done > 0) begin
      $display("four_state: desc_done after %0d core cycles, %0d write beats", core_cycles - start, write_beats);
    end else begin
      $display("four_state: no desc_done within %0d core cycles", WINDOW_LIMIT);
    end
    wait_core(IDLE_CYCLES);

    failed = unknown_core != 0 || unknown_fabric != 0 || windows_done != 1 || desc_error !== 1'b0 ||
             gates == 0 || unknown_gates != 0;
    $display("four_state: %0d unknown core outputs, %0d unknown fabric outputs, %0d windows done, desc_error %b",
             unknown_core, unknown_fabric, windows_done, desc_error);
    $display("four_state: %0d clock gates checked, %0d edges with an unknown clock gate enable", gates, unknown_gates);
    if (failed) begin
      $display("FOUR-STATE FAIL");
      $error("four_state: control outputs or clock gate enables unknown, no clock gate found, or the window did not complete");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule

// Watch the enable of every clock gate at each rising edge of its clock once both resets are released. The
// macro clocks run through these gates, so an unknown enable would clock a macro with unknown data.
module gate_enable_check (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  initial four_state_tb.gates++;

  always @(posedge CLK) begin
    if (four_state_tb.checking && $isunknown({ENA, SE})) begin
      if (four_state_tb.shown < four_state_tb.SHOWN_LIMIT) begin
        $display("four_state: clock gate enable of %m is %b at %0.3f ns", {ENA, SE}, $realtime);
      end
      four_state_tb.shown++;
      four_state_tb.unknown_gates++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_L gate_enable_check u_enable_check (.CLK(CLK), .ENA(ENA), .SE(SE));
