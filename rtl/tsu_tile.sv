// ============================================================================
// tsu_tile.sv
// Four-port PTP timestamp tile top
// ============================================================================

module tsu_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk_0,
  input  logic         rx_rst_n_0,
  input  logic [255:0] rx_tap_data_0,
  input  logic [7:0]   rx_tap_sync_0,
  input  logic         rx_tap_valid_0,
  input  logic         rx_tap_am_0,

  input  logic         rx_clk_1,
  input  logic         rx_rst_n_1,
  input  logic [255:0] rx_tap_data_1,
  input  logic [7:0]   rx_tap_sync_1,
  input  logic         rx_tap_valid_1,
  input  logic         rx_tap_am_1,

  input  logic         rx_clk_2,
  input  logic         rx_rst_n_2,
  input  logic [255:0] rx_tap_data_2,
  input  logic [7:0]   rx_tap_sync_2,
  input  logic         rx_tap_valid_2,
  input  logic         rx_tap_am_2,

  input  logic         rx_clk_3,
  input  logic         rx_rst_n_3,
  input  logic [255:0] rx_tap_data_3,
  input  logic [7:0]   rx_tap_sync_3,
  input  logic         rx_tap_valid_3,
  input  logic         rx_tap_am_3,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic [255:0] tx_tap_data_0,
  input  logic [7:0]   tx_tap_sync_0,
  input  logic         tx_tap_valid_0,
  input  logic         tx_tap_am_0,
  input  logic [255:0] tx_tap_data_1,
  input  logic [7:0]   tx_tap_sync_1,
  input  logic         tx_tap_valid_1,
  input  logic         tx_tap_am_1,
  input  logic [255:0] tx_tap_data_2,
  input  logic [7:0]   tx_tap_sync_2,
  input  logic         tx_tap_valid_2,
  input  logic         tx_tap_am_2,
  input  logic [255:0] tx_tap_data_3,
  input  logic [7:0]   tx_tap_sync_3,
  input  logic         tx_tap_valid_3,
  input  logic         tx_tap_am_3,

  output logic [127:0] rx_tag_data_0,
  output logic         rx_tag_valid_0,
  input  logic         rx_tag_ready_0,
  output logic [127:0] rx_tag_data_1,
  output logic         rx_tag_valid_1,
  input  logic         rx_tag_ready_1,
  output logic [127:0] rx_tag_data_2,
  output logic         rx_tag_valid_2,
  input  logic         rx_tag_ready_2,
  output logic [127:0] rx_tag_data_3,
  output logic         rx_tag_valid_3,
  input  logic         rx_tag_ready_3,

  input  logic [95:0]  tod_load_value,
  input  logic         tod_load_strobe,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [79:0]  scan_out
);

  // ==========================================================================
  // Internal nets
  // ==========================================================================

  logic                core_rst_n_sync;

  // Clock gates
  logic [3:0]          port_gate_en;
  logic [3:0]          txfifo_busy;
  logic [3:0]          port_gate_open;
  logic [3:0]          core_gclk;
  logic                cfg_gate_en;
  logic                tod_busy;
  logic                cfg_gate_open;
  logic                core_cfg_gclk;

  // Transmit records
  logic [3:0][127:0]   tx_rec_data;
  logic [3:0]          tx_rec_valid;
  logic [3:0]          tx_rec_ready;

  // SRAM ports
  logic [3:0]          sram_ce;
  logic [3:0]          sram_we;
  logic [3:0][7:0]     sram_addr;
  logic [3:0][127:0]   sram_wdata;
  logic [3:0][127:0]   sram_rdata;

  // Configuration
  logic [3:0]          cfg_rx_enable;
  logic [3:0]          cfg_tx_enable;
  logic [3:0][23:0]    cfg_rx_period;
  logic [3:0][23:0]    cfg_tx_period;
  logic [3:0][19:0]    cfg_rx_column_step;
  logic [3:0][19:0]    cfg_tx_column_step;
  logic [3:0][31:0]    cfg_rx_latency;
  logic [3:0][31:0]    cfg_tx_latency;
  logic [3:0][31:0]    cfg_rx_am_correction;
  logic [3:0][31:0]    cfg_tx_am_correction;
  logic [15:0]         cfg_phase_bound;
  logic [3:0]          cfg_phase_shift;
  logic [31:0]         cfg_tod_period;
  logic [31:0]         cfg_tod_rate_adj;
  logic [23:0]         cfg_reload_interval;

  // Master time of day
  logic                tod_set_strobe;
  logic [95:0]         tod_set_value;
  logic                tod_snapshot_strobe;
  logic [95:0]         tod_snapshot_value;
  logic                tod_master_valid;
  logic                tod_set_discarded;
  logic [95:0]         tod_value;
  logic                tod_valid;
  logic [15:0]         tod_phase_bound;
  logic [3:0]          tod_phase_shift;
  logic [7:0]          tod_step;
  logic [7:0]          tod_toggle;
  logic [7:0]          tod_ack;

  // Match and status
  logic [3:0]          match_start;
  logic [3:0][27:0]    match_key;
  logic [3:0]          match_busy;
  logic [3:0]          match_done;
  logic [3:0]          match_found;
  logic [3:0][127:0]   match_record;
  logic [3:0][8:0]     txfifo_count;
  logic [3:0]          txfifo_lost_pulse;
  logic [3:0]          rx_lost_pulse;
  logic [3:0]          tx_lost_pulse;
  logic                age_tick;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  tsu_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  assign port_gate_open = port_gate_en | txfifo_busy;

  tsu_clock_gate u_gate_port0 (
    .clk         (core_clk),
    .enable      (port_gate_open[0]),
    .test_enable (scan_en),
    .gclk        (core_gclk[0])
  );

  tsu_clock_gate u_gate_port1 (
    .clk         (core_clk),
    .enable      (port_gate_open[1]),
    .test_enable (scan_en),
    .gclk        (core_gclk[1])
  );

  tsu_clock_gate u_gate_port2 (
    .clk         (core_clk),
    .enable      (port_gate_open[2]),
    .test_enable (scan_en),
    .gclk        (core_gclk[2])
  );

  tsu_clock_gate u_gate_port3 (
    .clk         (core_clk),
    .enable      (port_gate_open[3]),
    .test_enable (scan_en),
    .gclk        (core_gclk[3])
  );

  assign cfg_gate_open = cfg_gate_en | tod_busy;

  tsu_clock_gate u_gate_cfg (
    .clk         (core_clk),
    .enable      (cfg_gate_open),
    .test_enable (scan_en),
    .gclk        (core_cfg_gclk)
  );

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  tsu_port u_port0 (
    .rx_clk               (rx_clk_0),
    .rx_rst_n             (rx_rst_n_0),
    .rx_tap_data          (rx_tap_data_0),
    .rx_tap_sync          (rx_tap_sync_0),
    .rx_tap_valid         (rx_tap_valid_0),
    .rx_tap_am            (rx_tap_am_0),
    .tx_clk               (tx_clk),
    .tx_rst_n             (tx_rst_n),
    .tx_tap_data          (tx_tap_data_0),
    .tx_tap_sync          (tx_tap_sync_0),
    .tx_tap_valid         (tx_tap_valid_0),
    .tx_tap_am            (tx_tap_am_0),
    .core_clk             (core_clk),
    .core_gclk            (core_gclk[0]),
    .core_rst_n           (core_rst_n),
    .core_gate_en         (port_gate_en[0]),
    .rx_tag_data          (rx_tag_data_0),
    .rx_tag_valid         (rx_tag_valid_0),
    .rx_tag_ready         (rx_tag_ready_0),
    .tx_rec_data          (tx_rec_data[0]),
    .tx_rec_valid         (tx_rec_valid[0]),
    .tx_rec_ready         (tx_rec_ready[0]),
    .cfg_rx_enable        (cfg_rx_enable[0]),
    .cfg_tx_enable        (cfg_tx_enable[0]),
    .cfg_rx_period        (cfg_rx_period[0]),
    .cfg_tx_period        (cfg_tx_period[0]),
    .cfg_rx_column_step   (cfg_rx_column_step[0]),
    .cfg_tx_column_step   (cfg_tx_column_step[0]),
    .cfg_rx_latency       (cfg_rx_latency[0]),
    .cfg_tx_latency       (cfg_tx_latency[0]),
    .cfg_rx_am_correction (cfg_rx_am_correction[0]),
    .cfg_tx_am_correction (cfg_tx_am_correction[0]),
    .tod_value            (tod_value),
    .tod_valid            (tod_valid),
    .tod_phase_bound      (tod_phase_bound),
    .tod_phase_shift      (tod_phase_shift),
    .tod_rx_step          (tod_step[0]),
    .tod_tx_step          (tod_step[4]),
    .tod_rx_toggle        (tod_toggle[0]),
    .tod_tx_toggle        (tod_toggle[4]),
    .tod_rx_ack           (tod_ack[0]),
    .tod_tx_ack           (tod_ack[4]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:0]),
    .scan_out             (scan_out[15:0])
  );

  tsu_port u_port1 (
    .rx_clk               (rx_clk_1),
    .rx_rst_n             (rx_rst_n_1),
    .rx_tap_data          (rx_tap_data_1),
    .rx_tap_sync          (rx_tap_sync_1),
    .rx_tap_valid         (rx_tap_valid_1),
    .rx_tap_am            (rx_tap_am_1),
    .tx_clk               (tx_clk),
    .tx_rst_n             (tx_rst_n),
    .tx_tap_data          (tx_tap_data_1),
    .tx_tap_sync          (tx_tap_sync_1),
    .tx_tap_valid         (tx_tap_valid_1),
    .tx_tap_am            (tx_tap_am_1),
    .core_clk             (core_clk),
    .core_gclk            (core_gclk[1]),
    .core_rst_n           (core_rst_n),
    .core_gate_en         (port_gate_en[1]),
    .rx_tag_data          (rx_tag_data_1),
    .rx_tag_valid         (rx_tag_valid_1),
    .rx_tag_ready         (rx_tag_ready_1),
    .tx_rec_data          (tx_rec_data[1]),
    .tx_rec_valid         (tx_rec_valid[1]),
    .tx_rec_ready         (tx_rec_ready[1]),
    .cfg_rx_enable        (cfg_rx_enable[1]),
    .cfg_tx_enable        (cfg_tx_enable[1]),
    .cfg_rx_period        (cfg_rx_period[1]),
    .cfg_tx_period        (cfg_tx_period[1]),
    .cfg_rx_column_step   (cfg_rx_column_step[1]),
    .cfg_tx_column_step   (cfg_tx_column_step[1]),
    .cfg_rx_latency       (cfg_rx_latency[1]),
    .cfg_tx_latency       (cfg_tx_latency[1]),
    .cfg_rx_am_correction (cfg_rx_am_correction[1]),
    .cfg_tx_am_correction (cfg_tx_am_correction[1]),
    .tod_value            (tod_value),
    .tod_valid            (tod_valid),
    .tod_phase_bound      (tod_phase_bound),
    .tod_phase_shift      (tod_phase_shift),
    .tod_rx_step          (tod_step[1]),
    .tod_tx_step          (tod_step[5]),
    .tod_rx_toggle        (tod_toggle[1]),
    .tod_tx_toggle        (tod_toggle[5]),
    .tod_rx_ack           (tod_ack[1]),
    .tod_tx_ack           (tod_ack[5]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:16]),
    .scan_out             (scan_out[31:16])
  );

  tsu_port u_port2 (
    .rx_clk               (rx_clk_2),
    .rx_rst_n             (rx_rst_n_2),
    .rx_tap_data          (rx_tap_data_2),
    .rx_tap_sync          (rx_tap_sync_2),
    .rx_tap_valid         (rx_tap_valid_2),
    .rx_tap_am            (rx_tap_am_2),
    .tx_clk               (tx_clk),
    .tx_rst_n             (tx_rst_n),
    .tx_tap_data          (tx_tap_data_2),
    .tx_tap_sync          (tx_tap_sync_2),
    .tx_tap_valid         (tx_tap_valid_2),
    .tx_tap_am            (tx_tap_am_2),
    .core_clk             (core_clk),
    .core_gclk            (core_gclk[2]),
    .core_rst_n           (core_rst_n),
    .core_gate_en         (port_gate_en[2]),
    .rx_tag_data          (rx_tag_data_2),
    .rx_tag_valid         (rx_tag_valid_2),
    .rx_tag_ready         (rx_tag_ready_2),
    .tx_rec_data          (tx_rec_data[2]),
    .tx_rec_valid         (tx_rec_valid[2]),
    .tx_rec_ready         (tx_rec_ready[2]),
    .cfg_rx_enable        (cfg_rx_enable[2]),
    .cfg_tx_enable        (cfg_tx_enable[2]),
    .cfg_rx_period        (cfg_rx_period[2]),
    .cfg_tx_period        (cfg_tx_period[2]),
    .cfg_rx_column_step   (cfg_rx_column_step[2]),
    .cfg_tx_column_step   (cfg_tx_column_step[2]),
    .cfg_rx_latency       (cfg_rx_latency[2]),
    .cfg_tx_latency       (cfg_tx_latency[2]),
    .cfg_rx_am_correction (cfg_rx_am_correction[2]),
    .cfg_tx_am_correction (cfg_tx_am_correction[2]),
    .tod_value            (tod_value),
    .tod_valid            (tod_valid),
    .tod_phase_bound      (tod_phase_bound),
    .tod_phase_shift      (tod_phase_shift),
    .tod_rx_step          (tod_step[2]),
    .tod_tx_step          (tod_step[6]),
    .tod_rx_toggle        (tod_toggle[2]),
    .tod_tx_toggle        (tod_toggle[6]),
    .tod_rx_ack           (tod_ack[2]),
    .tod_tx_ack           (tod_ack[6]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[47:32]),
    .scan_out             (scan_out[47:32])
  );

  tsu_port u_port3 (
    .rx_clk               (rx_clk_3),
    .rx_rst_n             (rx_rst_n_3),
    .rx_tap_data          (rx_tap_data_3),
    .rx_tap_sync          (rx_tap_sync_3),
    .rx_tap_valid         (rx_tap_valid_3),
    .rx_tap_am            (rx_tap_am_3),
    .tx_clk               (tx_clk),
    .tx_rst_n             (tx_rst_n),
    .tx_tap_data          (tx_tap_data_3),
    .tx_tap_sync          (tx_tap_sync_3),
    .tx_tap_valid         (tx_tap_valid_3),
    .tx_tap_am            (tx_tap_am_3),
    .core_clk             (core_clk),
    .core_gclk            (core_gclk[3]),
    .core_rst_n           (core_rst_n),
    .core_gate_en         (port_gate_en[3]),
    .rx_tag_data          (rx_tag_data_3),
    .rx_tag_valid         (rx_tag_valid_3),
    .rx_tag_ready         (rx_tag_ready_3),
    .tx_rec_data          (tx_rec_data[3]),
    .tx_rec_valid         (tx_rec_valid[3]),
    .tx_rec_ready         (tx_rec_ready[3]),
    .cfg_rx_enable        (cfg_rx_enable[3]),
    .cfg_tx_enable        (cfg_tx_enable[3]),
    .cfg_rx_period        (cfg_rx_period[3]),
    .cfg_tx_period        (cfg_tx_period[3]),
    .cfg_rx_column_step   (cfg_rx_column_step[3]),
    .cfg_tx_column_step   (cfg_tx_column_step[3]),
    .cfg_rx_latency       (cfg_rx_latency[3]),
    .cfg_tx_latency       (cfg_tx_latency[3]),
    .cfg_rx_am_correction (cfg_rx_am_correction[3]),
    .cfg_tx_am_correction (cfg_tx_am_correction[3]),
    .tod_value            (tod_value),
    .tod_valid            (tod_valid),
    .tod_phase_bound      (tod_phase_bound),
    .tod_phase_shift      (tod_phase_shift),
    .tod_rx_step          (tod_step[3]),
    .tod_tx_step          (tod_step[7]),
    .tod_rx_toggle        (tod_toggle[3]),
    .tod_tx_toggle        (tod_toggle[7]),
    .tod_rx_ack           (tod_ack[3]),
    .tod_tx_ack           (tod_ack[7]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[63:48]),
    .scan_out             (scan_out[63:48])
  );

  // Top chains are stitched by the flow
  assign scan_out[79:64] = '0;

  // ==========================================================================
  // Receive lost flags
  // ==========================================================================

  assign rx_lost_pulse[0] = rx_tag_valid_0 & rx_tag_ready_0 & rx_tag_data_0[3];
  assign rx_lost_pulse[1] = rx_tag_valid_1 & rx_tag_ready_1 & rx_tag_data_1[3];
  assign rx_lost_pulse[2] = rx_tag_valid_2 & rx_tag_ready_2 & rx_tag_data_2[3];
  assign rx_lost_pulse[3] = rx_tag_valid_3 & rx_tag_ready_3 & rx_tag_data_3[3];

  // ==========================================================================
  // Transmit timestamp FIFOs
  // ==========================================================================

  tsu_txfifo u_txfifo0 (
    .core_clk       (core_clk),
    .core_gclk      (core_gclk[0]),
    .core_rst_n     (core_rst_n_sync),
    .scan_en        (scan_en),
    .busy           (txfifo_busy[0]),
    .rec_data       (tx_rec_data[0]),
    .rec_valid      (tx_rec_valid[0]),
    .rec_ready      (tx_rec_ready[0]),
    .sram_ce        (sram_ce[0]),
    .sram_we        (sram_we[0]),
    .sram_addr      (sram_addr[0]),
    .sram_wdata     (sram_wdata[0]),
    .sram_rdata     (sram_rdata[0]),
    .match_start    (match_start[0]),
    .match_key      (match_key[0]),
    .match_busy     (match_busy[0]),
    .match_done     (match_done[0]),
    .match_found    (match_found[0]),
    .match_record   (match_record[0]),
    .age_tick       (age_tick),
    .count          (txfifo_count[0]),
    .lost_pulse     (txfifo_lost_pulse[0]),
    .rec_lost_pulse (tx_lost_pulse[0])
  );

  tsu_txfifo u_txfifo1 (
    .core_clk       (core_clk),
    .core_gclk      (core_gclk[1]),
    .core_rst_n     (core_rst_n_sync),
    .scan_en        (scan_en),
    .busy           (txfifo_busy[1]),
    .rec_data       (tx_rec_data[1]),
    .rec_valid      (tx_rec_valid[1]),
    .rec_ready      (tx_rec_ready[1]),
    .sram_ce        (sram_ce[1]),
    .sram_we        (sram_we[1]),
    .sram_addr      (sram_addr[1]),
    .sram_wdata     (sram_wdata[1]),
    .sram_rdata     (sram_rdata[1]),
    .match_start    (match_start[1]),
    .match_key      (match_key[1]),
    .match_busy     (match_busy[1]),
    .match_done     (match_done[1]),
    .match_found    (match_found[1]),
    .match_record   (match_record[1]),
    .age_tick       (age_tick),
    .count          (txfifo_count[1]),
    .lost_pulse     (txfifo_lost_pulse[1]),
    .rec_lost_pulse (tx_lost_pulse[1])
  );

  tsu_txfifo u_txfifo2 (
    .core_clk       (core_clk),
    .core_gclk      (core_gclk[2]),
    .core_rst_n     (core_rst_n_sync),
    .scan_en        (scan_en),
    .busy           (txfifo_busy[2]),
    .rec_data       (tx_rec_data[2]),
    .rec_valid      (tx_rec_valid[2]),
    .rec_ready      (tx_rec_ready[2]),
    .sram_ce        (sram_ce[2]),
    .sram_we        (sram_we[2]),
    .sram_addr      (sram_addr[2]),
    .sram_wdata     (sram_wdata[2]),
    .sram_rdata     (sram_rdata[2]),
    .match_start    (match_start[2]),
    .match_key      (match_key[2]),
    .match_busy     (match_busy[2]),
    .match_done     (match_done[2]),
    .match_found    (match_found[2]),
    .match_record   (match_record[2]),
    .age_tick       (age_tick),
    .count          (txfifo_count[2]),
    .lost_pulse     (txfifo_lost_pulse[2]),
    .rec_lost_pulse (tx_lost_pulse[2])
  );

  tsu_txfifo u_txfifo3 (
    .core_clk       (core_clk),
    .core_gclk      (core_gclk[3]),
    .core_rst_n     (core_rst_n_sync),
    .scan_en        (scan_en),
    .busy           (txfifo_busy[3]),
    .rec_data       (tx_rec_data[3]),
    .rec_valid      (tx_rec_valid[3]),
    .rec_ready      (tx_rec_ready[3]),
    .sram_ce        (sram_ce[3]),
    .sram_we        (sram_we[3]),
    .sram_addr      (sram_addr[3]),
    .sram_wdata     (sram_wdata[3]),
    .sram_rdata     (sram_rdata[3]),
    .match_start    (match_start[3]),
    .match_key      (match_key[3]),
    .match_busy     (match_busy[3]),
    .match_done     (match_done[3]),
    .match_found    (match_found[3]),
    .match_record   (match_record[3]),
    .age_tick       (age_tick),
    .count          (txfifo_count[3]),
    .lost_pulse     (txfifo_lost_pulse[3]),
    .rec_lost_pulse (tx_lost_pulse[3])
  );

  // ==========================================================================
  // Record SRAMs
  // ==========================================================================

  tsu_sram_256x128 u_sram0 (
    .clk   (core_gclk[0]),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (sram_wdata[0]),
    .rdata (sram_rdata[0])
  );

  tsu_sram_256x128 u_sram1 (
    .clk   (core_gclk[1]),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (sram_wdata[1]),
    .rdata (sram_rdata[1])
  );

  tsu_sram_256x128 u_sram2 (
    .clk   (core_gclk[2]),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (sram_wdata[2]),
    .rdata (sram_rdata[2])
  );

  tsu_sram_256x128 u_sram3 (
    .clk   (core_gclk[3]),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (sram_wdata[3]),
    .rdata (sram_rdata[3])
  );

  // ==========================================================================
  // Master time of day
  // ==========================================================================

  tsu_tod_master u_tod_master (
    .core_clk            (core_clk),
    .core_cfg_gclk       (core_cfg_gclk),
    .core_rst_n          (core_rst_n_sync),
    .scan_en             (scan_en),
    .tod_load_value      (tod_load_value),
    .tod_load_strobe     (tod_load_strobe),
    .cfg_period          (cfg_tod_period),
    .cfg_rate_adj        (cfg_tod_rate_adj),
    .set_strobe          (tod_set_strobe),
    .set_value           (tod_set_value),
    .snapshot_strobe     (tod_snapshot_strobe),
    .cfg_reload_interval (cfg_reload_interval),
    .cfg_phase_bound     (cfg_phase_bound),
    .cfg_phase_shift     (cfg_phase_shift),
    .snapshot_value      (tod_snapshot_value),
    .master_valid        (tod_master_valid),
    .set_discarded       (tod_set_discarded),
    .tod_value           (tod_value),
    .tod_valid           (tod_valid),
    .tod_phase_bound     (tod_phase_bound),
    .tod_phase_shift     (tod_phase_shift),
    .tod_step            (tod_step),
    .tod_toggle          (tod_toggle),
    .tod_ack             (tod_ack),
    .busy                (tod_busy)
  );

  // ==========================================================================
  // Registers and bus bridge
  // ==========================================================================

  tsu_regs u_regs (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hburst           (ahb_hburst),
    .ahb_hprot            (ahb_hprot),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .core_clk             (core_clk),
    .core_cfg_gclk        (core_cfg_gclk),
    .core_rst_n_raw       (core_rst_n),
    .core_rst_n           (core_rst_n_sync),
    .scan_en              (scan_en),
    .cfg_gate_en          (cfg_gate_en),
    .cfg_rx_enable        (cfg_rx_enable),
    .cfg_tx_enable        (cfg_tx_enable),
    .cfg_rx_period        (cfg_rx_period),
    .cfg_tx_period        (cfg_tx_period),
    .cfg_rx_column_step   (cfg_rx_column_step),
    .cfg_tx_column_step   (cfg_tx_column_step),
    .cfg_rx_latency       (cfg_rx_latency),
    .cfg_tx_latency       (cfg_tx_latency),
    .cfg_rx_am_correction (cfg_rx_am_correction),
    .cfg_tx_am_correction (cfg_tx_am_correction),
    .cfg_phase_bound      (cfg_phase_bound),
    .cfg_phase_shift      (cfg_phase_shift),
    .cfg_tod_period       (cfg_tod_period),
    .cfg_tod_rate_adj     (cfg_tod_rate_adj),
    .cfg_reload_interval  (cfg_reload_interval),
    .tod_set_strobe       (tod_set_strobe),
    .tod_set_value        (tod_set_value),
    .tod_snapshot_strobe  (tod_snapshot_strobe),
    .tod_snapshot_value   (tod_snapshot_value),
    .tod_master_valid     (tod_master_valid),
    .tod_set_discarded    (tod_set_discarded),
    .match_start          (match_start),
    .match_key            (match_key),
    .match_busy           (match_busy),
    .match_done           (match_done),
    .match_found          (match_found),
    .match_record         (match_record),
    .txfifo_count         (txfifo_count),
    .txfifo_lost_pulse    (txfifo_lost_pulse),
    .rx_lost_pulse        (rx_lost_pulse),
    .tx_lost_pulse        (tx_lost_pulse),
    .age_tick             (age_tick)
  );

endmodule
