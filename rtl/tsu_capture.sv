// ============================================================================
// tsu_capture.sv
// Time-of-day latch and timestamp sum
// ============================================================================

module tsu_capture (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [95:0]      tod,
  input  logic             tod_ok,
  input  logic             start,
  input  logic [1:0]       start_col,
  input  logic             word_valid,
  input  logic             word_am,
  input  logic [19:0]      cfg_column_step,
  input  logic [31:0]      cfg_latency,
  input  logic [31:0]      cfg_am_correction,
  output logic [1:0][95:0] stamp,
  output logic [1:0]       stamp_ok,
  input  logic             scan_en
);

  // One second in 2^-16 ns
  localparam logic signed [50:0] SECOND = 51'sd65536000000000;

  // ==========================================================================
  // Static operands
  // ==========================================================================

  // The static inputs end at a flop, and their sums are taken one stage later.
  logic [19:0]        step_q;
  logic signed [32:0] latency_q;
  logic signed [32:0] am_correction_q;
  logic [21:0]        step_3_q;
  logic signed [32:0] latency_am_q;
  logic [21:0]        column_offset;

  always_ff @(posedge clk) begin
    step_q          <= cfg_column_step;
    latency_q       <= $signed({cfg_latency[31], cfg_latency});
    am_correction_q <= $signed({cfg_am_correction[31], cfg_am_correction});
    step_3_q        <= {2'b00, step_q} + {1'b0, step_q, 1'b0};
    latency_am_q    <= latency_q + am_correction_q;
  end

  always_comb begin
    case (start_col)
      2'd0:    column_offset = {2'b00, step_q};
      2'd1:    column_offset = {1'b0, step_q, 1'b0};
      2'd2:    column_offset = step_3_q;
      default: column_offset = {step_q, 2'b00};
    endcase
  end

  // ==========================================================================
  // Latch (edge 1)
  // ==========================================================================

  // A start in column 3 waits here for the next valid word, whose marker flag
  // decides the alignment marker correction.
  logic        latch_valid_q;
  logic        latch_last_q;
  logic [95:0] latch_tod_q;
  logic        latch_ok_q;
  logic [21:0] latch_offset_q;
  logic        advance;

  assign advance = latch_valid_q && (!latch_last_q || word_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latch_valid_q <= 1'b0;
    end else begin
      latch_valid_q <= start || (latch_valid_q && !advance);
    end
  end

  logic latch_clk;

  tsu_clock_gate u_gate_latch (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (latch_clk)
  );

  always_ff @(posedge latch_clk) begin
    latch_tod_q    <= tod;
    latch_ok_q     <= tod_ok;
    latch_last_q   <= (start_col == 2'd3);
    latch_offset_q <= column_offset;
  end

  // ==========================================================================
  // Sum (edge 2)
  // ==========================================================================

  // Three operands go through one carry-save row ahead of a single adder.
  logic signed [50:0] operand_tod;
  logic signed [50:0] operand_offset;
  logic signed [50:0] operand_latency;
  logic signed [50:0] save_sum;
  logic signed [50:0] save_carry;

  logic               sum_valid_q;
  logic signed [50:0] sum_q;
  logic [47:0]        sum_seconds_q;
  logic               sum_ok_q;

  assign operand_tod     = $signed({3'b000, latch_tod_q[47:0]});
  assign operand_offset  = $signed({29'd0, latch_offset_q});
  assign operand_latency = (latch_last_q && word_am) ? 51'(latency_am_q) : 51'(latency_q);
  assign save_sum        = operand_tod ^ operand_offset ^ operand_latency;
  assign save_carry      = ((operand_tod & operand_offset) | (operand_tod & operand_latency) | (operand_offset & operand_latency)) <<< 1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= advance;
    end
  end

  logic sum_clk;

  tsu_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_q         <= save_sum + save_carry;
    sum_seconds_q <= latch_tod_q[95:48];
    sum_ok_q      <= latch_ok_q;
  end

  // ==========================================================================
  // Second wrap (edge 3)
  // ==========================================================================

  // Two stamp slots alternate by frame; a slot is read by the result stage at
  // the latest five edges after its window ended, before the next frame but
  // one can overwrite it.
  logic signed [50:0] sum_down;
  logic [47:0]        sum_up;
  logic [47:0]        seconds_down;
  logic [47:0]        seconds_up;
  logic [95:0]        stamp_next;
  logic               slot_q;

  assign sum_down     = sum_q - SECOND;
  assign sum_up       = sum_q[47:0] + SECOND[47:0];
  assign seconds_down = sum_seconds_q - 48'd1;
  assign seconds_up   = sum_seconds_q + 48'd1;

  always_comb begin
    if (sum_q < 0) begin
      stamp_next = {seconds_down, sum_up};
    end else if (sum_down >= 0) begin
      stamp_next = {seconds_up, sum_down[47:0]};
    end else begin
      stamp_next = {sum_seconds_q, sum_q[47:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 1'b0;
    end else if (sum_valid_q) begin
      slot_q <= !slot_q;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic write;
    logic stamp_clk;

    assign write = sum_valid_q && (slot_q == 1'(slot));

    tsu_clock_gate u_gate_stamp (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      stamp[slot]    <= stamp_next;
      stamp_ok[slot] <= sum_ok_q;
    end
  end

endmodule
