// ============================================================================
// tsu_result.sv
// Result ordering, assembly and FIFO write
// ============================================================================

module tsu_result #(
  parameter bit EVENTS_ONLY = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lost_rst_n,
  input  logic             lost_set,
  input  logic             main_valid,
  input  logic             main_ptp,
  input  logic [3:0]       main_message_type,
  input  logic [7:0]       main_domain,
  input  logic [15:0]      main_sequence_id,
  input  logic             short_valid,
  input  logic [1:0][95:0] stamp,
  input  logic [1:0]       stamp_ok,
  output logic             wr_valid,
  output logic [127:0]     wr_data,
  input  logic             wr_accept
);

  // ==========================================================================
  // Two-entry queue
  // ==========================================================================

  // A word can end two windows (the open frame and a frame started and cut in
  // that word). No run of edges ends more windows than it has edges plus one,
  // so two entries hold every result and each is written at most one edge late.
  logic        head_valid_q;
  logic        head_ptp_q;
  logic [27:0] head_fields_q;
  logic        next_valid_q;
  logic        next_ptp_q;
  logic [27:0] next_fields_q;

  logic        first_valid;
  logic        first_ptp;
  logic [27:0] first_fields;
  logic        second_valid;
  logic [27:0] main_fields;

  assign main_fields  = {main_sequence_id, main_domain, main_message_type};
  assign first_valid  = main_valid || short_valid;
  assign first_ptp    = main_valid && main_ptp;
  assign first_fields = main_valid ? main_fields : 28'd0;
  assign second_valid = main_valid && short_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      next_valid_q <= 1'b0;
    end else if (next_valid_q) begin
      head_valid_q <= 1'b1;
      next_valid_q <= first_valid;
    end else begin
      head_valid_q <= first_valid;
      next_valid_q <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid_q) begin
      head_ptp_q    <= next_ptp_q;
      head_fields_q <= next_fields_q;
      next_ptp_q    <= first_ptp;
      next_fields_q <= first_fields;
    end else begin
      head_ptp_q    <= first_ptp;
      head_fields_q <= first_fields;
      next_ptp_q    <= 1'b0;
      next_fields_q <= 28'd0;
    end
  end

  // ==========================================================================
  // Assembly
  // ==========================================================================

  logic read_slot_q;
  logic lost_q;
  logic event_message;

  assign event_message = head_ptp_q && (head_fields_q[3:2] == 2'b00);
  assign wr_valid      = head_valid_q && (!EVENTS_ONLY || event_message);

  assign wr_data[127:32] = stamp[read_slot_q];
  assign wr_data[31:4]   = head_ptp_q ? head_fields_q : 28'd0;
  assign wr_data[3]      = lost_q;
  assign wr_data[2]      = stamp_ok[read_slot_q];
  assign wr_data[1]      = event_message;
  assign wr_data[0]      = head_ptp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot_q <= 1'b0;
    end else if (head_valid_q) begin
      read_slot_q <= !read_slot_q;
    end
  end

  // Lost flag, kept through a disable and a core reset
  always_ff @(posedge clk) begin
    if (!lost_rst_n) begin
      lost_q <= 1'b0;
    end else if (lost_set) begin
      lost_q <= 1'b1;
    end else if (wr_valid) begin
      lost_q <= !wr_accept;
    end
  end

endmodule
