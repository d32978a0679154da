deliberate test bug: the write master takes a stray write response as in release 1.1. It moves the
response pointer, flags only an error code and is not dropped in the drain, so the top testbench must fail.

--- a/build/release-1.2/src/rtl/axi_write_master.sv
+++ b/build/release-1.2/src/rtl/axi_write_master.sv
@@ -83,8 +83,6 @@
   logic        wdata_clk;
 
   logic        response_accept;
-  logic        response_stray;
-  logic        response_counted;
   logic        error_event;
   logic        error_pending;
   logic        error_quiet;
@@ -314,18 +312,14 @@
   assign axi_wr_wlast = wlast;
   assign axi_wr_wvalid = wvalid & ~rst;
 
-  // Take the responses. A response is stray while no burst whose last beat was presented awaits
-  // one. It is taken and flagged but moves no pointer, so that a late or extra B cannot make the
-  // count of bursts awaiting B wrap.
+  // take the responses
   assign axi_wr_bready = ~rst;
   assign response_accept = axi_wr_bvalid & ~rst;
-  assign response_stray = response_pointer == data_pointer;
-  assign response_counted = response_accept & ~response_stray;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       response_pointer <= '0;
-    end else if (response_counted) begin
+    end else if (response_accept) begin
       response_pointer <= response_pointer + 6'd1;
     end
   end
@@ -333,7 +327,7 @@
   always_ff @(posedge clk) begin
     if (rst | drain) begin
       done_toggle <= 1'b0;
-    end else if (response_counted & burst_window_last[response_pointer[4:0]]) begin
+    end else if (response_accept & burst_window_last[response_pointer[4:0]]) begin
       done_toggle <= ~done_toggle;
     end
   end
@@ -341,7 +335,7 @@
   assign idle = ~awvalid & ~wvalid & (response_pointer == load_pointer);
 
   // Toggle at most every other cycle so that the core side sees each toggle.
-  assign error_event = response_accept & (response_stray | (axi_wr_bresp != 2'b00));
+  assign error_event = response_accept & (axi_wr_bresp != 2'b00);
 
   always_ff @(posedge clk) begin
     if (rst | drain) begin
