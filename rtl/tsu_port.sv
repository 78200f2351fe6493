// ============================================================================
// tsu_port.sv
// Port partition: receive and transmit timestamp paths
// ============================================================================

module tsu_port #(
  parameter int HEADER_BYTES = 96
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [255:0] rx_tap_data,
  input  logic [7:0]   rx_tap_sync,
  input  logic         rx_tap_valid,
  input  logic         rx_tap_am,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [255:0] tx_tap_data,
  input  logic [7:0]   tx_tap_sync,
  input  logic         tx_tap_valid,
  input  logic         tx_tap_am,

  input  logic         core_clk,
  input  logic         core_gclk,
  input  logic         core_rst_n,
  output logic         core_gate_en,

  output logic [127:0] rx_tag_data,
  output logic         rx_tag_valid,
  input  logic         rx_tag_ready,
  output logic [127:0] tx_rec_data,
  output logic         tx_rec_valid,
  input  logic         tx_rec_ready,

  input  logic         cfg_rx_enable,
  input  logic         cfg_tx_enable,
  input  logic [23:0]  cfg_rx_period,
  input  logic [23:0]  cfg_tx_period,
  input  logic [19:0]  cfg_rx_column_step,
  input  logic [19:0]  cfg_tx_column_step,
  input  logic [31:0]  cfg_rx_latency,
  input  logic [31:0]  cfg_tx_latency,
  input  logic [31:0]  cfg_rx_am_correction,
  input  logic [31:0]  cfg_tx_am_correction,

  input  logic [95:0]  tod_value,
  input  logic         tod_valid,
  input  logic [15:0]  tod_phase_bound,
  input  logic [3:0]   tod_phase_shift,
  input  logic         tod_rx_step,
  input  logic         tod_tx_step,
  input  logic         tod_rx_toggle,
  input  logic         tod_tx_toggle,
  output logic         tod_rx_ack,
  output logic         tod_tx_ack,

  input  logic         scan_en,
  // The flow stitches the scan chains, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets and enables
  // ==========================================================================

  logic rx_rst_sync_n;
  logic tx_rst_sync_n;
  logic core_rst_sync_n;
  logic rx_enable;
  logic tx_enable;
  logic rx_core_run;
  logic tx_core_run;
  logic rx_run;
  logic tx_run;

  tsu_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .rst_n_out (rx_rst_sync_n)
  );

  tsu_reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .rst_n_out (tx_rst_sync_n)
  );

  tsu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rx_enable_sync (
    .clk   (rx_clk),
    .rst_n (rx_rst_sync_n),
    .d     (cfg_rx_enable),
    .q     (rx_enable)
  );

  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_tx_enable_sync (
    .clk   (tx_clk),
    .rst_n (tx_rst_sync_n),
    .d     (cfg_tx_enable),
    .q     (tx_enable)
  );

  // A disabled direction drops its frame state and detects no frames. So does
  // a direction whose crossing FIFO has not yet taken back a core reset, which
  // its clock may have been stopped through.
  assign rx_run = rx_rst_sync_n && rx_enable && rx_core_run;
  assign tx_run = tx_rst_sync_n && tx_enable && tx_core_run;

  // A core reset drops every result in flight, so when it reaches a
  // direction it sets that direction's lost state, which only the
  // direction's own reset clears.
  logic rx_core_run_q;
  logic tx_core_run_q;
  logic rx_core_stop;
  logic tx_core_stop;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_sync_n) begin
      rx_core_run_q <= 1'b0;
    end else begin
      rx_core_run_q <= rx_core_run;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_sync_n) begin
      tx_core_run_q <= 1'b0;
    end else begin
      tx_core_run_q <= tx_core_run;
    end
  end

  assign rx_core_stop = rx_core_run_q && !rx_core_run;
  assign tx_core_stop = tx_core_run_q && !tx_core_run;

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic             rx_word_valid;
  logic             rx_word_am;
  logic [3:0]       rx_col_data;
  logic [3:0]       rx_col_term;
  logic [11:0]      rx_term_bytes;
  logic             rx_start;
  logic [1:0]       rx_start_col;
  logic [255:0]     rx_frame_data;
  logic [95:0]      rx_tod;
  logic             rx_tod_ok;
  logic [1:0][95:0] rx_stamp;
  logic [1:0]       rx_stamp_ok;
  logic             rx_main_valid;
  logic             rx_main_ptp;
  logic [3:0]       rx_main_message_type;
  logic [7:0]       rx_main_domain;
  logic [15:0]      rx_main_sequence_id;
  logic             rx_short_valid;
  logic             rx_wr_valid;
  logic [127:0]     rx_wr_data;
  logic             rx_wr_accept;
  logic             rx_wake;

  tsu_tap u_rx_tap (
    .clk        (rx_clk),
    .rst_n      (rx_rst_sync_n),
    .run        (rx_run),
    .tap_data   (rx_tap_data),
    .tap_sync   (rx_tap_sync),
    .tap_valid  (rx_tap_valid),
    .tap_am     (rx_tap_am),
    .word_valid (rx_word_valid),
    .word_am    (rx_word_am),
    .col_data   (rx_col_data),
    .col_term   (rx_col_term),
    .term_bytes (rx_term_bytes),
    .start      (rx_start),
    .start_col  (rx_start_col),
    .frame_data (rx_frame_data)
  );

  tsu_tod_counter u_rx_tod (
    .clk             (rx_clk),
    .rst_n           (rx_rst_sync_n),
    .core_run        (rx_core_run),
    .enable          (rx_enable),
    .tod_value       (tod_value),
    .tod_valid       (tod_valid),
    .tod_step        (tod_rx_step),
    .tod_toggle      (tod_rx_toggle),
    .tod_phase_bound (tod_phase_bound),
    .tod_phase_shift (tod_phase_shift),
    .tod_ack         (tod_rx_ack),
    .cfg_period      (cfg_rx_period),
    .tod             (rx_tod),
    .tod_ok          (rx_tod_ok),
    .scan_en         (scan_en)
  );

  tsu_capture u_rx_capture (
    .clk               (rx_clk),
    .rst_n             (rx_run),
    .tod               (rx_tod),
    .tod_ok            (rx_tod_ok),
    .start             (rx_start),
    .start_col         (rx_start_col),
    .word_valid        (rx_word_valid),
    .word_am           (rx_word_am),
    .cfg_column_step   (cfg_rx_column_step),
    .cfg_latency       (cfg_rx_latency),
    .cfg_am_correction (cfg_rx_am_correction),
    .stamp             (rx_stamp),
    .stamp_ok          (rx_stamp_ok),
    .scan_en           (scan_en)
  );

  tsu_parser #(
    .HEADER_BYTES (HEADER_BYTES)
  ) u_rx_parser (
    .clk                 (rx_clk),
    .rst_n               (rx_run),
    .word_valid          (rx_word_valid),
    .col_data            (rx_col_data),
    .col_term            (rx_col_term),
    .term_bytes          (rx_term_bytes),
    .start               (rx_start),
    .start_col           (rx_start_col),
    .frame_data          (rx_frame_data),
    .result_valid        (rx_main_valid),
    .result_ptp          (rx_main_ptp),
    .result_message_type (rx_main_message_type),
    .result_domain       (rx_main_domain),
    .result_sequence_id  (rx_main_sequence_id),
    .short_valid         (rx_short_valid),
    .scan_en             (scan_en)
  );

  tsu_result #(
    .EVENTS_ONLY (1'b0)
  ) u_rx_result (
    .clk               (rx_clk),
    .rst_n             (rx_run),
    .lost_rst_n        (rx_rst_sync_n),
    .lost_set          (rx_core_stop),
    .main_valid        (rx_main_valid),
    .main_ptp          (rx_main_ptp),
    .main_message_type (rx_main_message_type),
    .main_domain       (rx_main_domain),
    .main_sequence_id  (rx_main_sequence_id),
    .short_valid       (rx_short_valid),
    .stamp             (rx_stamp),
    .stamp_ok          (rx_stamp_ok),
    .wr_valid          (rx_wr_valid),
    .wr_data           (rx_wr_data),
    .wr_accept         (rx_wr_accept)
  );

  tsu_cdc_fifo #(
    .WIDTH (128),
    .DEPTH (8)
  ) u_rx_fifo (
    .wr_clk        (rx_clk),
    .wr_rst_n      (rx_rst_sync_n),
    .wr_peer_rst_n (core_rst_n),
    .wr_valid      (rx_wr_valid),
    .wr_data       (rx_wr_data),
    .wr_accept     (rx_wr_accept),
    .wr_core_run   (rx_core_run),
    .rd_free_clk   (core_clk),
    .rd_clk        (core_gclk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_peer_rst_n (rx_rst_n),
    .rd_valid      (rx_tag_valid),
    .rd_data       (rx_tag_data),
    .rd_ready      (rx_tag_ready),
    .rd_wake       (rx_wake),
    .scan_en       (scan_en)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic             tx_word_valid;
  logic             tx_word_am;
  logic [3:0]       tx_col_data;
  logic [3:0]       tx_col_term;
  logic [11:0]      tx_term_bytes;
  logic             tx_start;
  logic [1:0]       tx_start_col;
  logic [255:0]     tx_frame_data;
  logic [95:0]      tx_tod;
  logic             tx_tod_ok;
  logic [1:0][95:0] tx_stamp;
  logic [1:0]       tx_stamp_ok;
  logic             tx_main_valid;
  logic             tx_main_ptp;
  logic [3:0]       tx_main_message_type;
  logic [7:0]       tx_main_domain;
  logic [15:0]      tx_main_sequence_id;
  logic             tx_short_valid;
  logic             tx_wr_valid;
  logic [127:0]     tx_wr_data;
  logic             tx_wr_accept;
  logic             tx_wake;

  tsu_tap u_tx_tap (
    .clk        (tx_clk),
    .rst_n      (tx_rst_sync_n),
    .run        (tx_run),
    .tap_data   (tx_tap_data),
    .tap_sync   (tx_tap_sync),
    .tap_valid  (tx_tap_valid),
    .tap_am     (tx_tap_am),
    .word_valid (tx_word_valid),
    .word_am    (tx_word_am),
    .col_data   (tx_col_data),
    .col_term   (tx_col_term),
    .term_bytes (tx_term_bytes),
    .start      (tx_start),
    .start_col  (tx_start_col),
    .frame_data (tx_frame_data)
  );

  tsu_tod_counter u_tx_tod (
    .clk             (tx_clk),
    .rst_n           (tx_rst_sync_n),
    .core_run        (tx_core_run),
    .enable          (tx_enable),
    .tod_value       (tod_value),
    .tod_valid       (tod_valid),
    .tod_step        (tod_tx_step),
    .tod_toggle      (tod_tx_toggle),
    .tod_phase_bound (tod_phase_bound),
    .tod_phase_shift (tod_phase_shift),
    .tod_ack         (tod_tx_ack),
    .cfg_period      (cfg_tx_period),
    .tod             (tx_tod),
    .tod_ok          (tx_tod_ok),
    .scan_en         (scan_en)
  );

  tsu_capture u_tx_capture (
    .clk               (tx_clk),
    .rst_n             (tx_run),
    .tod               (tx_tod),
    .tod_ok            (tx_tod_ok),
    .start             (tx_start),
    .start_col         (tx_start_col),
    .word_valid        (tx_word_valid),
    .word_am           (tx_word_am),
    .cfg_column_step   (cfg_tx_column_step),
    .cfg_latency       (cfg_tx_latency),
    .cfg_am_correction (cfg_tx_am_correction),
    .stamp             (tx_stamp),
    .stamp_ok          (tx_stamp_ok),
    .scan_en           (scan_en)
  );

  tsu_parser #(
    .HEADER_BYTES (HEADER_BYTES)
  ) u_tx_parser (
    .clk                 (tx_clk),
    .rst_n               (tx_run),
    .word_valid          (tx_word_valid),
    .col_data            (tx_col_data),
    .col_term            (tx_col_term),
    .term_bytes          (tx_term_bytes),
    .start               (tx_start),
    .start_col           (tx_start_col),
    .frame_data          (tx_frame_data),
    .result_valid        (tx_main_valid),
    .result_ptp          (tx_main_ptp),
    .result_message_type (tx_main_message_type),
    .result_domain       (tx_main_domain),
    .result_sequence_id  (tx_main_sequence_id),
    .short_valid         (tx_short_valid),
    .scan_en             (scan_en)
  );

  tsu_result #(
    .EVENTS_ONLY (1'b1)
  ) u_tx_result (
    .clk               (tx_clk),
    .rst_n             (tx_run),
    .lost_rst_n        (tx_rst_sync_n),
    .lost_set          (tx_core_stop),
    .main_valid        (tx_main_valid),
    .main_ptp          (tx_main_ptp),
    .main_message_type (tx_main_message_type),
    .main_domain       (tx_main_domain),
    .main_sequence_id  (tx_main_sequence_id),
    .short_valid       (tx_short_valid),
    .stamp             (tx_stamp),
    .stamp_ok          (tx_stamp_ok),
    .wr_valid          (tx_wr_valid),
    .wr_data           (tx_wr_data),
    .wr_accept         (tx_wr_accept)
  );

  tsu_cdc_fifo #(
    .WIDTH (128),
    .DEPTH (8)
  ) u_tx_fifo (
    .wr_clk        (tx_clk),
    .wr_rst_n      (tx_rst_sync_n),
    .wr_peer_rst_n (core_rst_n),
    .wr_valid      (tx_wr_valid),
    .wr_data       (tx_wr_data),
    .wr_accept     (tx_wr_accept),
    .wr_core_run   (tx_core_run),
    .rd_free_clk   (core_clk),
    .rd_clk        (core_gclk),
    .rd_rst_n      (core_rst_sync_n),
    .rd_peer_rst_n (tx_rst_n),
    .rd_valid      (tx_rec_valid),
    .rd_data       (tx_rec_data),
    .rd_ready      (tx_rec_ready),
    .rd_wake       (tx_wake),
    .scan_en       (scan_en)
  );

  // ==========================================================================
  // Core gate enable
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_gate_en <= 1'b1;
    end else begin
      core_gate_en <= rx_wake || tx_wake;
    end
  end

endmodule
