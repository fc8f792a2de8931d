// Lohja-DEMOD top level

module lohja_demod #(
  parameter int DSP_WIDTH = 11
) (
  // lanes, west
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic [20:0] rx_data0,
  input  logic [20:0] rx_data1,
  input  logic [20:0] rx_data2,

  // core, south
  input  logic        core_clk,
  input  logic        core_rst_n,

  // byte output, east
  output logic [7:0]  byte_data,
  output logic        byte_valid,
  input  logic        byte_ready,

  // register ring, north
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_frame,
  output logic [15:0] ring_out_data,
  output logic        ring_out_frame,

  // test, south
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int W = DSP_WIDTH;

  logic [2:0]        rx_clk;
  logic [2:0]        rx_rst_n;
  logic [2:0][20:0]  rx_data;

  assign rx_clk   = {rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data  = {rx_data2, rx_data1, rx_data0};

  // Chains are stitched after placement, so the RTL leaves the outputs low.
  assign scan_out = '0;

  // clock roots
  logic       core_root_clk;
  logic       ring_root_clk;
  logic [2:0] rx_root_clk;

  clock_mux u_core_clock_mux (
    .functional_clk(core_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .clk           (core_root_clk)
  );

  clock_mux u_ring_clock_mux (
    .functional_clk(ring_clk),
    .test_clk      (test_clk),
    .test_mode     (test_mode),
    .clk           (ring_root_clk)
  );

  // core resets and always-on clocks
  logic core_sync_clk;
  logic core_registers_clk;
  logic core_rst_sync_n;
  logic run;

  clock_gate u_core_sync_gate (
    .clk        (core_root_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (core_sync_clk)
  );

  clock_gate u_core_registers_gate (
    .clk        (core_root_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (core_registers_clk)
  );

  reset_sync u_core_reset_sync (
    .clk        (core_sync_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_sync_n)
  );

  // lane capture and front end
  logic [2:0]        rx_gated_clk;
  logic [2:0]        rx_rst_sync_n;
  logic [2:0][3:0]   write_pointer;
  logic [2:0][3:0]   read_pointer;
  logic [2:0][167:0] buffer_data;
  logic [2:0]        lane_clear;
  logic [2:0]        frontend_clk;
  logic [10:0]       blank_threshold;

  logic [2:0]        sample_valid;
  logic [2:0][7:0]   sample_index;
  logic [2:0][9:0]   sample_i;
  logic [2:0][9:0]   sample_q;
  logic [2:0]        sample_blanked;
  logic [2:0]        symbol_training;
  logic [2:0]        symbol_abort;
  logic [2:0]        blank_event;
  logic [2:0]        align_error_event;
  logic [2:0]        lane_quiet;
  logic [2:0]        symbol_open;
  logic              restart;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    logic rx_async_rst_n;
    logic rx_clear_n;

    clock_mux u_rx_clock_mux (
      .functional_clk(rx_clk[lane]),
      .test_clk      (test_clk),
      .test_mode     (test_mode),
      .clk           (rx_root_clk[lane])
    );

    clock_gate u_rx_gate (
      .clk        (rx_root_clk[lane]),
      .enable     (1'b1),
      .test_enable(scan_en),
      .gated_clk  (rx_gated_clk[lane])
    );

    // A core reset clears the capture side too, so both ends of the buffer restart together.
    assign rx_async_rst_n = rx_rst_n[lane] & core_rst_n;

    reset_sync u_rx_reset_sync (
      .clk        (rx_gated_clk[lane]),
      .async_rst_n(rx_async_rst_n),
      .test_mode  (test_mode),
      .rst_n      (rx_rst_sync_n[lane])
    );

    // Both edges of a lane reset are synchronized into the core, so the shared deskew never sees a
    // lane's outputs change at an arbitrary time.
    sync_2ff u_lane_clear_sync (
      .clk     (core_sync_clk),
      .rst_n   (core_rst_sync_n),
      .async_in(rx_rst_n[lane]),
      .sync_out(rx_clear_n)
    );

    assign lane_clear[lane] = ~rx_clear_n;

    lane_capture u_capture (
      .clk          (rx_gated_clk[lane]),
      .rst_n        (rx_rst_sync_n[lane]),
      .rx_data      (rx_data[lane]),
      .read_pointer (read_pointer[lane]),
      .write_pointer(write_pointer[lane]),
      .buffer_data  (buffer_data[lane])
    );

    // A lane reset while the data path stands must still clear the read side, because the capture
    // side restarts its pointer at once.
    clock_gate u_frontend_gate (
      .clk        (core_root_clk),
      .enable     (run | lane_clear[lane]),
      .test_enable(scan_en),
      .gated_clk  (frontend_clk[lane])
    );

    lane_frontend u_frontend (
      .clk              (frontend_clk[lane]),
      .rst_n            (core_rst_sync_n),
      .lane_clear       (lane_clear[lane]),
      .restart          (restart),
      .write_pointer    (write_pointer[lane]),
      .buffer_data      (buffer_data[lane]),
      .read_pointer     (read_pointer[lane]),
      .blank_threshold  (blank_threshold),
      .sample_valid     (sample_valid[lane]),
      .sample_index     (sample_index[lane]),
      .sample_i         (sample_i[lane]),
      .sample_q         (sample_q[lane]),
      .sample_blanked   (sample_blanked[lane]),
      .symbol_training  (symbol_training[lane]),
      .symbol_abort     (symbol_abort[lane]),
      .blank_event      (blank_event[lane]),
      .align_error_event(align_error_event[lane]),
      .quiet            (lane_quiet[lane]),
      .symbol_open      (symbol_open[lane])
    );
  end

  // deskew
  logic       deskew_clk;
  logic       fft_in_first;
  logic       fft_in_valid;
  logic [9:0] fft_in_i;
  logic [9:0] fft_in_q;
  logic [6:0] fft_in_tag;
  logic       group_start;
  logic       half_free;
  logic       copy_point;
  logic [2:0] discard_event;
  logic       drop_event;
  logic       stream_idle;
  logic       lost_event;

  clock_gate u_deskew_gate (
    .clk        (core_root_clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (deskew_clk)
  );

  deskew u_deskew (
    .clk            (deskew_clk),
    .root_clk       (core_root_clk),
    .run            (run),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .lane_clear     (lane_clear),
    .restart        (restart),
    .symbol_open    (symbol_open),
    .sample_valid   (sample_valid),
    .sample_index   (sample_index),
    .sample_i       (sample_i),
    .sample_q       (sample_q),
    .sample_blanked (sample_blanked),
    .symbol_training(symbol_training),
    .symbol_abort   (symbol_abort),
    .fft_in_first   (fft_in_first),
    .fft_in_valid   (fft_in_valid),
    .fft_in_i       (fft_in_i),
    .fft_in_q       (fft_in_q),
    .fft_in_tag     (fft_in_tag),
    .group_start    (group_start),
    .half_free      (half_free),
    .copy_point     (copy_point),
    .discard_event  (discard_event),
    .drop_event     (drop_event),
    .lane_quiet     (lane_quiet),
    .stream_idle    (stream_idle),
    .lost_event     (lost_event)
  );

  // A lost symbol breaks the code's trellis, so the decoder abandons the frame behind the groups
  // already started.
  logic stream_gap;

  assign stream_gap = drop_event | (|discard_event) | restart | lost_event;

  // FFT
  logic         fft_clk;
  logic         fft_out_first;
  logic         fft_out_valid;
  logic [7:0]   fft_out_bin;
  logic [W-1:0] fft_out_i;
  logic [W-1:0] fft_out_q;
  logic [6:0]   fft_out_tag;

  clock_gate u_fft_gate (
    .clk        (core_root_clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (fft_clk)
  );

  fft256 #(
    .WIDTH(W)
  ) u_fft (
    .clk      (fft_clk),
    .root_clk (core_root_clk),
    .run      (run),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .in_first (fft_in_first),
    .in_valid (fft_in_valid),
    .in_i     (fft_in_i),
    .in_q     (fft_in_q),
    .in_tag   (fft_in_tag),
    .out_first(fft_out_first),
    .out_valid(fft_out_valid),
    .out_bin  (fft_out_bin),
    .out_i    (fft_out_i),
    .out_q    (fft_out_q),
    .out_tag  (fft_out_tag)
  );

  // equalizer
  logic       equalizer_clk;
  logic [3:0] weight_shift;
  logic [3:0] reliability_shift;
  logic       soft_valid;
  logic [1:0] soft_lane;
  logic [7:0] soft_index;
  logic [3:0] soft_i;
  logic [3:0] soft_q;
  logic       group_end;
  logic [1:0] group_kind;
  logic [2:0] trained;
  logic       frame_open;

  clock_gate u_equalizer_gate (
    .clk        (core_root_clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (equalizer_clk)
  );

  equalizer #(
    .WIDTH(W)
  ) u_equalizer (
    .clk              (equalizer_clk),
    .root_clk         (core_root_clk),
    .run              (run),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .weight_shift     (weight_shift),
    .reliability_shift(reliability_shift),
    .fft_out_first    (fft_out_first),
    .fft_out_valid    (fft_out_valid),
    .fft_out_bin      (fft_out_bin),
    .fft_out_i        (fft_out_i),
    .fft_out_q        (fft_out_q),
    .fft_out_tag      (fft_out_tag),
    .soft_valid       (soft_valid),
    .soft_lane        (soft_lane),
    .soft_index       (soft_index),
    .soft_i           (soft_i),
    .soft_q           (soft_q),
    .group_end        (group_end),
    .group_kind       (group_kind),
    .trained          (trained),
    .frame_open       (frame_open)
  );

  // deinterleaver
  logic       deinterleaver_clk;
  logic       step_valid;
  logic [3:0] step_soft0;
  logic [3:0] step_soft1;
  logic       step_ready;
  logic       frame_end;
  logic       frame_abort;
  logic       frame_end_ready;
  logic       group_event;

  clock_gate u_deinterleaver_gate (
    .clk        (core_root_clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (deinterleaver_clk)
  );

  deinterleaver u_deinterleaver (
    .clk            (deinterleaver_clk),
    .root_clk       (core_root_clk),
    .run            (run),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .soft_valid     (soft_valid),
    .soft_lane      (soft_lane),
    .soft_index     (soft_index),
    .soft_i         (soft_i),
    .soft_q         (soft_q),
    .group_end      (group_end),
    .group_kind     (group_kind),
    .group_start    (group_start),
    .stream_gap     (stream_gap),
    .stream_idle    (stream_idle),
    .half_free      (half_free),
    .step_valid     (step_valid),
    .step_soft0     (step_soft0),
    .step_soft1     (step_soft1),
    .step_ready     (step_ready),
    .frame_end      (frame_end),
    .frame_abort    (frame_abort),
    .frame_end_ready(frame_end_ready),
    .group_event    (group_event)
  );

  // Viterbi decoder
  logic       viterbi_clk;
  logic       byte_in_valid;
  logic [7:0] byte_in_data;
  logic       byte_in_ready;
  logic       frame_event;

  clock_gate u_viterbi_gate (
    .clk        (core_root_clk),
    .enable     (run),
    .test_enable(scan_en),
    .gated_clk  (viterbi_clk)
  );

  viterbi u_viterbi (
    .clk            (viterbi_clk),
    .root_clk       (core_root_clk),
    .run            (run),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .step_valid     (step_valid),
    .step_soft0     (step_soft0),
    .step_soft1     (step_soft1),
    .step_ready     (step_ready),
    .frame_end      (frame_end),
    .frame_abort    (frame_abort),
    .frame_end_ready(frame_end_ready),
    .byte_in_valid  (byte_in_valid),
    .byte_in_data   (byte_in_data),
    .byte_in_ready  (byte_in_ready),
    .frame_event    (frame_event)
  );

  // byte output
  logic byte_output_clk;
  logic byte_event;

  // The port side keeps its clock while the data path stands, so that an offered byte is taken
  // exactly once.
  clock_gate u_byte_output_gate (
    .clk        (core_root_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (byte_output_clk)
  );

  byte_output u_byte_output (
    .clk          (byte_output_clk),
    .rst_n        (core_rst_sync_n),
    .run          (run),
    .byte_in_valid(byte_in_valid),
    .byte_in_data (byte_in_data),
    .byte_in_ready(byte_in_ready),
    .byte_data    (byte_data),
    .byte_valid   (byte_valid),
    .byte_ready   (byte_ready),
    .byte_event   (byte_event)
  );

  // core registers
  logic         config_request;
  logic [19:0]  staging_bank;
  logic         config_acknowledge;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic         snapshot_clear;
  logic [211:0] snapshot_bank;
  logic         core_ready;

  core_registers u_core_registers (
    .clk                 (core_registers_clk),
    .root_clk            (core_root_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .config_request      (config_request),
    .staging_bank        (staging_bank),
    .config_acknowledge  (config_acknowledge),
    .copy_point          (copy_point),
    .run                 (run),
    .restart             (restart),
    .blank_threshold     (blank_threshold),
    .weight_shift        (weight_shift),
    .reliability_shift   (reliability_shift),
    .snapshot_request    (snapshot_request),
    .snapshot_clear      (snapshot_clear),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_bank       (snapshot_bank),
    .core_ready          (core_ready),
    .trained             (trained),
    .frame_open          (frame_open),
    .blank_event         (blank_event),
    .align_error_event   (align_error_event),
    .discard_event       (discard_event),
    .drop_event          (drop_event),
    .group_event         (group_event),
    .frame_event         (frame_event),
    .byte_event          (byte_event)
  );

  // register ring node
  logic ring_gated_clk;
  logic ring_rst_sync_n;

  clock_gate u_ring_gate (
    .clk        (ring_root_clk),
    .enable     (1'b1),
    .test_enable(scan_en),
    .gated_clk  (ring_gated_clk)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_gated_clk),
    .async_rst_n(ring_rst_n),
    .test_mode  (test_mode),
    .rst_n      (ring_rst_sync_n)
  );

  // Core ready falls in the ring domain as soon as core_rst_n is asserted, so that no status read
  // takes the snapshot bank while the core reset clears it.
  logic ring_core_rst_n;
  logic core_ready_rst_n;

  assign ring_core_rst_n = ring_rst_n & core_rst_n;

  reset_sync u_core_ready_reset_sync (
    .clk        (ring_gated_clk),
    .async_rst_n(ring_core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_ready_rst_n)
  );

  ring_node u_ring_node (
    .clk                 (ring_gated_clk),
    .rst_n               (ring_rst_sync_n),
    .core_ready_rst_n    (core_ready_rst_n),
    .ring_in_data        (ring_in_data),
    .ring_in_frame       (ring_in_frame),
    .ring_out_data       (ring_out_data),
    .ring_out_frame      (ring_out_frame),
    .config_request      (config_request),
    .staging_bank        (staging_bank),
    .config_acknowledge  (config_acknowledge),
    .snapshot_request    (snapshot_request),
    .snapshot_clear      (snapshot_clear),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_bank       (snapshot_bank),
    .core_ready          (core_ready)
  );

endmodule
