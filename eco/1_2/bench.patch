diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 21:31:34.403171586 +0000
+++ b/tb/README.rst	2026-12-24 22:01:16.247630275 +0000
@@ -11,7 +11,7 @@
    * - ``tuxford_sru_tb.sv``
      - Clocks, resets, the instance, the scoreboard and the runs
    * - ``axi_memory.sv``
-     - AXI4 memory for both masters, with read latency, random gaps and long stalls on every channel, and error responses on chosen bursts
+     - AXI4 memory for both masters, with read latency, random gaps and long stalls on every channel, and error responses on chosen bursts. On request it also sends B responses that answer no burst and stops taking AW or W after a given count
    * - ``descriptor_driver.sv``
      - Valid/ready driver of the descriptor port with random gaps
    * - ``axi_protocol_checks.sv``
@@ -31,7 +31,7 @@
 
 ``+period_ns=P`` sets the ``core_clk`` period (0.962 ns by default). ``fabric_clk`` runs at 1.25 ns with its first edge 0.23 ns later. ``+seed=N`` seeds the random gaps, stalls and choices (1 by default). The same files run in the four-state simulator with the same plusargs.
 
-The sign-off takes at most twelve runs, and all twelve are in use, so the newer conditions run as parts of the runs whose subject they share: the slow ``core_clk`` in ``limits``, test mode in ``reset_both`` and the stray response in ``errors``.
+The sign-off takes at most twelve runs, and all twelve are in use, so the newer conditions run as parts of the runs whose subject they share: the slow ``core_clk`` in ``limits``, test mode in ``reset_both``, and the stray write responses in ``errors``, ``reset_fabric`` and ``reset_both``.
 
 Runs
 ----
@@ -53,7 +53,7 @@
      - Gaps of 30% to 40% on every AXI channel, stalls of up to 150 cycles, 50% gaps on the descriptor port. The write data channel stalls for 5,000 core cycles once 72 beats of the third tile are written, so the write FIFO fills with its read pointer between 64 and 95. For the first 64 beats after the stall, a W beat must follow every handshake whose next burst is open, and the run prints how many cycles the 64 beats took.
    * - ``+test=errors``
      - small
-     - SLVERR and DECERR on read bursts 1 and 45 and write bursts 2 and 33. Checks the memory, ``desc_error`` set, cleared by a clear-error packet, and set again by packets of type 0, 15 and 4. A window then runs normally. Then idle core resets, each followed by a stray SLVERR on the B channel in the first fabric cycle after the fabric side reports ready, until this cycle has begun once in each half of a ``core_clk`` cycle. Each must set ``desc_error`` at the exact edge, and a fabric reset then clears the write master. A last window is checked.
+     - SLVERR and DECERR on read bursts 1 and 45 and write bursts 2 and 33. Checks the memory, ``desc_error`` set, cleared by a clear-error packet, and set again by packets of type 0, 15 and 4. A window then runs normally. Then stray write responses, each of which must set ``desc_error`` at the exact edge and is cleared by a clear-error packet: an OKAY and a SLVERR between windows, and OKAY, SLVERR and OKAY in consecutive cycles, where a clear-error packet taken in the cycle after the flag rises must be undone by the second error toggle. Window 0 then runs three times: with an OKAY stray once 16 bursts are written and answered and the memory holds the next AW, with an early SLVERR while the second beat of the 17th burst waits for ``axi_wr_wready``, and with an early OKAY while the window's last beat waits. The last of these answers that burst, so ``desc_done`` must come before the beat is taken, and the burst's own response that follows is stray. Then idle core resets, each followed by a stray response (SLVERR and OKAY in turn) in the first fabric cycle after the fabric side reports ready, until this cycle has begun once in each half of a ``core_clk`` cycle. A last window is checked.
    * - ``+test=config``, ``+test=split4k``, ``+test=motion``
      - their own
      - Read latency 25 ns and 10% gaps everywhere.
@@ -65,10 +65,10 @@
      - A core reset between the two beats of a window descriptor, and then while the case fetches, transforms and writes. The whole case is sent again after each reset, and its first beat is presented in the first cycle after the reset. The last pass must give exactly one ``desc_done`` per window.
    * - ``+test=reset_fabric``
      - small
-     - The same with fabric resets. The second beat of a descriptor begun before the first reset is sent after it and must not start a window. ``desc_error`` must be set after every fabric reset.
+     - The same with fabric resets. The second beat of a descriptor begun before the first reset is sent after it and must not start a window. ``desc_error`` must be set after every fabric reset. After the case, a last fabric reset is followed by a stray OKAY in the first fabric cycle after the ready report and by a clear-error packet taken in the first cycle of ``desc_ready``. The flag must be 0 in the next cycle and set again by the stray at the exact edge, and window 0 is checked.
    * - ``+test=reset_both``
      - small
