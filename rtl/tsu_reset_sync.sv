// ============================================================================
// tsu_reset_sync.sv
// Reset synchronizer, asynchronous assertion, synchronous release
// ============================================================================

module tsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (rst_n_out)
  );

endmodule
