// Tuxford-SRU top level
module tuxford_sru
  import sru_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  output logic        desc_done,
  output logic        desc_error,

  output logic [31:0] axi_rd_araddr,
  output logic [7:0]  axi_rd_arlen,
  output logic [2:0]  axi_rd_arsize,
  output logic [1:0]  axi_rd_arburst,
  output logic        axi_rd_arvalid,
  input  logic        axi_rd_arready,
  input  logic [63:0] axi_rd_rdata,
  input  logic [1:0]  axi_rd_rresp,
  input  logic        axi_rd_rlast,
  input  logic        axi_rd_rvalid,
  output logic        axi_rd_rready,

  output logic [31:0] axi_wr_awaddr,
  output logic [7:0]  axi_wr_awlen,
  output logic [2:0]  axi_wr_awsize,
  output logic [1:0]  axi_wr_awburst,
  output logic        axi_wr_awvalid,
  input  logic        axi_wr_awready,
  output logic [63:0] axi_wr_wdata,
  output logic [7:0]  axi_wr_wstrb,
  output logic        axi_wr_wlast,
  output logic        axi_wr_wvalid,
  input  logic        axi_wr_wready,
  input  logic [1:0]  axi_wr_bresp,
  input  logic        axi_wr_bvalid,
  output logic        axi_wr_bready
);

  if (PIPELINES != 2 && PIPELINES != 3) begin : g_pipelines_check
    $error("tuxford_sru supports PIPELINES = 2 or 3 only");
  end

  // The inverse pipeline's input phase is the same whichever pass of a window feeds it.
  if (PASS_PERIOD % 32 != 0) begin : g_pass_phase_check
    $error("tuxford_sru needs a pass period that is a multiple of the 32-cycle phase");
  end

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // resets of the two domains
  logic core_reset;
  logic fabric_reset;
  logic core_logic_reset;
  logic fabric_logic_reset;
  logic window_reset;
  logic link_reset;
  logic core_running;
  logic fabric_running;
  logic fabric_ready;
  logic fabric_ready_seen;
  logic drain;

  reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .test_mode(test_mode),
    .rst      (core_reset)
  );

  reset_sync u_fabric_reset_sync (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .test_mode(test_mode),
    .rst      (fabric_reset)
  );

  // The synchronizer outputs assert without a clock edge and only close the handshake outputs and
  // tell the other domain. Registered copies reset the logic, so that the asynchronous assertion
  // never has to reach thousands of register inputs within a cycle.
  always_ff @(posedge core_clk) begin
    core_logic_reset <= core_reset;
  end

  always_ff @(posedge fabric_clk) begin
    fabric_logic_reset <= fabric_reset;
  end

  // Clear this domain's synchronizers only from the edge that raises the registered copy, so never
  // before the logic that reads them is in reset, and release them with the synchronizer output, a
  // cycle ahead of the logic.
  logic core_sync_reset;
  logic fabric_sync_reset;

  assign core_sync_reset = core_reset & core_logic_reset;
  assign fabric_sync_reset = fabric_reset & fabric_logic_reset;

  sync_bits #(.WIDTH(1), .STAGES(2)) u_core_running_sync (
    .clk(fabric_clk),
    .rst(fabric_sync_reset),
    .d  (~core_reset),
    .q  (core_running)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_fabric_running_sync (
    .clk(core_clk),
    .rst(core_sync_reset),
    .d  (~fabric_reset),
    .q  (fabric_running)
  );

  sync_bits #(.WIDTH(1), .STAGES(2)) u_fabric_ready_sync (
    .clk(core_clk),
    .rst(core_sync_reset),
    .d  (fabric_ready),
    .q  (fabric_ready_seen)
  );

  assign window_reset = core_logic_reset | ~fabric_ready_seen;
  assign link_reset = fabric_logic_reset | ~core_running;

  // The fabric side reports ready once the core runs and every burst issued before is drained.
  logic read_idle;
  logic write_idle;

  always_ff @(posedge fabric_clk) begin
    if (link_reset) begin
      fabric_ready <= 1'b0;
    end else if (read_idle & write_idle) begin
      fabric_ready <= 1'b1;
    end
  end

  assign drain = link_reset | ~fabric_ready;

  // global phase
  logic [4:0] phase;

  always_ff @(posedge core_clk) begin
    if (window_reset) begin
      phase <= '0;
    end else begin
      phase <= phase + 5'd1;
    end
  end

  // events from the fabric side
  logic       write_done_toggle;
  logic [1:0] error_toggle;
  logic       write_done_seen;
  logic [1:0] error_seen;

  sync_bits #(.WIDTH(3), .STAGES(3)) u_event_sync (
    .clk(core_clk),
    .rst(window_reset),
    .d  ({write_done_toggle, error_toggle}),
    .q  ({write_done_seen, error_seen})
  );

  // descriptors and configuration
  logic                 slot_free;
  logic                 window_claim;
  logic [31:4]          window_prev_addr;
  logic                 window_describe;
  logic [31:4]          window_cur_addr;
  logic [31:4]          window_out_addr;
  logic [15:4]          in_pitch;
  logic [15:4]          out_pitch;
  logic [11:0]          peak_threshold;
  logic [15:0]          sad_threshold;
  logic [4:0]           blend_static;
  logic [4:0]           blend_motion;
  logic [31:0][7:0]     coefficients;

  logic                 descriptor_ready;

  descriptor_unit u_descriptor_unit (
    .clk                  (core_clk),
    .rst                  (core_logic_reset),
    .scan_en              (scan_en),
    .window_reset         (window_reset),
    .fabric_running       (fabric_running),
    .response_error_toggle(error_seen),
    .desc_valid           (desc_valid),
    .desc_ready           (descriptor_ready),
    .desc_data            (desc_data),
    .desc_error           (desc_error),
    .slot_free            (slot_free),
    .window_done          (desc_done),
    .window_claim         (window_claim),
    .window_prev_addr     (window_prev_addr),
    .window_describe      (window_describe),
    .window_cur_addr      (window_cur_addr),
    .window_out_addr      (window_out_addr),
    .in_pitch             (in_pitch),
    .out_pitch            (out_pitch),
    .peak_threshold       (peak_threshold),
    .sad_threshold        (sad_threshold),
    .blend_static         (blend_static),
    .blend_motion         (blend_motion),
    .coefficients         (coefficients)
  );

  assign desc_ready = descriptor_ready & ~core_reset;

  // window sequencer
  logic [SLOTS-1:0]     fetch_owned;
  logic [SLOTS-1:0]     window_owned;
  logic [SLOTS-1:0]     test_owned;
  logic                 read_request_valid;
  logic                 read_request_ready;
  logic [67:0]          read_request;
  logic                 write_request_valid;
  logic                 write_request_ready;
  logic [39:0]          write_request;
  logic                 fetch_done;
  logic [1:0]           fetch_done_slot;
  logic                 forward_request;
  logic [1:0]           forward_slot;
  logic                 forward_second;
  logic                 forward_started;
  logic                 refine_done;
  logic [3:0]           vector_valid;
  logic [3:0][7:0]      vector_x;
  logic [3:0][7:0]      vector_y;
  logic                 test_start;
  logic [1:0]           test_slot;
  logic [SLOTS-1:0]     test_select;
  logic [3:0]           test_peak_valid;
  logic [3:0][7:0]      test_vector_x;
  logic [3:0][7:0]      test_vector_y;
  logic                 test_done;
  logic                 fusion_start;
  logic                 fusion_last_read;
  logic                 fusion_done;

  window_sequencer u_window_sequencer (
    .clk                (core_clk),
    .rst                (window_reset),
    .scan_en            (scan_en),
    .slot_free          (slot_free),
    .fetch_owned        (fetch_owned),
    .window_owned       (window_owned),
    .test_owned         (test_owned),
    .window_claim       (window_claim),
    .window_prev_addr   (window_prev_addr),
    .window_describe    (window_describe),
    .window_cur_addr    (window_cur_addr),
    .window_out_addr    (window_out_addr),
    .in_pitch           (in_pitch),
    .out_pitch          (out_pitch),
    .read_request_valid (read_request_valid),
    .read_request_ready (read_request_ready),
    .read_request       (read_request),
    .write_request_valid(write_request_valid),
    .write_request_ready(write_request_ready),
    .write_request      (write_request),
    .fetch_done         (fetch_done),
    .fetch_slot         (fetch_done_slot),
    .forward_request    (forward_request),
    .forward_slot       (forward_slot),
    .forward_second     (forward_second),
    .forward_started    (forward_started),
    .peak_done          (refine_done),
    .vector_valid       (vector_valid),
    .vector_x           (vector_x),
    .vector_y           (vector_y),
    .test_start         (test_start),
    .test_slot          (test_slot),
    .test_select        (test_select),
    .test_peak_valid    (test_peak_valid),
    .test_vector_x      (test_vector_x),
    .test_vector_y      (test_vector_y),
    .test_done          (test_done),
    .fusion_start       (fusion_start),
    .fusion_last_read   (fusion_last_read),
    .fusion_done        (fusion_done),
    .write_done_toggle  (write_done_seen),
    .desc_done          (desc_done)
  );

  // requests to the fabric side
  logic        read_take_valid;
  logic        read_take_ready;
  logic [67:0] read_take;
  logic        write_take_valid;
  logic        write_take_ready;
  logic [39:0] write_take;

  cdc_request #(.WIDTH(68)) u_read_request (
    .scan_en            (scan_en),
    .source_clk         (core_clk),
    .source_reset       (window_reset),
    .source_valid       (read_request_valid),
    .source_ready       (read_request_ready),
    .source_payload     (read_request),
    .destination_clk    (fabric_clk),
    .destination_reset  (link_reset),
    .destination_valid  (read_take_valid),
    .destination_ready  (read_take_ready),
    .destination_payload(read_take)
  );

  cdc_request #(.WIDTH(40)) u_write_request (
    .scan_en            (scan_en),
    .source_clk         (core_clk),
    .source_reset       (window_reset),
    .source_valid       (write_request_valid),
    .source_ready       (write_request_ready),
    .source_payload     (write_request),
    .destination_clk    (fabric_clk),
    .destination_reset  (link_reset),
    .destination_valid  (write_take_valid),
    .destination_ready  (write_take_ready),
    .destination_payload(write_take)
  );

  // read data, fabric to core
  logic        read_fifo_write;
  logic [63:0] read_fifo_data;
  logic        read_fifo_full;
  logic        read_fifo_read;
  logic        read_fifo_empty;
  logic        read_fifo_valid;
  logic [63:0] read_fifo_word;

  async_fifo u_read_fifo (
    .scan_en     (scan_en),
    .write_clk   (fabric_clk),
    .write_reset (link_reset),
    .write_enable(read_fifo_write),
    .write_data  (read_fifo_data),
    .full        (read_fifo_full),
    .read_clk    (core_clk),
    .read_reset  (window_reset),
    .read_enable (read_fifo_read),
    .empty       (read_fifo_empty),
    .read_valid  (read_fifo_valid),
    .read_data   (read_fifo_word)
  );

  // output data, core to fabric
  logic        write_fifo_write;
  logic [63:0] write_fifo_data;
  logic        write_fifo_full;
  logic        write_fifo_read;
  logic        write_fifo_empty;
  logic        write_fifo_valid;
  logic [63:0] write_fifo_word;

  async_fifo u_write_fifo (
    .scan_en     (scan_en),
    .write_clk   (core_clk),
    .write_reset (window_reset),
    .write_enable(write_fifo_write),
    .write_data  (write_fifo_data),
    .full        (write_fifo_full),
    .read_clk    (fabric_clk),
    .read_reset  (link_reset),
    .read_enable (write_fifo_read),
    .empty       (write_fifo_empty),
    .read_valid  (write_fifo_valid),
    .read_data   (write_fifo_word)
  );

  // AXI masters, their handshake outputs closed at once by the fabric reset
  logic arvalid;
  logic rready;
  logic awvalid;
  logic wvalid;
  logic bready;

  assign axi_rd_arvalid = arvalid & ~fabric_reset;
  assign axi_rd_rready = rready & ~fabric_reset;
  assign axi_wr_awvalid = awvalid & ~fabric_reset;
  assign axi_wr_wvalid = wvalid & ~fabric_reset;
  assign axi_wr_bready = bready & ~fabric_reset;

  axi_read_master u_axi_read_master (
    .clk           (fabric_clk),
    .rst           (fabric_logic_reset),
    .scan_en       (scan_en),
    .drain         (drain),
    .request_valid (read_take_valid),
    .request_ready (read_take_ready),
    .request       (read_take),
    .axi_rd_araddr (axi_rd_araddr),
    .axi_rd_arlen  (axi_rd_arlen),
    .axi_rd_arsize (axi_rd_arsize),
    .axi_rd_arburst(axi_rd_arburst),
    .axi_rd_arvalid(arvalid),
    .axi_rd_arready(axi_rd_arready),
    .axi_rd_rdata  (axi_rd_rdata),
    .axi_rd_rresp  (axi_rd_rresp),
    .axi_rd_rlast  (axi_rd_rlast),
    .axi_rd_rvalid (axi_rd_rvalid),
    .axi_rd_rready (rready),
    .fifo_write    (read_fifo_write),
    .fifo_data     (read_fifo_data),
    .fifo_full     (read_fifo_full),
    .idle          (read_idle),
    .error_toggle  (error_toggle[0])
  );

  axi_write_master u_axi_write_master (
    .clk           (fabric_clk),
    .rst           (fabric_logic_reset),
    .scan_en       (scan_en),
    .drain         (drain),
    .request_valid (write_take_valid),
    .request_ready (write_take_ready),
    .request       (write_take),
    .axi_wr_awaddr (axi_wr_awaddr),
    .axi_wr_awlen  (axi_wr_awlen),
    .axi_wr_awsize (axi_wr_awsize),
    .axi_wr_awburst(axi_wr_awburst),
    .axi_wr_awvalid(awvalid),
    .axi_wr_awready(axi_wr_awready),
    .axi_wr_wdata  (axi_wr_wdata),
    .axi_wr_wstrb  (axi_wr_wstrb),
    .axi_wr_wlast  (axi_wr_wlast),
    .axi_wr_wvalid (wvalid),
    .axi_wr_wready (axi_wr_wready),
    .axi_wr_bresp  (axi_wr_bresp),
    .axi_wr_bvalid (axi_wr_bvalid),
    .axi_wr_bready (bready),
    .fifo_empty    (write_fifo_empty),
    .fifo_read     (write_fifo_read),
    .fifo_valid    (write_fifo_valid),
    .fifo_data     (write_fifo_word),
    .idle          (write_idle),
    .error_toggle  (error_toggle[1]),
    .done_toggle   (write_done_toggle)
  );

  // tile fetch
  logic        fetch_write;
  logic [1:0]  fetch_slot;
  logic [7:0]  fetch_addr;
  logic [63:0] fetch_data;

  tile_fetch u_tile_fetch (
    .clk         (core_clk),
    .rst         (window_reset),
    .scan_en     (scan_en),
    .fifo_empty  (read_fifo_empty),
    .fifo_read   (read_fifo_read),
    .fifo_valid  (read_fifo_valid),
    .fifo_data   (read_fifo_word),
    .write_enable(fetch_write),
    .write_slot  (fetch_slot),
    .write_addr  (fetch_addr),
    .write_data  (fetch_data),
    .fetch_done  (fetch_done),
    .done_slot   (fetch_done_slot)
  );

  // window function
  logic        window_read;
  logic [1:0]  window_slot;
  logic [3:0]  window_select;
  logic [7:0]  window_addr;
  logic [63:0] window_word;
  logic        pipe_in_valid [PIPELINES];
  logic        pipe_in_first [PIPELINES];
  logic [23:0] pipe_in_data [PIPELINES];
  logic        pipe_out_valid [PIPELINES];
  logic        pipe_out_first [PIPELINES];
  logic [23:0] pipe_out_data [PIPELINES];
  logic        pipe_busy [PIPELINES];
  logic        prev_valid;
  logic        prev_first;
  logic [23:0] prev_data;
  logic        cur_valid;
  logic        cur_first;
  logic [23:0] cur_data;

  window_function u_window_function (
    .clk          (core_clk),
    .rst          (window_reset),
    .scan_en      (scan_en),
    .phase        (phase),
    .start_request(forward_request),
    .start_slot   (forward_slot),
    .start_second (forward_second),
    .started      (forward_started),
    .read_slot    (window_slot),
    .read_select  (window_select),
    .coefficients (coefficients),
    .rd_enable    (window_read),
    .rd_addr      (window_addr),
    .rd_data      (window_word),
    .prev_valid   (prev_valid),
    .prev_first   (prev_first),
    .prev_data    (prev_data),
    .cur_valid    (cur_valid),
    .cur_first    (cur_first),
    .cur_data     (cur_data)
  );

  assign pipe_in_valid[0] = prev_valid;
  assign pipe_in_first[0] = prev_first;
  assign pipe_in_data[0] = prev_data;

  // transforms
  for (genvar index = 0; index < PIPELINES; index++) begin : g_pipeline
    localparam bit INVERSE = index == PIPELINES - 1;

    fft_pipeline #(
      .INVERSE    (INVERSE),
      .INPUT_PHASE(INVERSE ? INVERSE_INPUT_PHASE : FORWARD_INPUT_PHASE)
    ) u_fft (
      .clk      (core_clk),
      .rst      (window_reset),
      .scan_en  (scan_en),
      .phase    (phase),
      .in_valid (pipe_in_valid[index]),
      .in_first (pipe_in_first[index]),
      .in_data  (pipe_in_data[index]),
      .out_valid(pipe_out_valid[index]),
      .out_first(pipe_out_first[index]),
      .out_data (pipe_out_data[index]),
      .busy     (pipe_busy[index])
    );
  end

  // Spectra into the cross-power unit. With three pipelines, each forward pipeline gives one. With two,
  // pipeline 0 gives both in turn, and the spectrum buffer holds the previous tile's until the current
  // tile's leaves.
  logic        spectrum_a_valid;
  logic        spectrum_a_first;
  logic [23:0] spectrum_a_data;
  logic        spectrum_b_valid;
  logic        spectrum_b_first;
  logic [23:0] spectrum_b_data;

  if (PIPELINES == 2) begin : g_spectrum
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_addr;
    logic [95:0] ram_wdata;
    logic [95:0] ram_rdata;

    spectrum_buffer u_spectrum_buffer (
      .clk       (core_clk),
      .rst       (window_reset),
      .scan_en   (scan_en),
      .in_valid  (pipe_out_valid[0]),
      .in_first  (pipe_out_first[0]),
      .in_data   (pipe_out_data[0]),
      .ram_enable(ram_enable),
      .ram_write (ram_write),
      .ram_addr  (ram_addr),
      .ram_wdata (ram_wdata),
      .ram_rdata (ram_rdata),
      .a_valid   (spectrum_a_valid),
      .a_first   (spectrum_a_first),
      .a_data    (spectrum_a_data),
      .b_valid   (spectrum_b_valid),
      .b_first   (spectrum_b_first),
      .b_data    (spectrum_b_data)
    );

    transpose_ram u_spectrum_ram (
      .clk    (core_clk),
      .scan_en(scan_en),
      .ce     (ram_enable),
      .we     (ram_write),
      .addr   (ram_addr),
      .wdata  (ram_wdata),
      .rdata  (ram_rdata)
    );
  end else begin : g_forward_pair
    assign pipe_in_valid[1] = cur_valid;
    assign pipe_in_first[1] = cur_first;
    assign pipe_in_data[1] = cur_data;
    assign spectrum_a_valid = pipe_out_valid[0];
    assign spectrum_a_first = pipe_out_first[0];
    assign spectrum_a_data = pipe_out_data[0];
    assign spectrum_b_valid = pipe_out_valid[1];
    assign spectrum_b_first = pipe_out_first[1];
    assign spectrum_b_data = pipe_out_data[1];
  end

  cross_power u_cross_power (
    .clk      (core_clk),
    .rst      (window_reset),
    .scan_en  (scan_en),
    .a_valid  (spectrum_a_valid),
    .a_first  (spectrum_a_first),
    .a_data   (spectrum_a_data),
    .b_valid  (spectrum_b_valid),
    .b_first  (spectrum_b_first),
    .b_data   (spectrum_b_data),
    .out_valid(pipe_in_valid[PIPELINES-1]),
    .out_first(pipe_in_first[PIPELINES-1]),
    .out_data (pipe_in_data[PIPELINES-1])
  );

  // peaks
  logic             tracker_done;
  logic [3:0]       peak_valid;
  logic [3:0][4:0]  peak_x;
  logic [3:0][4:0]  peak_y;
  logic [3:0][11:0] peak_center;
  logic [3:0][11:0] peak_left;
  logic [3:0][11:0] peak_right;
  logic [3:0][11:0] peak_up;
  logic [3:0][11:0] peak_down;

  peak_tracker u_peak_tracker (
    .clk           (core_clk),
    .rst           (window_reset),
    .scan_en       (scan_en),
    .in_valid      (pipe_out_valid[PIPELINES-1]),
    .in_first      (pipe_out_first[PIPELINES-1]),
    .in_data       (pipe_out_data[PIPELINES-1]),
    .peak_threshold(peak_threshold),
    .done          (tracker_done),
    .peak_valid    (peak_valid),
    .peak_x        (peak_x),
    .peak_y        (peak_y),
    .peak_center   (peak_center),
    .peak_left     (peak_left),
    .peak_right    (peak_right),
    .peak_up       (peak_up),
    .peak_down     (peak_down)
  );

  peak_refine u_peak_refine (
    .clk         (core_clk),
    .rst         (window_reset),
    .scan_en     (scan_en),
    .start       (tracker_done),
    .peak_valid  (peak_valid),
    .peak_x      (peak_x),
    .peak_y      (peak_y),
    .peak_center (peak_center),
    .peak_left   (peak_left),
    .peak_right  (peak_right),
    .peak_up     (peak_up),
    .peak_down   (peak_down),
    .done        (refine_done),
    .vector_valid(vector_valid),
    .vector_x    (vector_x),
    .vector_y    (vector_y)
  );

  // candidate test and fusion
  logic            test_read;
  logic [7:0]      test_addr;
  logic            test_busy;
  logic [3:0][7:0] choice_x;
  logic [3:0][7:0] choice_y;
  logic [3:0]      use_mc;
  logic            fusion_read;
  logic [7:0]      fusion_addr;
  logic            fusion_busy;
  logic [63:0]     test_word;

  candidate_test u_candidate_test (
    .clk          (core_clk),
    .rst          (window_reset),
    .scan_en      (scan_en),
    .start        (test_start),
    .peak_valid   (test_peak_valid),
    .peak_vector_x(test_vector_x),
    .peak_vector_y(test_vector_y),
    .sad_threshold(sad_threshold),
    .rd_enable    (test_read),
    .rd_addr      (test_addr),
    .rd_data      (test_word),
    .done         (test_done),
    .busy         (test_busy),
    .choice_x     (choice_x),
    .choice_y     (choice_y),
    .use_mc       (use_mc)
  );

  fusion u_fusion (
    .clk         (core_clk),
    .rst         (window_reset),
    .scan_en     (scan_en),
    .start       (fusion_start),
    .choice_x    (choice_x),
    .choice_y    (choice_y),
    .use_mc      (use_mc),
    .blend_static(blend_static),
    .blend_motion(blend_motion),
    .rd_enable   (fusion_read),
    .rd_addr     (fusion_addr),
    .rd_data     (test_word),
    .out_valid   (write_fifo_write),
    .out_ready   (~write_fifo_full),
    .out_data    (write_fifo_data),
    .last_read   (fusion_last_read),
    .done        (fusion_done),
    .busy        (fusion_busy)
  );

  // Tile slots. Each port is driven by the unit that owns the slot in its current state.
  logic [63:0] slot_word [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic       fetch_hit;
    logic       window_hit;
    logic       test_hit;
    logic       fusion_hit;
    logic       enable;
    logic [7:0] addr;

    assign fetch_hit = fetch_owned[slot] & fetch_write & (fetch_slot == 2'(slot));
    assign window_hit = window_owned[slot] & window_read & (window_slot == 2'(slot));
    assign test_hit = test_owned[slot] & test_read & (test_slot == 2'(slot));
    assign fusion_hit = test_owned[slot] & fusion_read & (test_slot == 2'(slot));
    assign enable = fetch_hit | window_hit | test_hit | fusion_hit;
    assign addr = ({8{fetch_hit}} & fetch_addr)
                | ({8{window_hit}} & window_addr)
                | ({8{test_hit}} & test_addr)
                | ({8{fusion_hit}} & fusion_addr);

    tile_ram u_tile_ram (
      .clk    (core_clk),
      .scan_en(scan_en),
      .ce     (enable),
      .we     (fetch_hit),
      .addr   (addr),
      .wdata  (fetch_data),
      .rdata  (slot_word[slot])
    );
  end

  // return the read words by one-hot selects
  always_comb begin
    window_word = '0;
    test_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      window_word = window_word | ({64{window_select[slot]}} & slot_word[slot]);
      test_word = test_word | ({64{test_select[slot]}} & slot_word[slot]);
    end
  end

endmodule