-     - Resets of exactly 16 cycles of each clock, core alone, fabric alone and both, in the idle state and overlapping in both orders. Then the same three kinds at 6 offsets after a read beat is accepted and at 6 offsets after a write beat is accepted. Then ``test_mode`` is set to 1 (``scan_en`` stays 0) during a reset of both domains, and the three kinds are applied in the idle state and after a read beat, before a last reset of both returns ``test_mode`` to 0. One window is checked after every reset, 49 in all.
+     - Resets of exactly 16 cycles of each clock, core alone, fabric alone and both, in the idle state and overlapping in both orders. Then the same three kinds at 6 offsets after a read beat is accepted and at 6 offsets after a write beat is accepted. Then ``test_mode`` is set to 1 (``scan_en`` stays 0) during a reset of both domains, and the three kinds are applied in the idle state and after a read beat, before a last reset of both returns ``test_mode`` to 0. One window is checked after every reset, 49 in all. After each reset of both domains in the write sweep, the memory sends a SLVERR and an OKAY, as late responses to the bursts that the reset cut off, as soon as the resets are released. Both are taken during the drain, so they must be dropped, ``desc_ready`` must rise and ``desc_error`` must stay 0 for 40 core cycles.
    * - ``+test=seeds +seed=2``
      - small, motion, config, split4k
      - The four cases in random order, each with random latency, gaps, stalls and a low rate of error responses, and half of them with a random reset during the fetch or the writes.
@@ -83,8 +83,9 @@
 - At most 32 read bursts are outstanding and at most 32 write bursts await their response.
 - ``wstrb`` is 0xFF, ``wlast`` marks the last beat of each burst, and no W beat is presented before its AW has been accepted.
 - Every written word that lies in exactly one window's tile equals ``expected.hex`` when it is written. A write outside every tile fails.
-- ``desc_done`` comes once per window, in order, after all write responses of that window. The tile is then compared. No ``desc_done`` comes for a window that a reset discards.
-- ``desc_error`` is 0 unless an error response, an unknown packet or a fabric reset has set it. It must rise within 40 core cycles of its cause and be 0 in the cycle after a clear-error packet. An error response that comes while the flag is clear must show on it at the fifth core edge after the response, counted from the end of the reset recovery when that is later.
+- ``desc_done`` comes once per window, in order, after all write responses of that window. The tile is then compared, or once the window's last W beat is taken if that comes later. No ``desc_done`` comes for a window that a reset discards.
+- The bench follows the write master's pointers at the ports. A burst counts as presented from the cycle in which its last W beat is on the port, taken or not. A B response that comes while every presented burst has had its response is stray. It answers no burst, and it must be one that the run asked the memory for.
+- ``desc_error`` is 0 unless an error response, a stray write response, an unknown packet or a fabric reset has set it. It must rise within 40 core cycles of its cause and be 0 in the cycle after a clear-error packet. An error response that comes while the flag is clear must show on it at the fifth core edge after the response and not before, counted from the end of the reset recovery when that is later. Write error responses and stray responses are held to this edge even while the flag is set, because a clear-error packet may come between. The bench follows the write master's rule of one error toggle at most every other fabric cycle and times each toggle. A stray response sets the flag whatever its code, except during the drain that follows a reset, up to and including the edge of the ready report.
 - ``desc_ready`` is 0 only for the slot rule, the configuration rule and resets.
 - ``desc_ready``, ``axi_rd_arvalid``, ``axi_rd_rready``, ``axi_wr_awvalid``, ``axi_wr_wvalid`` and ``axi_wr_bready`` are 0 within 10 ps of their own reset input falling and at every clock edge while it is low.
 - After ``fabric_rst_n`` rises, ``axi_wr_bready`` and ``axi_rd_rready`` are 0 at the first three fabric edges and 1 at the fourth, because the reset synchronizer and the registered reset hold them. In test mode they are 0 at the first edge and 1 at the second.
@@ -104,7 +105,7 @@
 - ``desc_ready`` may be 0 for a window descriptor only while four windows are in flight (accepted but without ``desc_done``), and for a configuration packet only while any window is in flight. Two cycles are allowed after each ``desc_done`` for the count to update.
 - When both resets overlap, ``desc_error`` is not checked until the next clear-error packet. If ``fabric_rst_n`` rose at least 8 core cycles before ``core_rst_n``, it must be 0.
 - A simulated synchronizer stage takes a changed input at the first edge after the change, never one later, so every edge count above is exact. A change made at the instant of an edge of the other clock is taken at the following edge.
-- A B response with no write burst awaiting it breaks the AXI rules, and the stray response of the ``errors`` run is the only one. The write master counts it as the answer to a burst that it has not yet issued, so it issues no burst until a fabric reset. An error code on it must still set ``desc_error``.
+- A B response with no write burst awaiting it breaks the AXI rules, and the memory sends one only when a run asks for it. The write master takes it, flags it and otherwise ignores it, so the following windows run normally.
 - In test mode with ``scan_en`` at 0 the block works as in functional use, and only the reset release is shorter. Each domain leaves its reset at the rising edge of its reset input instead of two of its clock edges later.
 - ``window_cycles`` is the slope of a least-squares line through the ``desc_done`` cycles of the fifth and later windows within the longest run of windows under one configuration, rounded to the nearest cycle. The intervals between single pulses vary by about 100 cycles with the work after the transforms, so a line is a steadier measure than two end points.
 - The memory takes byte addresses modulo 64 KB. A burst with an error response still returns or stores the memory's data.
