// ============================================================================
// tsu_tap.sv
// PCS tap input register and block classification
// ============================================================================

module tsu_tap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run,
  input  logic [255:0] tap_data,
  input  logic [7:0]   tap_sync,
  input  logic         tap_valid,
  input  logic         tap_am,
  output logic         word_valid,
  output logic         word_am,
  output logic [3:0]   col_data,
  output logic [3:0]   col_term,
  output logic [11:0]  term_bytes,
  output logic         start,
  output logic [1:0]   start_col,
  output logic [255:0] frame_data
);

  logic [255:0] data_q;
  logic [7:0]   sync_q;
  logic         valid_q;
  logic         am_q;

  logic [3:0]   col_control;
  logic [3:0]   col_start;

  // Input register
  always_ff @(posedge clk) begin
    data_q <= tap_data;
    sync_q <= tap_sync;
    am_q   <= tap_am;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= tap_valid;
    end
  end

  assign word_valid = valid_q && run;
  assign word_am    = am_q;

  // Block type per column
  for (genvar c = 0; c < 4; c++) begin : g_col
    logic [7:0] block_type;

    assign block_type     = data_q[64*c +: 8];
    assign col_data[c]    = (sync_q[2*c +: 2] == 2'b01);
    assign col_control[c] = (sync_q[2*c +: 2] == 2'b10);
    assign col_start[c]   = col_control[c] && (block_type == 8'h78);

    always_comb begin
      col_term[c]          = col_control[c];
      term_bytes[3*c +: 3] = 3'd0;
      case (block_type)
        8'h87:   term_bytes[3*c +: 3] = 3'd0;
        8'h99:   term_bytes[3*c +: 3] = 3'd1;
        8'hAA:   term_bytes[3*c +: 3] = 3'd2;
        8'hB4:   term_bytes[3*c +: 3] = 3'd3;
        8'hCC:   term_bytes[3*c +: 3] = 3'd4;
        8'hD2:   term_bytes[3*c +: 3] = 3'd5;
        8'hE1:   term_bytes[3*c +: 3] = 3'd6;
        8'hFF:   term_bytes[3*c +: 3] = 3'd7;
        default: col_term[c]          = 1'b0;
      endcase
    end

    // The frame bytes of /T/ sit in bytes 1 to 7, so that column moves down one byte.
    assign frame_data[64*c +: 64] = col_term[c] ? {8'h00, data_q[64*c+8 +: 56]} : data_q[64*c +: 64];
  end

  // Last /S/ of the word. An earlier /S/ in the same word starts a frame of
  // under three blocks, which the interface lets go without a result.
  assign start = word_valid && (col_start != 4'b0000);

  always_comb begin
    if (col_start[3]) begin
      start_col = 2'd3;
    end else if (col_start[2]) begin
      start_col = 2'd2;
    end else if (col_start[1]) begin
      start_col = 2'd1;
    end else begin
      start_col = 2'd0;
    end
  end

endmodule
