// FFT pipeline with transpose RAM
module fft_pipeline #(
  parameter bit INVERSE = 1'b0,
  parameter int INPUT_PHASE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [4:0]  phase,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [23:0] in_data,
  output logic        out_valid,
  output logic        out_first,
  output logic [23:0] out_data,
  output logic        busy
);

  import sru_pkg::*;

  localparam int STAGES = 5;

  function automatic int stage_span(int index);
    return INVERSE ? (1 << index) : (16 >> index);
  endfunction

  // delay line, butterfly register and, from span 4 up, the multiplier
  function automatic int stage_latency(int span);
    return span + 1 + ((span >= 4) ? FFT_MULTIPLY_LATENCY : 0);
  endfunction

  function automatic int stage_offset(int index);
    int offset = INPUT_PHASE + 1;
    for (int i = 0; i < index; i++) begin
      offset += stage_latency(stage_span(i));
    end
    return offset;
  endfunction

  // pass timing, in cycles after the row pass's first sample
  localparam int CORE_LATENCY = stage_offset(STAGES) - INPUT_PHASE;
  localparam int PAD_LATENCY = FFT_LATENCY - CORE_LATENCY;
  localparam int RAM_READ_LATENCY = 2;
  localparam int PASS_CYCLES = COLUMN_OFFSET + PASS_SAMPLES;
  localparam int ROW_SAMPLES_END = PASS_SAMPLES - 1;
  localparam int COLLECT_START = CORE_LATENCY;
  localparam int COLLECT_END = CORE_LATENCY + PASS_SAMPLES - 1;
  localparam int WRITE_START = CORE_LATENCY + 4;
  localparam int WRITE_END = CORE_LATENCY + PASS_SAMPLES;
  localparam int READ_START = COLUMN_OFFSET - RAM_READ_LATENCY;
  localparam int READ_END = READ_START + PASS_SAMPLES - 1;
  localparam int OUTPUT_START = COLUMN_OFFSET + FFT_LATENCY;

  // The single RAM port cannot write and read in the same cycle, so the last row write must come before the
  // first column read.
  if (PAD_LATENCY < 1 || WRITE_END >= READ_START) begin : g_latency_check
    $error("fft_pipeline core latency does not fit FFT_LATENCY or COLUMN_OFFSET");
  end

  // pass counter
  logic        pass_clk;
  logic        pass_active;
  logic [11:0] pass_count;

  clock_gate u_pass_gate (
    .clk        (clk),
    .enable     (in_first | pass_active),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (pass_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_count <= 12'd0;
    end else if (in_first) begin
      pass_active <= 1'b1;
      pass_count <= 12'd1;
    end else begin
      pass_active <= pass_count != 12'(PASS_CYCLES - 1);
      pass_count <= pass_count + 12'd1;
    end
  end

  // decode the next cycle of the pass
  logic [11:0] upcoming;
  logic [11:0] write_offset;
  logic [11:0] read_offset;
  logic [11:0] lane_offset;
  logic        row_input;
  logic        collect_next;
  logic        write_next;
  logic        read_next;
  logic        column_next;
  logic        output_start;

  assign upcoming = pass_count + 12'd1;
  assign write_offset = upcoming - 12'(WRITE_START);
  assign read_offset = upcoming - 12'(READ_START);
  assign lane_offset = upcoming - 12'(COLUMN_OFFSET);

  assign row_input = pass_active && (pass_count <= 12'(ROW_SAMPLES_END));
  assign collect_next = pass_active && (upcoming >= 12'(COLLECT_START)) && (upcoming <= 12'(COLLECT_END));
  assign write_next = pass_active && (upcoming >= 12'(WRITE_START)) && (upcoming <= 12'(WRITE_END)) && (write_offset[1:0] == 2'd0);
  assign read_next = pass_active && (upcoming >= 12'(READ_START)) && (upcoming <= 12'(READ_END));
  assign column_next = pass_active && (upcoming >= 12'(COLUMN_OFFSET)) && (upcoming <= 12'(PASS_CYCLES - 1));
  assign output_start = pass_active && (upcoming == 12'(OUTPUT_START));

  // pass control registers
  logic collect_enable;
  logic column_select;
  logic ram_enable;
  logic ram_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      collect_enable <= 1'b0;
      column_select <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      collect_enable <= collect_next;
      column_select <= column_next;
      ram_enable <= write_next | read_next;
      ram_write <= write_next;
    end
  end

  // Row words go to ascending addresses. Column reads take word 8a + (b >> 2) for b = 0..31, a = 0..31.
  logic [7:0] ram_address;
  logic [1:0] lane;

  always_ff @(posedge clk) begin
    if (read_next) begin
      ram_address <= {read_offset[4:0], read_offset[9:7]};
    end else begin
      ram_address <= write_offset[9:2];
    end
    lane <= lane_offset[6:5];
  end

  // transpose RAM
  logic [95:0] collector;
  logic [95:0] ram_rdata;

  transpose_ram u_transpose_ram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (ram_enable),
    .we     (ram_write),
    .addr   (ram_address),
    .wdata  (collector),
    .rdata  (ram_rdata)
  );

  // core input
  logic [23:0] column_sample;
  logic [23:0] stage_data [STAGES + 1];

  always_comb begin
    case (lane)
      2'd0: column_sample = ram_rdata[23:0];
      2'd1: column_sample = ram_rdata[47:24];
      2'd2: column_sample = ram_rdata[71:48];
      default: column_sample = ram_rdata[95:72];
    endcase
  end

  always_ff @(posedge clk) begin
    if (column_select) begin
      stage_data[0] <= column_sample;
    end else begin
      stage_data[0] <= in_data;
    end
  end

  // radix-2 stages
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    if (INVERSE) begin : g_inverse
      fft_dit_stage #(
        .SPAN        (stage_span(s)),
        .INPUT_OFFSET(stage_offset(s))
      ) u_stage (
        .clk     (clk),
        .phase   (phase),
        .in_data (stage_data[s]),
        .out_data(stage_data[s + 1])
      );
    end else begin : g_forward
      fft_dif_stage #(
        .SPAN        (stage_span(s)),
        .INPUT_OFFSET(stage_offset(s))
      ) u_stage (
        .clk     (clk),
        .phase   (phase),
        .in_data (stage_data[s]),
        .out_data(stage_data[s + 1])
      );
    end
  end

  // collect four row samples for each RAM word, lane 0 first
  logic collect_clk;

  clock_gate u_collect_gate (
    .clk        (clk),
    .enable     (collect_enable),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    collector <= {stage_data[STAGES], collector[95:24]};
  end

  // pad the column output to the fixed latency
  logic [23:0] pad [PAD_LATENCY];

  always_ff @(posedge clk) begin
    pad[0] <= stage_data[STAGES];
    for (int i = 1; i < PAD_LATENCY; i++) begin
      pad[i] <= pad[i - 1];
    end
  end

  assign out_data = pad[PAD_LATENCY - 1];

  // Count the column output apart from the pass, because the next row pass may start before the output ends.
  logic       output_clk;
  logic       output_active;
  logic [9:0] output_count;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_start | output_active),
    .test_enable(scan_en),
    .in_reset   (rst),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      output_active <= 1'b0;
      output_count <= 10'd0;
      out_first <= 1'b0;
    end else if (output_start) begin
      output_active <= 1'b1;
      output_count <= 10'd0;
      out_first <= 1'b1;
    end else begin
      output_active <= output_count != 10'(PASS_SAMPLES - 1);
      output_count <= output_count + 10'd1;
      out_first <= 1'b0;
    end
  end

  assign out_valid = output_active;
  assign busy = pass_active | output_active;

  // stream checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      first_off_phase: assert (!in_first || (phase == 5'(INPUT_PHASE)));
      first_during_pass: assert (!(in_first && pass_active));
      first_not_valid: assert (!in_first || in_valid);
      sample_missing: assert (!row_input || in_valid);
      sample_outside_pass: assert (!in_valid || in_first || row_input);
    end
  end

endmodule
