// ============================================================================
// tsu_tod_counter.sv
// Port time-of-day counter with reload from the master
// ============================================================================

module tsu_tod_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_run,
  input  logic        enable,
  input  logic [95:0] tod_value,
  input  logic        tod_valid,
  input  logic        tod_step,
  input  logic        tod_toggle,
  input  logic [15:0] tod_phase_bound,
  input  logic [3:0]  tod_phase_shift,
  output logic        tod_ack,
  input  logic [23:0] cfg_period,
  output logic [95:0] tod,
  output logic        tod_ok,
  input  logic        scan_en
);

  // One second in 2^-16 ns, and the period register's reset value (1.28 ns)
  localparam logic signed [51:0] SECOND       = 52'sd65536000000000;
  localparam logic [23:0]        PERIOD_RESET = 24'h0147AE;

  // The counter register runs one period ahead: during the cycle after edge n
  // it holds T(n+1), so the latch at edge 1 needs no adder. A reload sampled by
  // the first toggle synchronizer stage at edge 1 shows T(8) = tod_value +
  // 8 x period, so the reload latency L is 8 port cycles.

  logic [47:0]        seconds_q;
  logic [47:0]        nanos_q;
  logic signed [27:0] step_q;
  logic               from_reference_q;
  logic               ok_q;
  logic               first_q;

  assign tod    = {seconds_q, nanos_q};
  assign tod_ok = ok_q;

  // The period is taken only while the direction is enabled, when the
  // register may not change, because the counter adds it on every cycle and
  // software changes it while the direction is disabled.
  logic [23:0] period_q;
  logic        period_clk;

  tsu_clock_gate u_gate_period (
    .clk         (clk),
    .enable      (enable | ~rst_n),
    .test_enable (scan_en),
    .gclk        (period_clk)
  );

  always_ff @(posedge period_clk) begin
    period_q <= rst_n ? cfg_period : PERIOD_RESET;
  end

  // ==========================================================================
  // Reload pipeline
  // ==========================================================================

  logic toggle_sync;
  logic toggle_seen_q;
  logic detect;

  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_toggle_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (tod_toggle),
    .q     (toggle_sync)
  );

  // The seen copy follows the synchronizer through reset, so a reset never
  // looks like a reload.
  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_sync;
  end

  // A toggle that changed while the clock was stopped in reset reaches the
  // synchronizer output as the reset ends. Detection starts three cycles after
  // release, so that change is taken as history and not as a stale reload.
  logic [1:0] settle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else if (settle_q != 2'd3) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign detect = (toggle_sync ^ toggle_seen_q) && (settle_q == 2'd3);

  // The toggle goes back to the master once the held value is captured, or
  // where reset ignores it, and the master sends this direction no other
  // reload before that. It waits while the crossing FIFO has not taken back a
  // core reset, so that a reload which the master then sends for a late one
  // arrives when ts_valid can rise again.
  logic ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (core_run) begin
      ack_q <= toggle_seen_q;
    end
  end

  assign tod_ack = ack_q;

  // Capture the held master value (edge 3)
  logic        reference_valid_q;
  logic [47:0] reference_seconds_q;
  logic [47:0] reference_nanos_q;
  logic        reference_ok_q;
  logic        reference_step_q;
  logic [15:0] reference_bound_q;
  logic [3:0]  reference_shift_q;

  logic reference_clk;

  tsu_clock_gate u_gate_reference (
    .clk         (clk),
    .enable      (detect),
    .test_enable (scan_en),
    .gclk        (reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    reference_seconds_q <= tod_value[95:48];
    reference_nanos_q   <= tod_value[47:0];
    reference_ok_q      <= tod_valid;
    reference_step_q    <= tod_step;
    reference_bound_q   <= tod_phase_bound;
    reference_shift_q   <= tod_phase_shift;
  end

  // Phase error against the free-running counter (edge 4). The reference for
  // edge 7 is tod_value + 8 x period and the counter without reload reaches
  // A(3) + 4 x period there, so the error is tod_value + 4 x period - A(3).
  logic signed [51:0] diff_a;
  logic signed [51:0] diff_b;
  logic signed [51:0] diff_c;
  logic signed [51:0] diff_sum;
  logic signed [51:0] diff_carry;
  logic [47:0]        seconds_diff;

  logic               diff_valid_q;
  logic signed [51:0] diff_q;
  logic               same_second_q;
  logic               second_ahead_q;
  logic               second_behind_q;

  assign diff_a       = $signed({4'b0000, reference_nanos_q});
  assign diff_b       = $signed({26'd0, period_q, 2'b00});
  assign diff_c       = ~$signed({4'b0000, nanos_q});
  assign diff_sum     = diff_a ^ diff_b ^ diff_c;
  assign diff_carry   = (((diff_a & diff_b) | (diff_a & diff_c) | (diff_b & diff_c)) <<< 1) | 52'sd1;
  assign seconds_diff = reference_seconds_q - seconds_q;

  always_ff @(posedge clk) begin
    diff_q          <= diff_sum + diff_carry;
    same_second_q   <= (seconds_diff == 48'd0);
    second_ahead_q  <= (seconds_diff == 48'd1);
    second_behind_q <= (seconds_diff == '1);
  end

  // Whole error (edge 5)
  logic               error_valid_q;
  logic signed [51:0] error_q;
  logic               error_far_q;

  always_ff @(posedge clk) begin
    if (second_ahead_q) begin
      error_q <= diff_q + SECOND;
    end else if (second_behind_q) begin
      error_q <= diff_q - SECOND;
    end else begin
      error_q <= diff_q;
    end
    error_far_q <= !(same_second_q || second_ahead_q || second_behind_q);
  end

  // Overwrite or phase step (edge 6)
  logic signed [51:0] bound;
  logic               overwrite;
  logic signed [25:0] correction;
  logic signed [27:0] step_next;

  assign bound      = $signed({28'd0, reference_bound_q, 8'd0});
  assign overwrite  = first_q || reference_step_q || error_far_q || (error_q > bound) || (error_q < -bound);
  assign correction = $signed(error_q[25:0]) >>> reference_shift_q;
  assign step_next  = overwrite ? $signed({1'b0, period_q, 3'b000}) : ($signed({4'b0000, period_q}) + 28'(correction));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reference_valid_q <= 1'b0;
      diff_valid_q      <= 1'b0;
      error_valid_q     <= 1'b0;
      from_reference_q  <= 1'b0;
    end else begin
      reference_valid_q <= detect;
      diff_valid_q      <= reference_valid_q;
      error_valid_q     <= diff_valid_q;
      from_reference_q  <= error_valid_q && overwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid_q) begin
      step_q <= step_next;
    end else begin
      step_q <= $signed({4'b0000, period_q});
    end
  end

  // ==========================================================================
  // Counter (edge 7 for a reload)
  // ==========================================================================

  // Three sums are formed in parallel: plain, one second down and one second
  // up. A carry-save row keeps the constant off the adder path.
  logic [47:0]        base_seconds;
  logic [47:0]        base_nanos;
  logic signed [51:0] count_a;
  logic signed [51:0] count_b;
  logic signed [51:0] count_sum;
  logic signed [51:0] count_up_save;
  logic signed [51:0] count_up_carry;
  logic [47:0]        count_down_save;
  logic [47:0]        count_down_carry;
  logic signed [51:0] count_wrap_up;
  logic [47:0]        count_wrap_down;
  logic [47:0]        seconds_next;
  logic [47:0]        nanos_next;

  assign base_seconds = from_reference_q ? reference_seconds_q : seconds_q;
  assign base_nanos   = from_reference_q ? reference_nanos_q : nanos_q;
  assign count_a      = $signed({4'b0000, base_nanos});
  assign count_b      = 52'(step_q);
  assign count_sum    = count_a + count_b;

  assign count_up_save    = count_a ^ count_b ^ (-SECOND);
  assign count_up_carry   = ((count_a & count_b) | (count_a & (-SECOND)) | (count_b & (-SECOND))) <<< 1;
  assign count_down_save  = count_a[47:0] ^ count_b[47:0] ^ SECOND[47:0];
  assign count_down_carry = ((count_a[47:0] & count_b[47:0]) | (count_a[47:0] & SECOND[47:0]) | (count_b[47:0] & SECOND[47:0])) << 1;
  assign count_wrap_up    = count_up_save + count_up_carry;
  assign count_wrap_down  = count_down_save + count_down_carry;

  always_comb begin
    if (count_sum < 0) begin
      seconds_next = base_seconds - 48'd1;
      nanos_next   = count_wrap_down;
    end else if (count_wrap_up >= 0) begin
      seconds_next = base_seconds + 48'd1;
      nanos_next   = count_wrap_up[47:0];
    end else begin
      seconds_next = base_seconds;
      nanos_next   = count_sum[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seconds_q <= 48'd0;
      nanos_q   <= 48'd0;
    end else begin
      seconds_q <= seconds_next;
      nanos_q   <= nanos_next;
    end
  end

  // ==========================================================================
  // Validity
  // ==========================================================================

  logic apply_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_q <= 1'b0;
    end else begin
      apply_q <= error_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      ok_q    <= 1'b0;
    end else begin
      if (apply_q) begin
        first_q <= 1'b0;
      end
      if (!core_run) begin
        ok_q <= 1'b0;
      end else if (apply_q) begin
        ok_q <= reference_ok_q;
      end
    end
  end

endmodule