diff -ru a/tb/axi_memory.sv b/tb/axi_memory.sv
--- a/tb/axi_memory.sv	2026-12-24 21:31:34.403253838 +0000
+++ b/tb/axi_memory.sv	2026-12-24 21:52:58.511538071 +0000
@@ -51,8 +51,10 @@
   int error_percent = 0;
   logic [1:0] read_error [int];
   logic [1:0] write_error [int];
-  bit stray_response = 0;
+  logic [1:0] extra_responses [$];
   int stray_responses = 0;
+  int aw_burst_limit = -1;
+  int w_beat_limit = -1;
 
   // state
   longint cycle = 0;
@@ -61,6 +63,7 @@
   int write_bursts = 0;
   int read_beat = 0;
   int write_beat = 0;
+  int w_beats_taken = 0;
   bit wide_address_seen = 0;
   burst_t read_queue [$];
   burst_t write_queue [$];
@@ -147,6 +150,10 @@
     return read_queue.size();
   endfunction
 
+  function automatic void send_extra_response(logic [1:0] code);
+    extra_responses.push_back(code);
+  endfunction
+
   function automatic int writes_in_flight();
     return write_queue.size() + response_queue.size() + int'(b_valid);
   endfunction
@@ -224,7 +231,10 @@
         write_bursts++;
       end
 
-      if (w_valid && w_ready) data_queue.push_back({w_strb, w_data});
+      if (w_valid && w_ready) begin
+        data_queue.push_back({w_strb, w_data});
+        w_beats_taken++;
+      end
 
       // Pair data with addresses in order; a beat that arrives before its address waits here
       while (write_queue.size() > 0 && data_queue.size() > 0) begin
@@ -245,12 +255,11 @@
         end
       end
 
-      // A stray SLVERR answers no burst. It is sent on request, at once and for one cycle.
+      // Responses that answer no burst are sent only on request, one a cycle from the next edge.
       if (!b_valid || b_ready) begin
-        if (stray_response) begin
-          stray_response = 0;
+        if (extra_responses.size() > 0) begin
           stray_responses++;
