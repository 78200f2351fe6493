// ============================================================================
// tsu_tod_master.sv
// Master time of day and port reload generation
// ============================================================================

module tsu_tod_master (
  input  logic        core_clk,
  input  logic        core_cfg_gclk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [95:0] tod_load_value,
  input  logic        tod_load_strobe,
  input  logic [31:0] cfg_period,
  input  logic [31:0] cfg_rate_adj,
  input  logic        set_strobe,
  input  logic [95:0] set_value,
  input  logic        snapshot_strobe,
  input  logic [23:0] cfg_reload_interval,
  input  logic [15:0] cfg_phase_bound,
  input  logic [3:0]  cfg_phase_shift,
  output logic [95:0] snapshot_value,
  output logic        master_valid,
  output logic        set_discarded,
  output logic [95:0] tod_value,
  output logic        tod_valid,
  output logic [15:0] tod_phase_bound,
  output logic [3:0]  tod_phase_shift,
  output logic [7:0]  tod_step,
  output logic [7:0]  tod_toggle,
  input  logic [7:0]  tod_ack,
  output logic        busy
);

  // Adding 2^30 - 10^9 carries out of 30 bits exactly when a sum reaches 10^9.
  // The offset has nine low zero bits, so an integer step below 512 ns is ORed in.
  localparam logic [30:0] WRAP_OFFSET   = 31'd73_741_824;
  localparam logic [29:0] NS_LAST       = 30'd999_999_999;
  localparam int          HOLD_CYCLES   = 16;
  localparam logic [23:0] MIN_INTERVAL  = 24'd32;

  // A loaded value stands for the second cycle after the edge that samples its
  // strobe, and reaches the accumulator two cycles after that, so it is
  // advanced by 2^LOAD_SHIFT steps.
  localparam int          LOAD_SHIFT    = 1;

  // ==========================================================================
  // Step per core cycle, in 2^-40 ns
  // ==========================================================================

  logic [47:0] step_q;
  logic [49:0] step_load;
  logic [30:0] step_load_wrap_q;
  logic [39:0] step_frac;
  logic [7:0]  step_ns;

  // Configuration is registered before use, so a change settles in two cycles.
  always_ff @(posedge core_clk) begin
    step_q           <= {cfg_period, 16'h0000} + {{16{cfg_rate_adj[31]}}, cfg_rate_adj};
    step_load_wrap_q <= WRAP_OFFSET + 31'(step_load[49:40]);
  end

  assign step_frac = step_q[39:0];
  assign step_ns   = step_q[47:40];
  assign step_load = 50'(step_q) << LOAD_SHIFT;

  // ==========================================================================
  // West load and bus SET
  // ==========================================================================

  logic        west_strobe_q;
  logic [95:0] west_value_q;
  logic        load_request;
  logic [95:0] load_source;
  logic [29:0] load_source_ns;

  logic        source_q;
  logic [47:0] source_sec_q;
  logic [29:0] source_ns_q;
  logic [15:0] source_frac_q;

  logic [40:0] load_frac_sum;
  logic [29:0] load_ns_plain;
  logic [30:0] load_ns_wrapped;

  logic        load_q;
  logic [47:0] load_sec_q;
  logic        load_sec_carry_q;
  logic [29:0] load_ns_q;
  logic        load_ns_carry_q;
  logic [39:0] load_frac_q;

  // West input register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      west_strobe_q <= 1'b0;
    end else begin
      west_strobe_q <= tod_load_strobe;
    end
  end

  always_ff @(posedge core_clk) begin
    west_value_q <= tod_load_value;
  end

  // The west load wins over a SET in the same cycle
  assign load_request = west_strobe_q || set_strobe;
  assign load_source  = west_strobe_q ? west_value_q : set_value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      set_discarded <= 1'b0;
    end else begin
      set_discarded <= west_strobe_q && set_strobe;
    end
  end

  // A nanosecond field above 999,999,999 loads as 999,999,999.
  assign load_source_ns = (load_source[47:16] > 32'(NS_LAST)) ? NS_LAST : load_source[45:16];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      source_q <= 1'b0;
    end else begin
      source_q <= load_request;
    end
  end

  // Load data on the gated clock, which busy opens at the edge that samples a
  // load request and at the edge after it. Each stage has a second gate,
  // opened by the request and by source_q, because its value is read only in
  // the cycle after such an edge.
  logic source_gclk;
  logic load_gclk;

  tsu_clock_gate u_gate_source (
    .clk         (core_cfg_gclk),
    .enable      (load_request),
    .test_enable (scan_en),
    .gclk        (source_gclk)
  );

  tsu_clock_gate u_gate_load (
    .clk         (core_cfg_gclk),
    .enable      (source_q),
    .test_enable (scan_en),
    .gclk        (load_gclk)
  );

  always_ff @(posedge source_gclk) begin
    source_sec_q  <= load_source[95:48];
    source_ns_q   <= load_source_ns;
    source_frac_q <= load_source[15:0];
  end

  // Source value advanced by the load latency
  assign load_frac_sum   = {1'b0, source_frac_q, 24'h000000} + {1'b0, step_load[39:0]};
  assign load_ns_plain   = source_ns_q + 30'(step_load[49:40]);
  assign load_ns_wrapped = {1'b0, source_ns_q} + step_load_wrap_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= source_q;
    end
  end

  always_ff @(posedge load_gclk) begin
    load_sec_q       <= source_sec_q;
    load_sec_carry_q <= load_ns_wrapped[30];
    load_ns_q        <= load_ns_wrapped[30] ? load_ns_wrapped[29:0] : load_ns_plain;
    load_ns_carry_q  <= load_frac_sum[40];
    load_frac_q      <= load_frac_sum[39:0];
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // Carries into nanoseconds and seconds are registered and added one cycle
  // later, so no path holds more than one 40-bit adder. master_q resolves them.
  logic [47:0] sec_q;
  logic        sec_carry_q;
  logic [29:0] ns_q;
  logic        ns_carry_q;
  logic [39:0] frac_q;
  logic [40:0] frac_sum;
  logic [29:0] ns_plain;
  logic [30:0] ns_wrapped;

  assign frac_sum   = {1'b0, frac_q} + {1'b0, step_frac};
  assign ns_plain   = ns_q + 30'(step_ns) + 30'(ns_carry_q);
  assign ns_wrapped = {1'b0, ns_q} + (WRAP_OFFSET | {23'b0, step_ns}) + {30'b0, ns_carry_q};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sec_q       <= '0;
      sec_carry_q <= 1'b0;
      ns_q        <= '0;
      ns_carry_q  <= 1'b0;
      frac_q      <= '0;
    end else if (load_q) begin
      sec_q       <= load_sec_q;
      sec_carry_q <= load_sec_carry_q;
      ns_q        <= load_ns_q;
      ns_carry_q  <= load_ns_carry_q;
      frac_q      <= load_frac_q;
    end else begin
      sec_q       <= sec_q + 48'(sec_carry_q);
      sec_carry_q <= ns_wrapped[30];
      ns_q        <= ns_wrapped[30] ? ns_wrapped[29:0] : ns_plain;
      ns_carry_q  <= frac_sum[40];
      frac_q      <= frac_sum[39:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      master_valid <= 1'b0;
    end else if (load_q) begin
      master_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Master time with carries resolved
  // ==========================================================================

  logic [95:0] master_next;
  logic [95:0] master_q;
  logic        ns_rollover;

  // A pending second and a nanosecond carry into 999,999,999 never come together.
  assign ns_rollover = ns_carry_q && (ns_q == NS_LAST);

  assign master_next[95:48] = sec_q + 48'(sec_carry_q || ns_rollover);
  assign master_next[47:16] = ns_rollover ? 32'd0 : 32'(ns_q) + 32'(ns_carry_q);
  assign master_next[15:0]  = frac_q[39:24];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      master_q <= '0;
    end else begin
      master_q <= master_next;
    end
  end

  // Snapshot of the master time in the strobe cycle
  logic snapshot_gclk;

  tsu_clock_gate u_gate_snapshot (
    .clk         (core_cfg_gclk),
    .enable      (~core_rst_n | snapshot_strobe),
    .test_enable (scan_en),
    .gclk        (snapshot_gclk)
  );

  always_ff @(posedge snapshot_gclk) begin
    snapshot_value <= core_rst_n ? master_q : '0;
  end

  // ==========================================================================
  // Reload requests
  // ==========================================================================

  logic [23:0] interval_count_q;
  logic [23:0] interval_cycles;
  logic        periodic_request;
  logic        request;
  logic [3:0]  hold_q;
  logic [3:0]  hold_d;
  logic        reload_issue_q;
  logic        reload_issue_d;
  logic        reload_issue;

  // Periodic
  assign interval_cycles  = (cfg_reload_interval < MIN_INTERVAL) ? MIN_INTERVAL : cfg_reload_interval;
  assign periodic_request = (cfg_reload_interval != '0) && (interval_count_q == '0);
  assign request          = periodic_request || load_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      interval_count_q <= '0;
    end else if (cfg_reload_interval == '0) begin
      interval_count_q <= '0;
    end else if (interval_count_q == '0) begin
      interval_count_q <= interval_cycles - 24'd1;
    end else begin
      interval_count_q <= interval_count_q - 24'd1;
    end
  end

  // Handshake per direction: rx of ports 0 to 3, then tx. A direction
  // acknowledges a reload by returning its toggle, and gets the next one only
  // after that, so reloads that meet a stopped port clock merge into one and
  // never cancel in pairs.
  logic [7:0] ack_sync;
  logic [7:0] idle;
  logic [7:0] toggle_q;
  logic [7:0] step_out_q;
  logic [7:0] served_q;
  logic [7:0] pending_q;
  logic [7:0] pending_d;
  logic [7:0] step_pending_q;
  logic [7:0] step_pending_d;
  logic [7:0] serve;
  logic [7:0] stale;

  tsu_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (tod_ack),
    .q     (ack_sync)
  );

  assign idle  = ~(ack_sync ^ toggle_q);
  assign serve = {8{reload_issue}} & pending_q & idle;

  // A running port returns its toggle well inside the hold. One that has not
  // by the end of the hold is stopped, and takes that reload only when its
  // clock restarts, with a master value from before the restart, so it is
  // given one more reload after it has taken that one.
  assign stale = {8{hold_q == 4'd1}} & served_q & ~idle;

  // Requests, merged per direction while the direction or the hold is busy
  assign pending_d      = (pending_q & ~serve) | {8{request}} | stale;
  assign step_pending_d = (step_pending_q & ~serve) | {8{load_q}};

  always_comb begin
    if (reload_issue) begin
      hold_d = 4'(HOLD_CYCLES - 1);
    end else if (hold_q != '0) begin
      hold_d = hold_q - 4'd1;
    end else begin
      hold_d = hold_q;
    end
  end

  // The issue is registered from the next state of the requests and the
  // hold, so that the gate request below also comes from a flop.
  assign reload_issue_d = ((pending_d & idle) != '0) && (hold_d == '0);
  assign reload_issue   = reload_issue_q;

  // Reset leaves one reload pending for every direction, with the master
  // still invalid. The reset value of the hold counts as a change, so the
  // first reload also waits it out.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pending_q      <= '1;
      step_pending_q <= '0;
      hold_q         <= 4'(HOLD_CYCLES - 1);
      reload_issue_q <= 1'b0;
    end else begin
      pending_q      <= pending_d;
      step_pending_q <= step_pending_d;
      hold_q         <= hold_d;
      reload_issue_q <= reload_issue_d;
    end
  end

  // ==========================================================================
  // Reload outputs
  // ==========================================================================

  // The phase bound and shift travel with the value, so a reload uses the
  // settings of the cycle that issues it.
  logic reload_gclk;

  tsu_clock_gate u_gate_reload (
    .clk         (core_cfg_gclk),
    .enable      (~core_rst_n | reload_issue_q),
    .test_enable (scan_en),
    .gclk        (reload_gclk)
  );

  always_ff @(posedge reload_gclk) begin
    tod_value       <= core_rst_n ? master_next : '0;
    tod_valid       <= core_rst_n && master_valid;
    tod_phase_bound <= cfg_phase_bound;
    tod_phase_shift <= cfg_phase_shift;
    toggle_q        <= core_rst_n ? (toggle_q ^ serve) : '0;
    step_out_q      <= core_rst_n ? ((step_out_q & ~serve) | (step_pending_q & serve)) : '0;
    served_q        <= core_rst_n ? serve : '0;
  end

  assign tod_toggle = toggle_q;
  assign tod_step   = step_out_q;

  // ==========================================================================
  // Configuration gate request
  // ==========================================================================

  // The load data, snapshot and reload value registers run on the gated clock.
  // The request is a flop, high in the cycles of a west strobe, a load and a
  // reload issue, so that the gate beside it at the west tap takes its enable
  // from flops alone, as it does from the register side's request. A
  // SET or snapshot strobe needs no term here: it comes one cycle after its
  // register write, and the register side keeps the gate open through that
  // cycle, as it does through core reset.
  logic busy_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= tod_load_strobe | load_request | reload_issue_d;
    end
  end

  assign busy = busy_q;

endmodule
