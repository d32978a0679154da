// Request crossing with held payload
module cdc_request #(
  parameter int WIDTH = 8
) (
  input  logic             scan_en,

  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_payload,

  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic             destination_valid,
  input  logic             destination_ready,
  output logic [WIDTH-1:0] destination_payload
);

  logic             request_toggle;
  logic             acknowledge_toggle;
  logic             request_seen;
  logic             acknowledge_seen;
  logic             source_load;
  logic             source_gated_clk;
  logic [WIDTH-1:0] held_payload;
  logic             pending;
  logic             capture;
  logic             destination_gated_clk;

  // send from the source side. The source reset clears the acknowledge synchronizer at once but the
  // request toggle only at the next edge, so nothing is sent while it is asserted: the held payload
  // stays as the destination may still be taking it.
  assign source_ready = ~source_reset & (request_toggle == acknowledge_seen);
  assign source_load = source_valid & source_ready;

  always_ff @(posedge source_clk) begin
    if (source_reset) begin
      request_toggle <= 1'b0;
    end else if (source_load) begin
      request_toggle <= ~request_toggle;
    end
  end

  clock_gate u_source_gate (
    .clk        (source_clk),
    .enable     (source_load),
    .test_enable(scan_en),
    .in_reset   (source_reset),
    .gated_clk  (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk) begin
    if (source_load) begin
      held_payload <= source_payload;
    end
  end

  // The toggles cross in three stages and the other domain's reset in two, so that a toggle
  // cleared by a reset is never seen before the reset itself.
  sync_bits #(.WIDTH(1), .STAGES(3)) u_acknowledge_sync (
    .clk(source_clk),
    .rst(source_reset),
    .d  (acknowledge_toggle),
    .q  (acknowledge_seen)
  );

  sync_bits #(.WIDTH(1), .STAGES(3)) u_request_sync (
    .clk(destination_clk),
    .rst(destination_reset),
    .d  (request_toggle),
    .q  (request_seen)
  );

  // take at the destination, never while the destination reset is asserted, which clears the request
  // synchronizer at once but the acknowledge toggle only at the next edge
  assign pending = request_seen ^ acknowledge_toggle;
  assign capture = pending & ~destination_valid & ~destination_reset;

  always_ff @(posedge destination_clk) begin
    if (destination_reset) begin
      destination_valid <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (destination_valid & destination_ready) begin
      destination_valid <= 1'b0;
      acknowledge_toggle <= ~acknowledge_toggle;
    end else if (capture) begin
      destination_valid <= 1'b1;
    end
  end

  clock_gate u_destination_gate (
    .clk        (destination_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .in_reset   (destination_reset),
    .gated_clk  (destination_gated_clk)
  );

  always_ff @(posedge destination_gated_clk) begin
    if (capture) begin
      destination_payload <= held_payload;
    end
  end

endmodule
