// ============================================================================
// tsu_regs.sv
// AHB-Lite registers with bus to core bridge
// ============================================================================

module tsu_regs (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  input  logic              core_clk,
  input  logic              core_cfg_gclk,
  input  logic              core_rst_n_raw,
  input  logic              core_rst_n,
  input  logic              scan_en,
  output logic              cfg_gate_en,
  output logic [3:0]        cfg_rx_enable,
  output logic [3:0]        cfg_tx_enable,
  output logic [3:0][23:0]  cfg_rx_period,
  output logic [3:0][23:0]  cfg_tx_period,
  output logic [3:0][19:0]  cfg_rx_column_step,
  output logic [3:0][19:0]  cfg_tx_column_step,
  output logic [3:0][31:0]  cfg_rx_latency,
  output logic [3:0][31:0]  cfg_tx_latency,
  output logic [3:0][31:0]  cfg_rx_am_correction,
  output logic [3:0][31:0]  cfg_tx_am_correction,
  output logic [15:0]       cfg_phase_bound,
  output logic [3:0]        cfg_phase_shift,
  output logic [31:0]       cfg_tod_period,
  output logic [31:0]       cfg_tod_rate_adj,
  output logic [23:0]       cfg_reload_interval,
  output logic              tod_set_strobe,
  output logic [95:0]       tod_set_value,
  output logic              tod_snapshot_strobe,
  input  logic [95:0]       tod_snapshot_value,
  input  logic              tod_master_valid,
  input  logic              tod_set_discarded,
  output logic [3:0]        match_start,
  output logic [3:0][27:0]  match_key,
  input  logic [3:0]        match_busy,
  input  logic [3:0]        match_done,
  input  logic [3:0]        match_found,
  input  logic [3:0][127:0] match_record,
  input  logic [3:0][8:0]   txfifo_count,
  input  logic [3:0]        txfifo_lost_pulse,
  input  logic [3:0]        rx_lost_pulse,
  input  logic [3:0]        tx_lost_pulse,
  output logic              age_tick
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Global words (offset / 4)
  localparam logic [4:0] WORD_ID              = 5'd0;
  localparam logic [4:0] WORD_TOD_PERIOD      = 5'd4;
  localparam logic [4:0] WORD_TOD_RATE_ADJ    = 5'd5;
  localparam logic [4:0] WORD_TOD_SET_SEC_HI  = 5'd8;
  localparam logic [4:0] WORD_TOD_SET_SEC_LO  = 5'd9;
  localparam logic [4:0] WORD_TOD_SET_NS      = 5'd10;
  localparam logic [4:0] WORD_TOD_SET_FRAC    = 5'd11;
  localparam logic [4:0] WORD_TOD_CMD         = 5'd12;
  localparam logic [4:0] WORD_TOD_SNAP_SEC_HI = 5'd13;
  localparam logic [4:0] WORD_TOD_SNAP_SEC_LO = 5'd14;
  localparam logic [4:0] WORD_TOD_SNAP_NS     = 5'd15;
  localparam logic [4:0] WORD_TOD_SNAP_FRAC   = 5'd16;
  localparam logic [4:0] WORD_TOD_STATUS      = 5'd17;
  localparam logic [4:0] WORD_RELOAD_INTERVAL = 5'd20;
  localparam logic [4:0] WORD_RELOAD_CTRL     = 5'd21;
  localparam logic [4:0] WORD_AGE_TICK        = 5'd22;

  // Port words (offset in the port block / 4)
  localparam logic [4:0] WORD_RX_CFG          = 5'd0;
  localparam logic [4:0] WORD_TX_CFG          = 5'd1;
  localparam logic [4:0] WORD_RX_PERIOD       = 5'd2;
  localparam logic [4:0] WORD_TX_PERIOD       = 5'd3;
  localparam logic [4:0] WORD_RX_COLUMN_STEP  = 5'd4;
  localparam logic [4:0] WORD_TX_COLUMN_STEP  = 5'd5;
  localparam logic [4:0] WORD_RX_AM_CORR      = 5'd6;
  localparam logic [4:0] WORD_TX_AM_CORR      = 5'd7;
  localparam logic [4:0] WORD_RX_LATENCY      = 5'd8;
  localparam logic [4:0] WORD_TX_LATENCY      = 5'd12;
  localparam logic [4:0] WORD_MATCH           = 5'd16;
  localparam logic [4:0] WORD_MATCH_STATUS    = 5'd17;
  localparam logic [4:0] WORD_MATCH_RECORD    = 5'd18;
  localparam logic [4:0] WORD_TXFIFO_COUNT    = 5'd22;
  localparam logic [4:0] WORD_TXFIFO_LOST     = 5'd23;
  localparam logic [4:0] WORD_LOST_FLAGS      = 5'd24;

  localparam logic [31:0] ID_VALUE = 32'h5453_5501;

  // Reset values
  localparam logic [31:0] TOD_PERIOD_RESET      = 32'h00F0_F0F1;
  localparam logic [23:0] RELOAD_INTERVAL_RESET = 24'h00_0400;
  localparam logic [15:0] PHASE_BOUND_RESET     = 16'h0400;
  localparam logic [3:0]  PHASE_SHIFT_RESET     = 4'd2;
  localparam logic [23:0] PERIOD_RESET          = 24'h01_47AE;
  localparam logic [19:0] COLUMN_STEP_RESET     = 20'h0_51EC;

  // Bus states
  localparam logic [2:0] BUS_IDLE   = 3'd0;
  localparam logic [2:0] BUS_REQ    = 3'd1;
  localparam logic [2:0] BUS_WAIT   = 3'd2;
  localparam logic [2:0] BUS_ERROR1 = 3'd3;
  localparam logic [2:0] BUS_ERROR2 = 3'd4;

  function automatic logic [31:0] pick(input logic select, input logic [31:0] value);
    pick = value & {32{select}};
  endfunction

  // ==========================================================================
  // Bus side
  // ==========================================================================

  logic        bus_rst_n;
  logic        bus_core_run;
  logic        bus_ack;
  logic        bus_req_q;
  logic        bus_req_d;
  logic [2:0]  bus_state_q;
  logic [2:0]  bus_state_now;
  logic [2:0]  bus_state_d;
  logic        bus_fresh_q;
  logic [1:0]  bus_wait_q;
  logic        bus_hreadyout_q;
  logic        bus_hresp_q;
  logic [31:0] bus_hrdata_q;
  logic        bus_accept;
  logic        bus_legal;
  logic        bus_readable;
  logic        bus_writable;
  logic [9:0]  hold_addr_q;
  logic        hold_write_q;
  logic [31:0] hold_wdata_q;

  logic        core_ack_q;
  logic [31:0] core_resp_data_q;
  logic        core_resp_error_q;

  tsu_reset_sync u_bus_reset_sync (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .rst_n_out (bus_rst_n)
  );

  // Core reset seen from the bus, asserted synchronously
  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_bus_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_n_raw),
    .q     (bus_core_run)
  );

  // Three stages, so a core reset blocks the bus side before the cleared acknowledge arrives
  tsu_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_bus_ack_sync (
    .clk   (hclk),
    .rst_n (bus_rst_n),
    .d     (core_ack_q),
    .q     (bus_ack)
  );

  // Address decode
  always_comb begin
    bus_readable = 1'b0;
    bus_writable = 1'b0;
    if (ahb_haddr[7]) begin
      bus_readable = 1'b0;
    end else if (ahb_haddr[11:8] == 4'd0) begin
      case (ahb_haddr[6:2])
        WORD_ID,
        WORD_TOD_SNAP_SEC_HI,
        WORD_TOD_SNAP_SEC_LO,
        WORD_TOD_SNAP_NS,
        WORD_TOD_SNAP_FRAC,
        WORD_TOD_STATUS: begin
          bus_readable = 1'b1;
        end
        WORD_TOD_PERIOD,
        WORD_TOD_RATE_ADJ,
        WORD_TOD_SET_SEC_HI,
        WORD_TOD_SET_SEC_LO,
        WORD_TOD_SET_NS,
        WORD_TOD_SET_FRAC,
        WORD_RELOAD_INTERVAL,
        WORD_RELOAD_CTRL,
        WORD_AGE_TICK: begin
          bus_readable = 1'b1;
          bus_writable = 1'b1;
        end
        WORD_TOD_CMD: begin
          bus_writable = 1'b1;
        end
        default: begin
          bus_readable = 1'b0;
        end
      endcase
    end else if (ahb_haddr[11:8] <= 4'd4) begin
      if (ahb_haddr[6:2] < WORD_MATCH) begin
        bus_readable = 1'b1;
        bus_writable = 1'b1;
      end else if (ahb_haddr[6:2] == WORD_MATCH) begin
        bus_writable = 1'b1;
      end else if (ahb_haddr[6:2] <= WORD_LOST_FLAGS) begin
        bus_readable = 1'b1;
      end
    end
  end

  assign bus_legal = (ahb_hsize == 3'd2)
                   & (ahb_haddr[1:0] == 2'd0)
                   & (ahb_hwrite ? bus_writable : bus_readable);

  // A transfer taken while the bus reset synchronizer is still releasing is kept
  // (bus_fresh_q), because the master may start in the first cycle after hresetn rises.
  assign bus_state_now = (bus_rst_n | bus_fresh_q) ? bus_state_q : BUS_IDLE;
  assign bus_accept    = ((bus_state_now == BUS_IDLE) | (bus_state_now == BUS_ERROR2))
                       & ahb_hsel
                       & ahb_hready
                       & ahb_htrans[1];

  // Bus state machine
  always_comb begin
    bus_state_d = bus_state_now;
    bus_req_d   = bus_req_q;
    case (bus_state_now)
      BUS_IDLE,
      BUS_ERROR2: begin
        if (bus_accept & ~bus_legal) begin
          bus_state_d = BUS_ERROR1;
        end else if (bus_accept) begin
          bus_state_d = BUS_REQ;
        end else begin
          bus_state_d = BUS_IDLE;
        end
      end
      BUS_REQ: begin
        if (~bus_core_run & (bus_wait_q == 2'd3)) begin
          bus_state_d = BUS_ERROR1;
        end else if (bus_rst_n & bus_core_run & ~bus_ack) begin
          bus_state_d = BUS_WAIT;
          bus_req_d   = 1'b1;
        end
      end
      BUS_WAIT: begin
        if (~bus_core_run) begin
          bus_state_d = BUS_ERROR1;
          bus_req_d   = 1'b0;
        end else if (bus_ack & core_resp_error_q) begin
          bus_state_d = BUS_ERROR1;
          bus_req_d   = 1'b0;
        end else if (bus_ack) begin
          bus_state_d = BUS_IDLE;
          bus_req_d   = 1'b0;
        end
      end
      BUS_ERROR1: begin
        bus_state_d = BUS_ERROR2;
      end
      default: begin
        bus_state_d = BUS_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    bus_state_q     <= bus_state_d;
    bus_fresh_q     <= ~bus_rst_n & bus_accept;
    bus_hreadyout_q <= (bus_state_d == BUS_IDLE) | (bus_state_d == BUS_ERROR2);
    bus_hresp_q     <= (bus_state_d == BUS_ERROR1) | (bus_state_d == BUS_ERROR2);
  end

  // An access just after a core reset waits for the synchronizer before it gives up
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      bus_wait_q <= '0;
    end else if ((bus_state_q == BUS_REQ) & ~bus_core_run) begin
      bus_wait_q <= bus_wait_q + 2'd1;
    end else begin
      bus_wait_q <= '0;
    end
  end

  // Read data
  always_ff @(posedge hclk) begin
    if (!bus_rst_n) begin
      bus_hrdata_q <= '0;
    end else if ((bus_state_q == BUS_WAIT) & bus_ack & bus_core_run) begin
      bus_hrdata_q <= core_resp_data_q;
    end
  end

  // Holding registers
  always_ff @(posedge hclk) begin
    if (bus_accept) begin
      hold_addr_q  <= ahb_haddr[11:2];
      hold_write_q <= ahb_hwrite;
    end
    if (bus_state_q == BUS_REQ) begin
      hold_wdata_q <= ahb_hwdata;
    end
  end

  // Request
  always_ff @(posedge hclk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      bus_req_q <= 1'b0;
    end else if (!bus_core_run) begin
      bus_req_q <= 1'b0;
    end else begin
      bus_req_q <= bus_req_d;
    end
  end

  assign ahb_hrdata    = bus_hrdata_q;
  assign ahb_hreadyout = bus_hreadyout_q;
  assign ahb_hresp     = bus_hresp_q;

  // ==========================================================================
  // Core side of the bridge
  // ==========================================================================

  logic        core_req;
  logic        core_bus_run;
  logic        core_start;
  logic        core_stage1_q;
  logic        core_stage2_q;
  logic        core_stage3_q;
  logic        core_gate_q;
  logic [9:0]  core_addr_q;
  logic        core_write_q;
  logic [31:0] core_wdata_q;
  logic        core_error_q;
  logic [24:0] word_hot_q;
  logic        global_hot_q;
  logic [3:0]  port_hot_q;
  logic        core_stage2_next;
  logic        core_read;
  logic        core_read_next;
  logic        core_refused;
  logic        core_write_now;
  logic [31:0] load_data;
  logic        command_gclk;
  logic        decode_gclk;
  logic        read_gclk;
  logic        response_gclk;

  tsu_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_core_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (bus_req_q),
    .q     (core_req)
  );

  // Bus reset seen from the core, asserted synchronously
  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_bus_reset_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (hresetn),
    .q     (core_bus_run)
  );

  // The access starts once the configuration gate is open, because the command,
  // decode, read and response registers sit behind it
  assign core_start = core_req
                    & ~core_ack_q
                    & ~core_stage1_q
                    & ~core_stage2_q
                    & ~core_stage3_q
                    & core_bus_run
                    & core_gate_q;

  // Access pipeline: capture, decode, read and check, complete
  assign core_stage2_next = core_stage1_q & core_bus_run;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_stage1_q <= 1'b0;
      core_stage2_q <= 1'b0;
      core_stage3_q <= 1'b0;
    end else begin
      core_stage1_q <= core_start;
      core_stage2_q <= core_stage2_next;
      core_stage3_q <= core_stage2_q & core_bus_run;
    end
  end

  // Acknowledge
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack_q <= 1'b0;
    end else if (!core_bus_run) begin
      core_ack_q <= 1'b0;
    end else if (core_stage3_q) begin
      core_ack_q <= 1'b1;
    end else if (!core_req) begin
      core_ack_q <= 1'b0;
    end
  end

  // Configuration gate: open for an access in progress and through core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_gate_q <= 1'b1;
    end else begin
      core_gate_q <= (core_req & ~core_ack_q) | core_stage1_q | core_stage2_q | core_stage3_q;
    end
  end

  assign cfg_gate_en = core_gate_q;

  // Command
  tsu_clock_gate u_gate_command (
    .clk         (core_cfg_gclk),
    .enable      (core_start),
    .test_enable (scan_en),
    .gclk        (command_gclk)
  );

  always_ff @(posedge command_gclk) begin
    core_addr_q  <= hold_addr_q;
    core_write_q <= hold_write_q;
    core_wdata_q <= hold_wdata_q;
  end

  // One-hot selects, registered to keep the decode out of the wide muxes
  tsu_clock_gate u_gate_decode (
    .clk         (core_cfg_gclk),
    .enable      (core_stage1_q),
    .test_enable (scan_en),
    .gclk        (decode_gclk)
  );

  always_ff @(posedge decode_gclk) begin
    for (int word = 0; word < 25; word++) begin
      word_hot_q[word] <= (core_addr_q[5:0] == 6'(word));
    end
    global_hot_q <= (core_addr_q[9:6] == 4'd0);
    for (int port = 0; port < 4; port++) begin
      port_hot_q[port] <= (core_addr_q[9:6] == 4'(port + 1));
    end
  end

  assign core_read      = core_stage2_q & ~core_write_q;
  assign core_read_next = core_stage2_next & ~core_write_q;

  // Global read word of the first read stage
  tsu_clock_gate u_gate_read (
    .clk         (core_cfg_gclk),
    .enable      (core_read),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  // MATCH while that port searches is refused
  assign core_refused   = core_write_q & word_hot_q[WORD_MATCH] & |(port_hot_q & match_busy);
  assign core_write_now = core_stage2_q & core_write_q & ~core_refused & core_bus_run;

  always_ff @(posedge core_cfg_gclk) begin
    if (core_stage2_q) begin
      core_error_q <= core_refused;
    end
  end

  // Reset and write share one load path, so the reset costs no gate per register bit
  assign load_data = core_wdata_q & {32{core_rst_n}};

  // ==========================================================================
  // Global registers
  // ==========================================================================

  logic [22:0] global_write_q;
  logic [31:0] tod_period_q;
  logic [31:0] tod_rate_adj_q;
  logic [15:0] set_sec_hi_q;
  logic [31:0] set_sec_lo_q;
  logic [31:0] set_ns_q;
  logic [15:0] set_frac_q;
  logic [23:0] reload_interval_q;
  logic [15:0] phase_bound_q;
  logic [3:0]  phase_shift_q;
  logic [31:0] age_period_q;
  logic        set_strobe_q;
  logic        snapshot_strobe_q;
  logic        set_discarded_q;
  logic        clear_tod_status_q;

  // Write strobes, one flop per register
  always_ff @(posedge core_cfg_gclk) begin
    for (int word = 0; word < 23; word++) begin
      if (!core_rst_n) begin
        global_write_q[word] <= 1'b0;
      end else begin
        global_write_q[word] <= core_write_now & global_hot_q & word_hot_q[word];
      end
    end
  end

  // Word gates: each opens for a write of its word and through reset
  logic [22:0] global_load;
  logic        tod_period_gclk;
  logic        tod_rate_adj_gclk;
  logic        set_sec_hi_gclk;
  logic        set_sec_lo_gclk;
  logic        set_ns_gclk;
  logic        set_frac_gclk;
  logic        reload_interval_gclk;
  logic        reload_ctrl_gclk;
  logic        age_period_gclk;

  assign global_load = global_write_q | {23{~core_rst_n}};

  tsu_clock_gate u_gate_tod_period (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_TOD_PERIOD]),
    .test_enable (scan_en),
    .gclk        (tod_period_gclk)
  );

  tsu_clock_gate u_gate_tod_rate_adj (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_TOD_RATE_ADJ]),
    .test_enable (scan_en),
    .gclk        (tod_rate_adj_gclk)
  );

  tsu_clock_gate u_gate_set_sec_hi (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_TOD_SET_SEC_HI]),
    .test_enable (scan_en),
    .gclk        (set_sec_hi_gclk)
  );

  tsu_clock_gate u_gate_set_sec_lo (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_TOD_SET_SEC_LO]),
    .test_enable (scan_en),
    .gclk        (set_sec_lo_gclk)
  );

  tsu_clock_gate u_gate_set_ns (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_TOD_SET_NS]),
    .test_enable (scan_en),
    .gclk        (set_ns_gclk)
  );

  tsu_clock_gate u_gate_set_frac (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_TOD_SET_FRAC]),
    .test_enable (scan_en),
    .gclk        (set_frac_gclk)
  );

  tsu_clock_gate u_gate_reload_interval (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_RELOAD_INTERVAL]),
    .test_enable (scan_en),
    .gclk        (reload_interval_gclk)
  );

  tsu_clock_gate u_gate_reload_ctrl (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_RELOAD_CTRL]),
    .test_enable (scan_en),
    .gclk        (reload_ctrl_gclk)
  );

  tsu_clock_gate u_gate_age_period (
    .clk         (core_cfg_gclk),
    .enable      (global_load[WORD_AGE_TICK]),
    .test_enable (scan_en),
    .gclk        (age_period_gclk)
  );

  // Words
  always_ff @(posedge tod_period_gclk) begin
    tod_period_q <= core_rst_n ? core_wdata_q : TOD_PERIOD_RESET;
  end

  always_ff @(posedge tod_rate_adj_gclk) begin
    tod_rate_adj_q <= load_data;
  end

  always_ff @(posedge set_sec_hi_gclk) begin
    set_sec_hi_q <= load_data[15:0];
  end

  always_ff @(posedge set_sec_lo_gclk) begin
    set_sec_lo_q <= load_data;
  end

  always_ff @(posedge set_ns_gclk) begin
    set_ns_q <= load_data;
  end

  always_ff @(posedge set_frac_gclk) begin
    set_frac_q <= load_data[15:0];
  end

  always_ff @(posedge reload_interval_gclk) begin
    reload_interval_q <= core_rst_n ? core_wdata_q[23:0] : RELOAD_INTERVAL_RESET;
  end

  always_ff @(posedge reload_ctrl_gclk) begin
    phase_bound_q <= core_rst_n ? core_wdata_q[15:0] : PHASE_BOUND_RESET;
    phase_shift_q <= core_rst_n ? core_wdata_q[19:16] : PHASE_SHIFT_RESET;
  end

  always_ff @(posedge age_period_gclk) begin
    age_period_q <= load_data;
  end

  // Master commands
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      set_strobe_q      <= 1'b0;
      snapshot_strobe_q <= 1'b0;
    end else begin
      set_strobe_q      <= global_write_q[WORD_TOD_CMD] & core_wdata_q[0];
      snapshot_strobe_q <= global_write_q[WORD_TOD_CMD] & core_wdata_q[1];
    end
  end

  // Clear-on-read acts in the cycle that samples the value, and an event in that
  // same cycle is kept for the next read. The clear is decoded from the command
  // a cycle ahead, so that it comes from a flop and not from the wide read decode.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_tod_status_q <= 1'b0;
    end else begin
      clear_tod_status_q <= core_read_next & (core_addr_q == {4'd0, 1'b0, WORD_TOD_STATUS});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      set_discarded_q <= 1'b0;
    end else if (clear_tod_status_q) begin
      set_discarded_q <= tod_set_discarded;
    end else if (tod_set_discarded) begin
      set_discarded_q <= 1'b1;
    end
  end

  assign cfg_tod_period      = tod_period_q;
  assign cfg_tod_rate_adj    = tod_rate_adj_q;
  assign cfg_reload_interval = reload_interval_q;
  assign cfg_phase_bound     = phase_bound_q;
  assign cfg_phase_shift     = phase_shift_q;
  assign tod_set_strobe      = set_strobe_q;
  assign tod_set_value       = {set_sec_hi_q, set_sec_lo_q, set_ns_q, set_frac_q};
  assign tod_snapshot_strobe = snapshot_strobe_q;

  // ==========================================================================
  // Age tick
  // ==========================================================================

  logic [31:0] age_remaining_q;
  logic        age_tick_q;
  logic        age_enabled;
  logic        age_last;

  assign age_enabled = (age_period_q != 32'd0);
  assign age_last    = (age_remaining_q[31:1] == 31'd0);

  // Counts down from AGE_TICK and ticks on one; zero stops it, a write restarts it
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      age_remaining_q <= '0;
      age_tick_q      <= 1'b0;
    end else begin
      age_tick_q <= age_enabled & (age_remaining_q == 32'd1);
      if (!age_enabled | global_write_q[WORD_AGE_TICK]) begin
        age_remaining_q <= '0;
      end else if (age_last) begin
        age_remaining_q <= age_period_q;
      end else begin
        age_remaining_q <= age_remaining_q - 32'd1;
      end
    end
  end

  assign age_tick = age_tick_q;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [3:0][31:0] port_word_q;

  for (genvar port = 0; port < 4; port++) begin : g_port

    logic [16:0]      write_q;
    logic [2:0]       rx_cfg_q;
    logic [2:0]       tx_cfg_q;
    logic [23:0]      rx_period_q;
    logic [23:0]      tx_period_q;
    logic [19:0]      rx_column_step_q;
    logic [19:0]      tx_column_step_q;
    logic [31:0]      rx_am_correction_q;
    logic [31:0]      tx_am_correction_q;
    logic [3:0][31:0] rx_latency_q;
    logic [3:0][31:0] tx_latency_q;
    logic [31:0]      rx_latency_used_q;
    logic [31:0]      tx_latency_used_q;
    logic [27:0]      match_key_q;
    logic             match_start_q;
    logic [15:0]      txfifo_lost_q;
    logic [15:0]      rx_lost_q;
    logic [15:0]      tx_lost_q;
    logic             clear_txfifo_lost_q;
    logic             clear_lost_flags_q;
    logic [31:0]      word;

    // Write strobes, one flop per register
    always_ff @(posedge core_cfg_gclk) begin
      for (int index = 0; index < 17; index++) begin
        if (!core_rst_n) begin
          write_q[index] <= 1'b0;
        end else begin
          write_q[index] <= core_write_now & port_hot_q[port] & word_hot_q[index];
        end
      end
    end

    // Word gates: each opens for a write of its word and through reset
    logic [16:0] load;
    logic        rx_cfg_gclk;
    logic        tx_cfg_gclk;
    logic        rx_period_gclk;
    logic        tx_period_gclk;
    logic        rx_column_step_gclk;
    logic        tx_column_step_gclk;
    logic        rx_am_correction_gclk;
    logic        tx_am_correction_gclk;
    logic        match_key_gclk;

    assign load = write_q | {17{~core_rst_n}};

    // Direction CFG and the latency constant in use. The constant is taken
    // when CFG is written. The speed and the constants change only while the
    // direction is disabled, and enabling it writes CFG, so the partition pins
    // are driven straight from flops rather than through the speed select.
    tsu_clock_gate u_gate_rx_cfg (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_RX_CFG]),
      .test_enable (scan_en),
      .gclk        (rx_cfg_gclk)
    );

    always_ff @(posedge rx_cfg_gclk) begin
      rx_cfg_q          <= load_data[2:0];
      rx_latency_used_q <= core_rst_n ? rx_latency_q[load_data[2:1]] : '0;
    end

    tsu_clock_gate u_gate_tx_cfg (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_TX_CFG]),
      .test_enable (scan_en),
      .gclk        (tx_cfg_gclk)
    );

    always_ff @(posedge tx_cfg_gclk) begin
      tx_cfg_q          <= load_data[2:0];
      tx_latency_used_q <= core_rst_n ? tx_latency_q[load_data[2:1]] : '0;
    end

    // Configuration words
    tsu_clock_gate u_gate_rx_period (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_RX_PERIOD]),
      .test_enable (scan_en),
      .gclk        (rx_period_gclk)
    );

    always_ff @(posedge rx_period_gclk) begin
      rx_period_q <= core_rst_n ? core_wdata_q[23:0] : PERIOD_RESET;
    end

    tsu_clock_gate u_gate_tx_period (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_TX_PERIOD]),
      .test_enable (scan_en),
      .gclk        (tx_period_gclk)
    );

    always_ff @(posedge tx_period_gclk) begin
      tx_period_q <= core_rst_n ? core_wdata_q[23:0] : PERIOD_RESET;
    end

    tsu_clock_gate u_gate_rx_column_step (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_RX_COLUMN_STEP]),
      .test_enable (scan_en),
      .gclk        (rx_column_step_gclk)
    );

    always_ff @(posedge rx_column_step_gclk) begin
      rx_column_step_q <= core_rst_n ? core_wdata_q[19:0] : COLUMN_STEP_RESET;
    end

    tsu_clock_gate u_gate_tx_column_step (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_TX_COLUMN_STEP]),
      .test_enable (scan_en),
      .gclk        (tx_column_step_gclk)
    );

    always_ff @(posedge tx_column_step_gclk) begin
      tx_column_step_q <= core_rst_n ? core_wdata_q[19:0] : COLUMN_STEP_RESET;
    end

    tsu_clock_gate u_gate_rx_am_correction (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_RX_AM_CORR]),
      .test_enable (scan_en),
      .gclk        (rx_am_correction_gclk)
    );

    always_ff @(posedge rx_am_correction_gclk) begin
      rx_am_correction_q <= load_data;
    end

    tsu_clock_gate u_gate_tx_am_correction (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_TX_AM_CORR]),
      .test_enable (scan_en),
      .gclk        (tx_am_correction_gclk)
    );

    always_ff @(posedge tx_am_correction_gclk) begin
      tx_am_correction_q <= load_data;
    end

    // Latency constants, one word per speed
    for (genvar speed = 0; speed < 4; speed++) begin : g_speed

      logic        rx_latency_gclk;
      logic        tx_latency_gclk;

      tsu_clock_gate u_gate_rx_latency (
        .clk         (core_cfg_gclk),
        .enable      (load[WORD_RX_LATENCY + 5'(speed)]),
        .test_enable (scan_en),
        .gclk        (rx_latency_gclk)
      );

      tsu_clock_gate u_gate_tx_latency (
        .clk         (core_cfg_gclk),
        .enable      (load[WORD_TX_LATENCY + 5'(speed)]),
        .test_enable (scan_en),
        .gclk        (tx_latency_gclk)
      );

      always_ff @(posedge rx_latency_gclk) begin
        rx_latency_q[speed] <= load_data;
      end

      always_ff @(posedge tx_latency_gclk) begin
        tx_latency_q[speed] <= load_data;
      end

    end

    // Search key
    tsu_clock_gate u_gate_match_key (
      .clk         (core_cfg_gclk),
      .enable      (load[WORD_MATCH]),
      .test_enable (scan_en),
      .gclk        (match_key_gclk)
    );

    always_ff @(posedge match_key_gclk) begin
      match_key_q <= load_data[27:0];
    end

    // Search start, one cycle after the key is written
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        match_start_q <= 1'b0;
      end else begin
        match_start_q <= write_q[WORD_MATCH];
      end
    end

    assign cfg_rx_enable[port]        = rx_cfg_q[0];
    assign cfg_tx_enable[port]        = tx_cfg_q[0];
    assign cfg_rx_period[port]        = rx_period_q;
    assign cfg_tx_period[port]        = tx_period_q;
    assign cfg_rx_column_step[port]   = rx_column_step_q;
    assign cfg_tx_column_step[port]   = tx_column_step_q;
    assign cfg_rx_am_correction[port] = rx_am_correction_q;
    assign cfg_tx_am_correction[port] = tx_am_correction_q;
    assign cfg_rx_latency[port]       = rx_latency_used_q;
    assign cfg_tx_latency[port]       = tx_latency_used_q;
    assign match_key[port]            = match_key_q;
    assign match_start[port]          = match_start_q;

    // Clear strobes, decoded a cycle ahead as for TOD_STATUS
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        clear_txfifo_lost_q <= 1'b0;
        clear_lost_flags_q  <= 1'b0;
      end else begin
        clear_txfifo_lost_q <= core_read_next & (core_addr_q == {4'(port + 1), 1'b0, WORD_TXFIFO_LOST});
        clear_lost_flags_q  <= core_read_next & (core_addr_q == {4'(port + 1), 1'b0, WORD_LOST_FLAGS});
      end
    end

    // Status counters: clear-on-read keeps an event of the read cycle. The
    // transmit counters run on gates of their own on the free clock, opened by
    // the event, the clear and reset. The receive counter stays on the free
    // clock, because its event comes from rx_tag_ready through the handshake
    // and is too late for a gate enable.
    logic txfifo_lost_gclk;
    logic tx_lost_gclk;

    tsu_clock_gate u_gate_txfifo_lost (
      .clk         (core_clk),
      .enable      (~core_rst_n | clear_txfifo_lost_q | txfifo_lost_pulse[port]),
      .test_enable (scan_en),
      .gclk        (txfifo_lost_gclk)
    );

    tsu_clock_gate u_gate_tx_lost (
      .clk         (core_clk),
      .enable      (~core_rst_n | clear_lost_flags_q | tx_lost_pulse[port]),
      .test_enable (scan_en),
      .gclk        (tx_lost_gclk)
    );

    // Saturating count: the carry in drops at all ones
    always_ff @(posedge txfifo_lost_gclk) begin
      if (!core_rst_n) begin
        txfifo_lost_q <= '0;
      end else if (clear_txfifo_lost_q) begin
        txfifo_lost_q <= {15'd0, txfifo_lost_pulse[port]};
      end else begin
        txfifo_lost_q <= txfifo_lost_q + {15'd0, ~&txfifo_lost_q};
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        rx_lost_q <= '0;
      end else if (clear_lost_flags_q) begin
        rx_lost_q <= {15'd0, rx_lost_pulse[port]};
      end else if (rx_lost_pulse[port] & ~&rx_lost_q) begin
        rx_lost_q <= rx_lost_q + 16'd1;
      end
    end

    always_ff @(posedge tx_lost_gclk) begin
      if (!core_rst_n) begin
        tx_lost_q <= '0;
      end else if (clear_lost_flags_q) begin
        tx_lost_q <= {15'd0, tx_lost_pulse[port]};
      end else begin
        tx_lost_q <= tx_lost_q + {15'd0, ~&tx_lost_q};
      end
    end

    // Read select, first stage
    always_comb begin
      word = pick(word_hot_q[WORD_RX_CFG], {29'd0, rx_cfg_q})
           | pick(word_hot_q[WORD_TX_CFG], {29'd0, tx_cfg_q})
           | pick(word_hot_q[WORD_RX_PERIOD], {8'd0, rx_period_q})
           | pick(word_hot_q[WORD_TX_PERIOD], {8'd0, tx_period_q})
           | pick(word_hot_q[WORD_RX_COLUMN_STEP], {12'd0, rx_column_step_q})
           | pick(word_hot_q[WORD_TX_COLUMN_STEP], {12'd0, tx_column_step_q})
           | pick(word_hot_q[WORD_RX_AM_CORR], rx_am_correction_q)
           | pick(word_hot_q[WORD_TX_AM_CORR], tx_am_correction_q)
           | pick(word_hot_q[WORD_MATCH_STATUS], {29'd0, match_found[port], match_done[port], match_busy[port]})
           | pick(word_hot_q[WORD_TXFIFO_COUNT], {23'd0, txfifo_count[port]})
           | pick(word_hot_q[WORD_TXFIFO_LOST], {16'd0, txfifo_lost_q})
           | pick(word_hot_q[WORD_LOST_FLAGS], {tx_lost_q, rx_lost_q});
      for (int index = 0; index < 4; index++) begin
        word = word
             | pick(word_hot_q[WORD_RX_LATENCY + 5'(index)], rx_latency_q[index])
             | pick(word_hot_q[WORD_TX_LATENCY + 5'(index)], tx_latency_q[index])
             | pick(word_hot_q[WORD_MATCH_RECORD + 5'(index)] & match_found[port],
                    match_record[port][32 * index +: 32]);
      end
    end

    // Each read word has a gate of its own, so that no read tree spans the
    // whole strip.
    logic word_gclk;

    tsu_clock_gate u_gate_port_word (
      .clk         (core_cfg_gclk),
      .enable      (core_read),
      .test_enable (scan_en),
      .gclk        (word_gclk)
    );

    always_ff @(posedge word_gclk) begin
      port_word_q[port] <= word;
    end

  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic [31:0] global_word;
  logic [31:0] global_word_q;
  logic [31:0] read_data;

  // First stage: one word per block
  always_comb begin
    global_word = pick(word_hot_q[WORD_ID], ID_VALUE)
                | pick(word_hot_q[WORD_TOD_PERIOD], tod_period_q)
                | pick(word_hot_q[WORD_TOD_RATE_ADJ], tod_rate_adj_q)
                | pick(word_hot_q[WORD_TOD_SET_SEC_HI], {16'd0, set_sec_hi_q})
                | pick(word_hot_q[WORD_TOD_SET_SEC_LO], set_sec_lo_q)
                | pick(word_hot_q[WORD_TOD_SET_NS], set_ns_q)
                | pick(word_hot_q[WORD_TOD_SET_FRAC], {16'd0, set_frac_q})
                | pick(word_hot_q[WORD_TOD_SNAP_SEC_HI], {16'd0, tod_snapshot_value[95:80]})
                | pick(word_hot_q[WORD_TOD_SNAP_SEC_LO], tod_snapshot_value[79:48])
                | pick(word_hot_q[WORD_TOD_SNAP_NS], tod_snapshot_value[47:16])
                | pick(word_hot_q[WORD_TOD_SNAP_FRAC], {16'd0, tod_snapshot_value[15:0]})
                | pick(word_hot_q[WORD_TOD_STATUS], {30'd0, set_discarded_q, tod_master_valid})
                | pick(word_hot_q[WORD_RELOAD_INTERVAL], {8'd0, reload_interval_q})
                | pick(word_hot_q[WORD_RELOAD_CTRL], {12'd0, phase_shift_q, phase_bound_q})
                | pick(word_hot_q[WORD_AGE_TICK], age_period_q);
  end

  always_ff @(posedge read_gclk) begin
    global_word_q <= global_word;
  end

  // Second stage: pick the block
  always_comb begin
    read_data = pick(global_hot_q, global_word_q);
    for (int port = 0; port < 4; port++) begin
      read_data = read_data | pick(port_hot_q[port], port_word_q[port]);
    end
  end

  // Response, held while the acknowledge is high
  tsu_clock_gate u_gate_response (
    .clk         (core_cfg_gclk),
    .enable      (core_stage3_q),
    .test_enable (scan_en),
    .gclk        (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    core_resp_data_q  <= core_write_q ? 32'd0 : read_data;
    core_resp_error_q <= core_error_q;
  end

endmodule
