// AXI and reset rule checks
module axi_protocol_checks (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,

  input  logic        desc_ready,

  input  logic [31:0] ar_addr,
  input  logic [7:0]  ar_len,
  input  logic [2:0]  ar_size,
  input  logic [1:0]  ar_burst,
  input  logic        ar_valid,
  input  logic        ar_ready,
  input  logic [1:0]  r_resp,
  input  logic        r_valid,
  input  logic        r_ready,

  input  logic [31:0] aw_addr,
  input  logic [7:0]  aw_len,
  input  logic [2:0]  aw_size,
  input  logic [1:0]  aw_burst,
  input  logic        aw_valid,
  input  logic        aw_ready,
  input  logic [63:0] w_data,
  input  logic [7:0]  w_strb,
  input  logic        w_last,
  input  logic        w_valid,
  input  logic        w_ready,
  input  logic        b_valid,
  input  logic        b_ready
);

  localparam int MAX_OUTSTANDING = 32;

  // First edge after release at which bready and rready are seen high, after two synchronizer stages and
  // a register (the register alone in test mode)
  localparam int OPEN_EDGE = 4;
  localparam int TEST_OPEN_EDGE = 2;

  int errors = 0;
  int max_reads_outstanding = 0;
  int max_writes_outstanding = 0;

  longint fabric_edges_out_of_reset = 0;
  int open_edge = OPEN_EDGE;
  int reads_outstanding = 0;
  int writes_outstanding = 0;
  int read_beats_left [$];
  int write_beats_left [$];
  int aw_accepted = 0;
  int w_bursts_done = 0;
  int w_beat = 0;
  int w_lasts_taken = 0;
  int b_counted = 0;
  int lasts_presented;

  logic        held_ar_valid = 0;
  logic [43:0] held_ar = '0;
  logic        held_aw_valid = 0;
  logic [43:0] held_aw = '0;
  logic        held_w_valid = 0;
  logic [72:0] held_w = '0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0.3f ns: %s", $realtime / 1ns, message);
  endfunction

  function automatic bit crosses_page(logic [31:0] address, logic [7:0] length);
    return 32'(address[11:0]) + 8 * (32'(length) + 1) > 32'h1000;
  endfunction

  // Check the shape of one address
  task automatic check_address(string channel, logic [31:0] address, logic [7:0] length,
                               logic [2:0] size, logic [1:0] burst);
    if (length != 8'd3 && length != 8'd1)
      fail($sformatf("%s length %0d, only 3 and 1 are used", channel, length));
    if (size != 3'd3) fail($sformatf("%s size %0d instead of 3", channel, size));
    if (burst != 2'd1) fail($sformatf("%s burst type %0d instead of INCR", channel, burst));
    if (address[3:0] != 0) fail($sformatf("%s address %h not on a 16-byte boundary", channel, address));
    if (crosses_page(address, length))
      fail($sformatf("%s address %h length %0d crosses a 4 KB boundary", channel, address, length));
    if (length == 8'd1 && address[11:0] != 12'hff0 && address[11:0] != 12'h000)
      fail($sformatf("%s two-beat burst at %h, not a split row", channel, address));
  endtask

  // Handshake outputs fall with their own reset, without a clock edge
  always @(negedge core_rst_n) begin
    #(10ps);
    if (!core_rst_n && desc_ready !== 1'b0) fail("desc_ready still 1 after core_rst_n fell");
  end

  always @(negedge fabric_rst_n) begin
    #(10ps);
    if (!fabric_rst_n && {ar_valid, r_ready, aw_valid, w_valid, b_ready} !== 5'b0)
      fail($sformatf("AXI handshake output still 1 after fabric_rst_n fell (arvalid %b rready %b awvalid %b wvalid %b bready %b)",
                     ar_valid, r_ready, aw_valid, w_valid, b_ready));
  end

  always @(posedge desc_ready) begin
    #(1ps);
    if (!core_rst_n) fail("desc_ready rose while core_rst_n is 0");
  end

  always @(posedge ar_valid or posedge r_ready or posedge aw_valid or posedge w_valid or posedge b_ready) begin
    #(1ps);
    if (!fabric_rst_n) fail("an AXI handshake output rose while fabric_rst_n is 0");
  end

  always @(posedge core_clk) begin
    if (!core_rst_n && desc_ready !== 1'b0) fail("desc_ready is 1 while core_rst_n is 0");
  end

  // Fabric clock rules
  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      if ({ar_valid, r_ready, aw_valid, w_valid, b_ready} !== 5'b0)
        fail("AXI handshake output is 1 while fabric_rst_n is 0");
      fabric_edges_out_of_reset = 0;
      reads_outstanding = 0;
      writes_outstanding = 0;
      read_beats_left.delete();
      write_beats_left.delete();
      aw_accepted = 0;
      w_bursts_done = 0;
      w_beat = 0;
      w_lasts_taken = 0;
      b_counted = 0;
      held_ar_valid = 0;
      held_aw_valid = 0;
      held_w_valid = 0;
    end else begin
      fabric_edges_out_of_reset++;
      open_edge = test_mode ? TEST_OPEN_EDGE : OPEN_EDGE;

      // no unknown control or payload
      if (fabric_edges_out_of_reset > OPEN_EDGE) begin
        if ($isunknown({ar_valid, r_ready, aw_valid, w_valid, b_ready}))
          fail($sformatf("unknown AXI handshake output (arvalid %b rready %b awvalid %b wvalid %b bready %b)",
                         ar_valid, r_ready, aw_valid, w_valid, b_ready));
        if (ar_valid === 1'b1 && $isunknown({ar_addr, ar_len, ar_size, ar_burst})) fail("unknown AR payload");
        if (aw_valid === 1'b1 && $isunknown({aw_addr, aw_len, aw_size, aw_burst})) fail("unknown AW payload");
        if (w_valid === 1'b1 && ($isunknown({w_strb, w_last}) || (w_strb != 0 && $isunknown(w_data))))
          fail("unknown W payload");
      end

      // The reset synchronizer holds the ready outputs low, unless test mode bypasses it. Then bready stays
      // high, and rready is high until the read FIFO can fill.
      if (fabric_edges_out_of_reset < open_edge && (b_ready !== 1'b0 || r_ready !== 1'b0))
        fail($sformatf("bready %b and rready %b at fabric edge %0d after fabric_rst_n rose, before the reset is released (test_mode %b)",
                       b_ready, r_ready, fabric_edges_out_of_reset, test_mode));
      if (fabric_edges_out_of_reset >= open_edge && !b_ready)
        fail($sformatf("axi_wr_bready is 0 at fabric edge %0d after fabric_rst_n rose", fabric_edges_out_of_reset));
      if (fabric_edges_out_of_reset == open_edge && !r_ready)
        fail($sformatf("axi_rd_rready is 0 at fabric edge %0d after fabric_rst_n rose", fabric_edges_out_of_reset));

      // payload held until the handshake
      if (held_ar_valid && (!ar_valid || held_ar != {ar_addr, ar_len, ar_size, ar_burst[0]}))
        fail($sformatf("AR changed before its handshake (was %h, now valid %b %h)", held_ar, ar_valid,
                       {ar_addr, ar_len, ar_size, ar_burst[0]}));
      if (held_aw_valid && (!aw_valid || held_aw != {aw_addr, aw_len, aw_size, aw_burst[0]}))
        fail($sformatf("AW changed before its handshake (was %h, now valid %b %h)", held_aw, aw_valid,
                       {aw_addr, aw_len, aw_size, aw_burst[0]}));
      if (held_w_valid && (!w_valid || held_w != {w_data, w_strb, w_last}))
        fail($sformatf("W changed before its handshake (was %h, now valid %b %h)", held_w, w_valid,
                       {w_data, w_strb, w_last}));
      held_ar_valid = ar_valid && !ar_ready;
      held_ar = {ar_addr, ar_len, ar_size, ar_burst[0]};
      held_aw_valid = aw_valid && !aw_ready;
      held_aw = {aw_addr, aw_len, aw_size, aw_burst[0]};
      held_w_valid = w_valid && !w_ready;
      held_w = {w_data, w_strb, w_last};

      // W only after its AW was accepted at an earlier edge
      if (w_valid && aw_accepted <= w_bursts_done)
        fail("W beat presented before the AW of its burst was accepted");
      if (w_valid && w_strb != 8'hff && w_strb != 8'h00)
        fail($sformatf("wstrb %h, only ff (and 00 in a drain) is used", w_strb));

      // read bursts
      if (ar_valid && ar_ready) begin
        check_address("AR", ar_addr, ar_len, ar_size, ar_burst);
        read_beats_left.push_back(int'(ar_len) + 1);
        reads_outstanding++;
      end
      if (r_valid && r_ready) begin
        if (read_beats_left.size() == 0) begin
          fail("R beat accepted with no read burst outstanding");
        end else begin
          read_beats_left[0]--;
          if (read_beats_left[0] == 0) begin
            void'(read_beats_left.pop_front());
            reads_outstanding--;
          end
        end
      end
      if (reads_outstanding > max_reads_outstanding) max_reads_outstanding = reads_outstanding;
      if (reads_outstanding > MAX_OUTSTANDING)
        fail($sformatf("%0d read bursts outstanding", reads_outstanding));

      // write bursts
      lasts_presented = w_lasts_taken + int'(w_valid && w_last);
      if (aw_valid && aw_ready) begin
        check_address("AW", aw_addr, aw_len, aw_size, aw_burst);
        write_beats_left.push_back(int'(aw_len) + 1);
        aw_accepted++;
        writes_outstanding++;
      end
      if (w_valid && w_ready) begin
        if (w_last) w_lasts_taken++;
        if (write_beats_left.size() == 0) begin
          fail("W beat accepted with no write address");
        end else begin
          w_beat++;
          if (w_last != (w_beat == write_beats_left[0]))
            fail($sformatf("wlast %b on beat %0d of a %0d-beat burst", w_last, w_beat, write_beats_left[0]));
          if (w_beat == write_beats_left[0]) begin
            void'(write_beats_left.pop_front());
            w_beat = 0;
            w_bursts_done++;
          end
        end
      end
      // A response while no burst with its last beat presented awaits one is stray and answers none
      if (b_valid && b_ready && b_counted != lasts_presented) begin
        b_counted++;
        writes_outstanding--;
      end
      if (writes_outstanding > max_writes_outstanding) max_writes_outstanding = writes_outstanding;
      if (writes_outstanding > MAX_OUTSTANDING)
        fail($sformatf("%0d write bursts await their response", writes_outstanding));
    end
  end

endmodule
