// ============================================================================
// tsu_sync.sv
// Flop synchronizer with asynchronous clear
// ============================================================================

module tsu_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each stage feeds only the next one
  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q[0] <= d;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
      end
    end
  end

  assign q = stage_q[STAGES-1];

endmodule
