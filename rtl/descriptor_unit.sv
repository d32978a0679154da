// Descriptor unit
module descriptor_unit (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             window_reset,
  input  logic             fabric_running,
  input  logic [1:0]       response_error_toggle,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [63:0]      desc_data,
  output logic             desc_error,

  input  logic             slot_free,
  input  logic             window_done,
  output logic             window_claim,
  output logic [31:4]      window_prev_addr,
  output logic             window_describe,
  output logic [31:4]      window_cur_addr,
  output logic [31:4]      window_out_addr,

  output logic [15:4]      in_pitch,
  output logic [15:4]      out_pitch,
  output logic [11:0]      peak_threshold,
  output logic [15:0]      sad_threshold,
  output logic [4:0]       blend_static,
  output logic [4:0]       blend_motion,
  output logic [31:0][7:0] coefficients
);

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_WINDOW,
    PACKET_CONFIG
  } packet_t;

  logic [3:0]  beat_type;
  logic        type_window;
  logic        type_config;
  logic        type_clear;
  logic        type_unknown;
  logic        first_beat;
  logic        last_beat;
  logic        first_next;
  logic        stay;
  logic        slot_open;
  logic        ready_ahead;
  logic        accept;
  logic        data_clk;
  logic        windows_idle;
  logic [2:0]  beat;
  packet_t     packet;
  logic        discard;
  logic        error_event;
  logic        clear_event;
  logic        fabric_running_last;
  logic [1:0]  response_error_seen;
  logic [3:0]  in_flight;

  logic        held_valid;
  logic [63:0] held_data;
  packet_t     held_packet;
  logic [2:0]  held_beat;
  logic        held_discard;
  logic        config_load;
  logic [5:0]  config_clk;

  // decode the presented beat
  assign beat_type = desc_data[63:60];
  assign type_window = beat_type == 4'd1;
  assign type_config = beat_type == 4'd2;
  assign type_clear = beat_type == 4'd3;
  assign type_unknown = ~type_window & ~type_config & ~type_clear;
  assign first_beat = packet == PACKET_NONE;
  assign windows_idle = in_flight == 4'd0;

  // The port budgets leave time for neither desc_data nor the slot state to reach desc_ready, so
  // the ready is decided a cycle ahead into a register. A first beat whose type matters waits one
  // cycle, until its type is known, and a slot or window that frees up is seen a cycle late. A claim
  // in progress counts as a busy slot.
  assign last_beat = (packet == PACKET_WINDOW) | (beat == 3'd5);
  assign first_next = accept ? (first_beat ? ~(type_window | type_config) : last_beat) : first_beat;
  assign stay = desc_valid & ~accept;
  assign slot_open = slot_free & ~window_claim;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_ahead <= 1'b0;
    end else begin
      ready_ahead <= ~first_next
                   | (slot_open & windows_idle)
                   | (stay & ~(type_window & ~slot_open) & ~(type_config & ~windows_idle));
    end
  end

  assign desc_ready = ready_ahead & ~window_reset;
  assign accept = desc_valid & desc_ready;

  // follow the packet framing
  always_ff @(posedge clk) begin
    if (rst) begin
      packet <= PACKET_NONE;
      beat <= '0;
    end else if (accept) begin
      if (first_beat) begin
        if (type_window) begin
          packet <= PACKET_WINDOW;
          beat <= 3'd1;
        end else if (type_config) begin
          packet <= PACKET_CONFIG;
          beat <= 3'd1;
        end
      end else if (last_beat) begin
        packet <= PACKET_NONE;
        beat <= '0;
      end else begin
        beat <= beat + 3'd1;
      end
    end
  end

  // A window descriptor cut by a window reset is dropped when its last beat arrives.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else if (window_reset & (packet == PACKET_WINDOW)) begin
      discard <= 1'b1;
    end else if (accept) begin
      discard <= 1'b0;
    end
  end

  // collect error events
  assign clear_event = accept & first_beat & type_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      fabric_running_last <= 1'b0;
    end else begin
      fabric_running_last <= fabric_running;
    end
  end

  always_ff @(posedge clk) begin
    response_error_seen <= response_error_toggle;
  end

  assign error_event = (accept & first_beat & type_unknown)
                     | (fabric_running_last & ~fabric_running)
                     | (~window_reset & |(response_error_toggle ^ response_error_seen));

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_error <= 1'b0;
    end else if (error_event) begin
      desc_error <= 1'b1;
    end else if (clear_event) begin
      desc_error <= 1'b0;
    end
  end

  // count windows until their desc_done
  always_ff @(posedge clk) begin
    if (window_reset) begin
      in_flight <= '0;
    end else if (window_claim & ~window_done) begin
      in_flight <= in_flight + 4'd1;
    end else if (window_done & ~window_claim) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  // register the accepted beat
  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept & ~(first_beat & (type_clear | type_unknown));
    end
  end

  // Take the data only with an accepted beat, the only kind that held_valid marks
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data <= desc_data;
  end

  always_ff @(posedge clk) begin
    held_packet <= first_beat ? (type_window ? PACKET_WINDOW : PACKET_CONFIG) : packet;
    held_beat <= beat;
    held_discard <= discard | window_reset;
  end

  // hand window descriptors to the sequencer
  assign window_claim = held_valid & (held_packet == PACKET_WINDOW) & (held_beat == 3'd0) & ~window_reset;
  assign window_describe = held_valid & (held_packet == PACKET_WINDOW) & (held_beat == 3'd1) & ~held_discard & ~window_reset;
  assign window_prev_addr = held_data[31:4];
  assign window_cur_addr = held_data[31:4];
  assign window_out_addr = held_data[63:36];

  // load the configuration
  assign config_load = held_valid & (held_packet == PACKET_CONFIG);

  for (genvar group = 0; group < 6; group++) begin : g_config_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (config_load & (held_beat == 3'(group))),
      .test_enable(scan_en),
      .in_reset   (rst),
      .gated_clk  (config_clk[group])
    );
  end

  always_ff @(posedge config_clk[0]) begin
    if (rst) begin
      in_pitch <= 12'd120;
      out_pitch <= 12'd240;
    end else if (config_load & (held_beat == 3'd0)) begin
      in_pitch <= held_data[15:4];
      out_pitch <= held_data[31:20];
    end
  end

  always_ff @(posedge config_clk[1]) begin
    if (rst) begin
      peak_threshold <= 12'd0;
      sad_threshold <= 16'd2048;
      blend_static <= 5'd8;
      blend_motion <= 5'd8;
    end else if (config_load & (held_beat == 3'd1)) begin
      peak_threshold <= held_data[11:0];
      sad_threshold <= held_data[31:16];
      blend_static <= held_data[36:32];
      blend_motion <= held_data[44:40];
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_coefficients
    logic [7:0][7:0] held;

    always_ff @(posedge config_clk[group + 2]) begin
      if (rst) begin
        held <= {8{8'd255}};
      end else if (config_load & (held_beat == 3'(group + 2))) begin
        held <= held_data;
      end
    end

    assign coefficients[8*group +: 8] = held;
  end

endmodule