-          b_resp <= 2'b10;
+          b_resp <= extra_responses.pop_front();
           b_valid <= 1;
         end else if (response_queue.size() > 0 && response_queue[0].due <= 64'(cycle) && channel_open(B_CHANNEL)) begin
           burst = response_queue.pop_front();
@@ -261,8 +270,10 @@
         end
       end
 
-      aw_ready <= channel_open(AW_CHANNEL);
-      w_ready <= channel_open(W_CHANNEL);
+      // Stop taking bursts or beats at their limits. The channels are still drawn so that the random
+      // sequence is the same with and without a limit.
+      aw_ready <= channel_open(AW_CHANNEL) && (aw_burst_limit < 0 || write_bursts < aw_burst_limit);
+      w_ready <= channel_open(W_CHANNEL) && (w_beat_limit < 0 || w_beats_taken < w_beat_limit);
     end
   end
 
diff -ru a/tb/axi_protocol_checks.sv b/tb/axi_protocol_checks.sv
--- a/tb/axi_protocol_checks.sv	2026-12-24 21:31:34.403289234 +0000
+++ b/tb/axi_protocol_checks.sv	2026-12-24 21:46:39.167296087 +0000
@@ -53,6 +53,9 @@
   int aw_accepted = 0;
   int w_bursts_done = 0;
   int w_beat = 0;
+  int w_lasts_taken = 0;
+  int b_counted = 0;
+  int lasts_presented;
 
   logic        held_ar_valid = 0;
   logic [43:0] held_ar = '0;
@@ -124,6 +127,8 @@
       aw_accepted = 0;
       w_bursts_done = 0;
       w_beat = 0;
+      w_lasts_taken = 0;
+      b_counted = 0;
       held_ar_valid = 0;
       held_aw_valid = 0;
       held_w_valid = 0;
@@ -197,6 +202,7 @@
         fail($sformatf("%0d read bursts outstanding", reads_outstanding));
 
       // write bursts
+      lasts_presented = w_lasts_taken + int'(w_valid && w_last);
       if (aw_valid && aw_ready) begin
         check_address("AW", aw_addr, aw_len, aw_size, aw_burst);
         write_beats_left.push_back(int'(aw_len) + 1);
@@ -204,6 +210,7 @@
         writes_outstanding++;
       end
       if (w_valid && w_ready) begin
+        if (w_last) w_lasts_taken++;
         if (write_beats_left.size() == 0) begin
           fail("W beat accepted with no write address");
         end else begin
@@ -217,7 +224,11 @@
           end
         end
       end
-      if (b_valid && b_ready) writes_outstanding--;
+      // A response while no burst with its last beat presented awaits one is stray and answers none
+      if (b_valid && b_ready && b_counted != lasts_presented) begin
+        b_counted++;
+        writes_outstanding--;
+      end
       if (writes_outstanding > max_writes_outstanding) max_writes_outstanding = writes_outstanding;
       if (writes_outstanding > MAX_OUTSTANDING)
         fail($sformatf("%0d write bursts await their response", writes_outstanding));
diff -ru a/tb/tuxford_sru_tb.sv b/tb/tuxford_sru_tb.sv
--- a/tb/tuxford_sru_tb.sv	2026-12-24 21:31:34.403953293 +0000
+++ b/tb/tuxford_sru_tb.sv	2026-12-24 22:05:42.855038264 +0000
@@ -23,6 +23,11 @@
   // register and the sampling edge
   localparam int ERROR_EDGES = 5;
 
+  // write channel states for stray and early responses
+  localparam int NO_BURST_OPEN = 0;
+  localparam int BEAT_HELD = 1;
+  localparam int LAST_BEAT_HELD = 2;
+
   // clocks and resets
   real core_period_ns = 0.962;
   real fabric_period_ns = 1.25;
@@ -263,11 +268,10 @@
   bit error_seen = 0;
   longint clear_cycle = -100;
 
-  // exact desc_error timing after an error response into a clear flag
-  bit error_timed = 0;
-  realtime error_response_time = 0;
-  int error_edges = 0;
-  string error_timed_cause = "";
+  // error events with exact desc_error timing, oldest first
+  realtime timed_time [$];
+  int timed_edges [$];
+  string timed_cause [$];
 
   // reset release model
   int reset_count = 0;
@@ -285,7 +289,18 @@
   bit ready_late_reported = 0;
   int prompt_recoveries = 0;
   bit stray_wanted = 0;
-  bit stray_expected = 0;
+  logic [1:0] stray_code = 2'b10;
+
+  // write responses against the write master's pointers, as seen at the ports
+  int extra_asked = 0;
+  int w_lasts_taken = 0;
+  int b_counted = 0;
+  int strays_flagged = 0;
+  int strays_dropped = 0;
+  bit write_error_pending = 0;
+  bit write_error_quiet = 0;
+  string held_cause = "";
+  window_t compare_later [$];
 
   // read FIFO model
   bit fifo_model_on = 0;
@@ -403,8 +418,9 @@
     end
   endfunction
 
-  // An error response sets desc_error unless a reset drains it. Into a clear flag its timing is exact.
-  function automatic void response_error(string cause);
+  // An error response sets desc_error unless a reset drains it. Into a clear flag its timing is exact, and
+  // the write master's toggles, which the bench follows, are timed even when the flag is already set.
+  function automatic void response_error(string cause, bit toggle = 0);
     bit reported;
 
     reported = recovering && idle_at_reset && report_known && $realtime > report_time;
@@ -412,13 +428,53 @@
       error_state = 2;
       return;
     end
-    if (error_state == 0 && !error_timed) begin
-      error_timed = 1;
-      error_response_time = $realtime;
-      error_edges = 0;
-      error_timed_cause = cause;
+    if (toggle ? error_state != 2 : error_state == 0 && timed_time.size() == 0) begin
+      timed_time.push_back($realtime);
+      timed_edges.push_back(0);
+      timed_cause.push_back(cause);
+    end else begin
+      error_event(cause);
+    end
+  endfunction
+
+  // The write master drains until its ready report, whose earliest time the bench knows
+  function automatic bit write_draining();
+    return recovering && (!report_known || $realtime <= report_time);
+  endfunction
+
+  function automatic string response_name(logic [1:0] code);
+    case (code)
+      2'b00: return "OKAY";
+      2'b01: return "EXOKAY";
+      2'b10: return "SLVERR";
+      default: return "DECERR";
+    endcase
+  endfunction
+
+  // A stray response is dropped in the drain and flagged from the cycle after the ready report
+  function automatic bit stray_response(logic [1:0] code);
+    if (extra_asked == 0) fail("B response with no write burst awaiting it");
+    else extra_asked--;
+    if (write_draining()) begin
+      strays_dropped++;
+      $display("%0.3f ns: stray %s response dropped in the drain", $realtime / 1ns, response_name(code));
+      return 0;
     end
-    error_event(cause);
+    strays_flagged++;
+    $display("%0.3f ns: stray %s response taken", $realtime / 1ns, response_name(code));
+    return 1;
+  endfunction
+
+  // Ask the memory for a B response that answers no burst. It goes out at the next fabric edge, after any
+  // asked for before.
+  function automatic void send_stray(logic [1:0] code);
+    memory.send_extra_response(code);
+    extra_asked++;
+  endfunction
+
+  function automatic bit window_writing(int serial);
+    foreach (w_open[i]) if (int'(w_open[i].serial) == serial) return 1;
+    return 0;
   endfunction
 
   // Reset bookkeeping
@@ -448,6 +504,11 @@
     w_open.delete();
     b_open.delete();
     w_beat = 0;
+    w_lasts_taken = 0;
+    b_counted = 0;
+    write_error_pending = 0;
+    write_error_quiet = 0;
+    compare_later.delete();
     if (!core_rst_n) error_state = 2;
     else if (core_cycle - core_release_cycle > GRACE) error_event("fabric reset");
     else error_state = 2;
@@ -487,7 +548,9 @@
     report_known = 0;
     report_edges = 0;
     ready_late_reported = 0;
-    error_timed = 0;
+    timed_time.delete();
+    timed_edges.delete();
+    timed_cause.delete();
     fifo_model_on = 0;
     rate_beats_left = 0;
     rate_follow = 0;
@@ -530,13 +593,12 @@
       @(posedge fabric_clk);
       if (count != reset_count) return;
       if ($realtime > start) edges++;
-      // ask the memory for a stray response in the first cycle of the report
+      // ask the memory for a stray response in the first cycle after the report
       if (edges == 2 && stray_wanted) begin
         #(0.1ns);
         if (count != reset_count) return;
-        memory.stray_response = 1;
+        send_stray(stray_code);
         stray_wanted = 0;
-        stray_expected = 1;
       end
     end
     report_time = $realtime;
@@ -623,15 +685,20 @@
     for (int i = 3; i > 0; i--) core_edge_time[i] = core_edge_time[i - 1];
     core_edge_time[0] = $realtime;
 
-    // desc_error exactly ERROR_EDGES core edges after the response, counted from the recovery if that ends later
-    if (error_timed && !recovering && $realtime > error_response_time) begin
-      error_edges++;
-      if (error_edges == ERROR_EDGES) begin
-        error_timed = 0;
-        if (!desc_error)
-          fail($sformatf("desc_error still 0 %0d core edges after the %s at %0.3f ns", ERROR_EDGES, error_timed_cause,
-                         error_response_time / 1ns));
-      end
+    // desc_error exactly ERROR_EDGES core edges after the response, counted from the recovery if that ends later.
+    // The event counts only from then, so a flag that rises earlier from a clear state has no cause.
+    foreach (timed_time[i]) if (!recovering && $realtime > timed_time[i]) timed_edges[i]++;
+    while (timed_time.size() > 0 && timed_edges[0] >= ERROR_EDGES) begin
+      if (!desc_error)
+        fail($sformatf("desc_error still 0 %0d core edges after the %s at %0.3f ns", ERROR_EDGES, timed_cause[0],
+                       timed_time[0] / 1ns));
+      else
+        $display("%0.3f ns: desc_error 1 at core edge %0d after the %s at %0.3f ns", $realtime / 1ns, ERROR_EDGES,
+                 timed_cause[0], timed_time[0] / 1ns);
+      error_event(timed_cause[0]);
+      void'(timed_time.pop_front());
+      void'(timed_edges.pop_front());
+      void'(timed_cause.pop_front());
     end
 
     // outputs known out of reset
@@ -654,9 +721,15 @@
                          window.serial, window.out_addr,
                          responses_of.exists(int'(window.serial)) ? responses_of[int'(window.serial)] : 0,
                          expected_responses));
-        if (tile_is_unique(window)) void'(compare_tile(window, 1));
         $display("%0.3f ns: window %0d done, tile %h, core cycle %0d", $realtime / 1ns, window.serial, window.out_addr,
                  core_cycle);
+        if (tile_is_unique(window) && window_writing(int'(window.serial))) begin
+          $display("%0.3f ns: window %0d done before its last W beat was taken, tile compared later", $realtime / 1ns,
+                   window.serial);
+          compare_later.push_back(window);
+        end else if (tile_is_unique(window)) begin
+          void'(compare_tile(window, 1));
+        end
         done_count++;
         done_cycle.push_back(core_cycle);
         done_epoch.push_back(int'(window.epoch));
@@ -751,6 +824,9 @@
     bit aw_new;
     bit w_new;
     bit full;
+    int lasts_presented;
+    bit write_error;
+    string write_cause;
 
     fabric_cycle++;
     if (recovering) fabric_edges_since_reset++;
@@ -841,9 +917,23 @@
 
       if (rate_beats_left > 0 && (rate_beats > 0 || axi_wr_wvalid) && axi_wr_wready) rate_ready_cycles++;
 
+      // compare tiles whose window was done before its last W beat was taken
+      for (int i = compare_later.size() - 1; i >= 0; i--) begin
+        if (!window_writing(int'(compare_later[i].serial))) begin
+          if (compare_tile(compare_later[i], 1) == 0)
+            $display("%0.3f ns: window %0d tile equal to expected.hex after its last W beat", $realtime / 1ns,
+                     compare_later[i].serial);
+          compare_later.delete(i);
+        end
+      end
+
+      // the write master's data pointer counts the bursts whose last beat is presented, taken or not
+      lasts_presented = w_lasts_taken + int'(axi_wr_wvalid && axi_wr_wlast);
+
       // write data against the expected image
       if (axi_wr_wvalid && axi_wr_wready) begin
         w_handshakes++;
+        if (axi_wr_wlast) w_lasts_taken++;
         if (w_open.size() > 0) begin
           index = word_of(w_open[0].addr + 32'(8 * w_beat));
           if (axi_wr_wstrb != 8'h00) begin
@@ -872,17 +962,35 @@
         end
       end
 
-      // write responses in order
+      // Write responses in order. One that comes while no burst with its last beat presented awaits one is stray.
+      write_error = 0;
       if (axi_wr_bvalid && axi_wr_bready) begin
-        if (b_open.size() == 0 && stray_expected) begin
-          stray_expected = 0;
+        if (b_counted == lasts_presented) begin
+          write_error = stray_response(axi_wr_bresp);
+          write_cause = "stray write response";
         end else if (b_open.size() == 0) begin
           fail("B response with no write burst open");
         end else begin
+          b_counted++;
           burst = b_open.pop_front();
           if (responses_of.exists(int'(burst.serial))) responses_of[int'(burst.serial)]++;
+          write_error = axi_wr_bresp != 2'b00;
+          write_cause = "write error response";
         end
-        if (axi_wr_bresp != 2'b00) response_error("write error response");
+      end
+
+      // The write master toggles its error flag at most every other cycle, and a second event waits
+      if (write_draining()) begin
+        write_error_pending = 0;
+        write_error_quiet = 0;
+      end else if ((write_error || write_error_pending) && !write_error_quiet) begin
+        response_error(write_error ? write_cause : {"held ", held_cause}, 1);
+        write_error_pending = 0;
+        write_error_quiet = 1;
+      end else begin
+        if (write_error && !write_error_pending) held_cause = write_cause;
+        write_error_pending = write_error_pending || write_error;
+        write_error_quiet = 0;
       end
     end
   end
@@ -1284,6 +1392,7 @@
   task automatic run_errors();
     bit early;
     bit late;
+    int sent;
 
     load_case("small");
     memory.read_error[1] = 2'b10;
@@ -1319,29 +1428,219 @@
     core_cycles(20);
     if (desc_error) fail("desc_error is 1 after the window that followed a clear-error packet");
 
-    // A stray SLVERR in the first fabric cycle after a drain, with the ready report early and late in a core cycle
+    // strays between windows, alone and three in consecutive cycles
+    stray_between_windows(2'b00);
+    stray_between_windows(2'b10);
+    strays_back_to_back();
+
+    // strays and early responses during a window's writes
+    stray_in_window(2'b00);
+    early_response_before_last(2'b10);
+    early_response_at_last();
+
+    // A stray in the first fabric cycle after a drain, with the ready report early and late in a core cycle
     early = 0;
     late = 0;
     for (int trial = 0; trial < 8 && !(early && late); trial++) begin
-      core_cycles(40);
+      // move the reset by a core cycle each time, so that the report comes later in a core cycle
+      core_cycles(40 + trial);
+      sent = memory.stray_responses;
       stray_wanted = 1;
+      stray_code = trial % 2 == 0 ? 2'b10 : 2'b00;
       apply_reset(1, 0, 0.137 * trial, "a stray write response follows it");
       wait_ready_after_reset(2000);
       core_cycles(ERROR_EDGES + 10);
-      if (memory.stray_responses != trial + 1) fail("the memory sent no stray response");
-      if (!desc_error) fail("desc_error is 0 after a stray SLVERR");
+      if (memory.stray_responses != sent + 1) fail("the memory sent no stray response");
+      if (!desc_error) fail("desc_error is 0 after a stray response in the first cycle after the ready report");
       $display("%0.3f ns: ready report at %0.3f ns, next core edge %0.3f ns later", $realtime / 1ns, report_time / 1ns,
                report_phase / 1ns);
       if (report_phase < core_period_ns / 2.0 * 1ns) early = 1;
       else late = 1;
-      // The stray response counts as an answer to a burst not yet issued, and only a fabric reset clears that
-      apply_reset(0, 1, 0.2, "after the stray response");
-      wait_ready_after_reset(2000);
+      clear_error("a stray response after a core reset");
     end
     if (!(early && late)) fail("no stray response came with the ready report in each half of a core cycle");
     check_one_window(0, "a window after the stray responses");
   endtask
 
+  // Clear desc_error after a case that set it
+  task automatic clear_error(string what);
+    driver.push(CLEAR_PACKET);
+    core_cycles(20);
+    if (desc_error) fail($sformatf("desc_error is 1 after the clear-error packet that follows %s", what));
+  endtask
+
+  // Write channel states in which a B response is stray or early, as the ports show them after a fabric edge
+  function automatic bit write_state(int kind);
+    if (axi_wr_bvalid || (axi_wr_wvalid && axi_wr_wready)) return 0;
+    case (kind)
+      NO_BURST_OPEN: return !axi_wr_wvalid && w_open.size() == 0 && memory.write_bursts == memory.aw_burst_limit
+                            && b_counted == w_lasts_taken;
+      BEAT_HELD: return axi_wr_wvalid && !axi_wr_wlast && memory.w_beats_taken == memory.w_beat_limit
+                        && b_counted == w_lasts_taken;
+      default: return axi_wr_wvalid && axi_wr_wlast && memory.w_beats_taken == memory.w_beat_limit
+                      && b_counted == w_lasts_taken;
+    endcase
+  endfunction
+
+  // Wait for a fabric edge after which the write channel is in the given state
+  task automatic wait_write_state(int kind, int limit, string what);
+    int waited = 0;
+
+    do begin
+      @(posedge fabric_clk);
+      #(0.1ns);
+      waited++;
+      if (waited > limit) begin
+        fail($sformatf("timeout after %0d fabric cycles waiting for %s", limit, what));
+        finish_run();
+      end
+    end while (!write_state(kind));
+  endtask
+
+  task automatic check_stray_taken(int flagged, string what);
+    if (strays_flagged != flagged + 1) fail($sformatf("%s was not taken as a stray response", what));
+  endtask
+
+  task automatic finish_window(int start, string what);
+    wait_done(start + 1, window_latency_limit(), what);
+    if (compare_tile(case_window[0], 1) > 0) fail($sformatf("%s: the tile differs", what));
+  endtask
+
+  // Stray responses while no write is in flight
+  task automatic stray_between_windows(logic [1:0] code);
+    string name = response_name(code);
+    int flagged;
+
+    flagged = strays_flagged;
+    @(posedge fabric_clk);
+    #(0.1ns);
+    $display("%0.3f ns: stray %s response between windows", $realtime / 1ns, name);
+    send_stray(code);
+    core_cycles(ERROR_DELAY);
+    check_stray_taken(flagged, {"the ", name, " response between windows"});
+    if (!desc_error) fail($sformatf("desc_error is 0 after a stray %s response between windows", name));
+    clear_error({"a stray ", name, " response"});
+  endtask
+
+  // Three strays in consecutive cycles toggle the error flag twice, two fabric cycles apart. A clear-error packet
+  // taken in the cycle after the first toggle sets desc_error must be undone by the second.
+  task automatic strays_back_to_back();
+    int flagged;
+    int edges;
+    realtime first;
+    longint cleared;
+
+    flagged = strays_flagged;
+    @(posedge fabric_clk);
+    #(0.1ns);
+    $display("%0.3f ns: stray OKAY, SLVERR and OKAY responses in consecutive cycles", $realtime / 1ns);
+    send_stray(2'b00);
+    send_stray(2'b10);
+    send_stray(2'b00);
+    fabric_cycles(2);
+    first = $realtime;
+
+    // present the clear at the fourth core edge so that it is taken at the fifth
+    edges = 0;
+    while (edges < 3) begin
+      @(posedge core_clk);
+      if ($realtime > first) edges++;
+    end
+    #(0.1ns);
+    cleared = clear_cycle;
+    driver.push(CLEAR_PACKET);
+    wait (clear_cycle != cleared);
+    cleared = clear_cycle;
+    edges = 0;
+    do begin
+      @(posedge core_clk);
+      edges++;
+      if (edges == 1 && desc_error) fail("desc_error is 1 in the cycle after the clear between the two stray toggles");
+    end while (!desc_error && edges < ERROR_DELAY);
+    $display("%0.3f ns: clear-error packet taken at core cycle %0d, desc_error set again %0d cycles later by the second toggle",
+             $realtime / 1ns, cleared, edges);
+    core_cycles(ERROR_DELAY);
+    if (strays_flagged != flagged + 3) fail("the three responses in consecutive cycles were not all taken as strays");
+    if (!desc_error) fail("desc_error is 0 after the second toggle of the consecutive strays");
+    clear_error("the consecutive stray responses");
+  endtask
+
+  // A stray in the middle of a window's writes, with AW held and every burst with its last beat presented answered
+  task automatic stray_in_window(logic [1:0] code);
+    string name = response_name(code);
+    int start;
+    int flagged;
+
+    poison_tile(0);
+    start = done_count;
+    memory.aw_burst_limit = memory.write_bursts + 16;
+    push_window(0);
+    wait_write_state(NO_BURST_OPEN, window_latency_limit(), "16 bursts written and answered with AW held");
+    $display("%0.3f ns: stray %s response in the middle of a window, 16 bursts written and answered, the next AW held",
+             $realtime / 1ns, name);
+    flagged = strays_flagged;
+    send_stray(code);
+    fabric_cycles(3);
+    memory.aw_burst_limit = -1;
+    check_stray_taken(flagged, {"the ", name, " response in the middle of a window"});
+    finish_window(start, {"the window with a stray ", name, " response"});
+    if (!desc_error) fail($sformatf("desc_error is 0 after a stray %s response in a window", name));
+    clear_error({"a stray ", name, " response in a window"});
+  endtask
+
+  // An early response while a burst has presented some beats but not its last, and no other burst awaits B
+  task automatic early_response_before_last(logic [1:0] code);
+    string name = response_name(code);
+    int start;
+    int flagged;
+
+    poison_tile(0);
+    start = done_count;
+    memory.w_beat_limit = memory.w_beats_taken + 65;
+    push_window(0);
+    wait_write_state(BEAT_HELD, window_latency_limit(), "the second beat of the 17th burst held");
+    $display("%0.3f ns: early %s response with the second beat of the 17th burst held, 16 bursts answered",
+             $realtime / 1ns, name);
+    flagged = strays_flagged;
+    send_stray(code);
+    fabric_cycles(3);
+    memory.w_beat_limit = -1;
+    check_stray_taken(flagged, {"the early ", name, " response before a last beat"});
+    finish_window(start, {"the window with an early ", name, " response"});
+    if (!desc_error) fail($sformatf("desc_error is 0 after an early %s response before a last beat", name));
+    clear_error({"an early ", name, " response"});
+  endtask
+
+  // An early response while the window's last beat waits for wready answers that burst, so desc_done may come
+  // before the beat is written. The burst's own response then finds nothing awaiting it and is stray.
+  task automatic early_response_at_last();
+    int start;
+    int flagged;
+    int counted;
+
+    poison_tile(0);
+    start = done_count;
+    memory.w_beat_limit = memory.w_beats_taken + 127;
+    push_window(0);
+    wait_write_state(LAST_BEAT_HELD, window_latency_limit(), "the last beat of the window held");
+    $display("%0.3f ns: early OKAY response with the last beat of the window held", $realtime / 1ns);
+    counted = b_counted;
+    flagged = strays_flagged;
+    send_stray(2'b00);
+    fabric_cycles(3);
+    if (b_counted != counted + 1 || strays_flagged != flagged)
+      fail("the early response with a last beat presented did not answer its burst");
+    wait_done(start + 1, 200, "desc_done after the early response");
+    if (memory.w_beats_taken != memory.w_beat_limit) fail("the last beat was taken before desc_done");
+    core_cycles(10);
+    memory.w_beat_limit = -1;
+    core_cycles(ERROR_DELAY);
+    check_stray_taken(flagged, "the response that followed the early one");
+    if (compare_tile(case_window[0], 1) > 0) fail("the window with an early response at its last beat: the tile differs");
+    if (!desc_error) fail("desc_error is 0 after the response that followed the early one");
+    clear_error("the response that followed the early one");
+  endtask
+
   task automatic run_case_test(string name);
     load_case(name);
     memory.read_latency = 20;
@@ -1429,6 +1728,8 @@
   endtask
 
   task automatic run_reset(bit core, bit fabric);
+    int flagged;
+
     load_case("small");
     memory.read_latency = 20;
     memory.set_gaps(5, 5, 5, 5, 5);
@@ -1465,6 +1766,39 @@
     reset_during(core, fabric, "write");
     finish_case("the case after the resets");
     check_memory(test_name);
+
+    // A stray OKAY in the first cycle after the ready report of a fabric reset. A clear-error packet taken in the
+    // first ready cycle removes the reset's own flag, so the stray must set it again at the exact edge.
+    if (fabric && !core) begin
+      core_cycles(40);
+      flagged = strays_flagged;
+      stray_wanted = 1;
+      stray_code = 2'b00;
+      apply_reset(0, 1, 0.3, "a stray OKAY response follows its ready report");
+      driver.push(CLEAR_PACKET);
+      wait_ready_after_reset(2000);
+      core_cycles(ERROR_DELAY);
+      check_stray_taken(flagged, "the OKAY response after the ready report of a fabric reset");
+      if (!desc_error) fail("desc_error is 0 after a stray OKAY response that follows a fabric reset");
+      check_one_window(0, "a window after the stray response that follows a fabric reset");
+    end
+  endtask
+
+  // Late responses to the bursts that a reset of both domains cut off, taken while the fabric side drains. Both
+  // resets are released together, so the flag must stay clear.
+  task automatic late_responses();
+    int dropped;
+    int edges;
+
+    dropped = strays_dropped;
+    send_stray(2'b10);
+    send_stray(2'b00);
+    wait_ready_after_reset(2000);
+    if (strays_dropped != dropped + 2) fail("the late responses were not both dropped in the drain");
+    for (edges = 0; edges < ERROR_DELAY && !desc_error; edges++) @(posedge core_clk);
+    if (desc_error) fail($sformatf("desc_error is 1 %0d core cycles after the late responses", edges));
+    else $display("%0.3f ns: two late responses dropped in the drain, desc_error 0 for %0d core cycles", $realtime / 1ns,
+                  ERROR_DELAY);
   endtask
 
   task automatic run_reset_both();
@@ -1540,7 +1874,8 @@
         wait_writes(writes + 5, window_latency_limit(), "a write beat to cross");
         fabric_cycles(offset);
         apply_reset(kinds[kind][0], kinds[kind][1], 0.211 * offset, $sformatf("write beat crossing, offset %0d", offset));
-        wait_ready_after_reset(2000);
+        if (kind == 2) late_responses();
+        else wait_ready_after_reset(2000);
         points++;
       end
     end
