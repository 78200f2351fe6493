// ============================================================================
// tsu_cdc_fifo.sv
// Gray-pointer crossing FIFO into the core clock
// ============================================================================

module tsu_cdc_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_peer_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_accept,
  output logic             wr_core_run,
  input  logic             rd_free_clk,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_peer_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready,
  output logic             rd_wake,
  input  logic             scan_en
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int PTR_BITS  = ADDR_BITS + 1;

  // Gray code of a full FIFO differs from the peer pointer in the top two bits.
  localparam logic [PTR_BITS-1:0] FULL_MASK = PTR_BITS'(3) << (PTR_BITS - 2);

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic                wr_peer_run;
  logic                wr_rd_done;
  logic                wr_ack_q;
  logic                wr_blocked;
  logic                wr_full;
  logic                wr_take;
  logic [PTR_BITS-1:0] wr_ptr;
  logic [PTR_BITS-1:0] wr_ptr_next;
  logic [PTR_BITS-1:0] wr_gray;
  logic [PTR_BITS-1:0] wr_rd_gray;

  logic                rd_peer_run;
  logic                rd_wr_ack;
  logic                rd_done_q;
  logic                rd_blocked;
  logic                rd_empty;
  logic                rd_load;
  logic [PTR_BITS-1:0] rd_ptr;
  logic [PTR_BITS-1:0] rd_ptr_next;
  logic [PTR_BITS-1:0] rd_gray;
  logic [PTR_BITS-1:0] rd_wr_gray;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Core reset and read pointer in wr_clk. Each side blocks and clears its
  // pointer while the other side's raw reset is asserted. Pointer synchronizers
  // have one stage more than the reset synchronizer, so the block always takes
  // effect no later than a pointer cleared by the other side's reset.
  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_wr_peer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (wr_peer_rst_n),
    .q     (wr_peer_run)
  );

  tsu_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (wr_rd_gray)
  );

  // Core reset handshake. A core reset clears the read side's done flag, which
  // stays low until this side has cleared its pointer and acknowledged, so a
  // core reset that this side's stopped clock never sampled still discards the
  // entries written before it.
  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_wr_done_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_done_q),
    .q     (wr_rd_done)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ack_q <= 1'b0;
    end else begin
      wr_ack_q <= !wr_rd_done && (wr_gray == '0);
    end
  end

  // Accept
  assign wr_blocked  = !wr_peer_run || !wr_rd_done || wr_ack_q;
  assign wr_core_run = !wr_blocked;
  assign wr_full     = (wr_gray == (wr_rd_gray ^ FULL_MASK));
  assign wr_accept   = !wr_full && !wr_blocked;
  assign wr_take     = wr_valid && wr_accept;
  assign wr_ptr_next = wr_ptr + 1'b1;

  // Write pointer
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_blocked) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write;
    logic entry_clk;

    assign write = wr_take && (wr_ptr[ADDR_BITS-1:0] == ADDR_BITS'(entry));

    tsu_clock_gate u_gate_entry (
      .clk         (wr_clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[entry] <= wr_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Port reset and write pointer in the free core clock
  tsu_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rd_peer_sync (
    .clk   (rd_free_clk),
    .rst_n (rd_rst_n),
    .d     (rd_peer_rst_n),
    .q     (rd_peer_run)
  );

  tsu_sync #(
    .WIDTH  (PTR_BITS),
    .STAGES (3)
  ) u_wr_gray_sync (
    .clk   (rd_free_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (rd_wr_gray)
  );

  // The acknowledge has one stage more than the pointer synchronizer, so the
  // cleared write pointer is always seen before the acknowledge.
  tsu_sync #(
    .WIDTH  (1),
    .STAGES (4)
  ) u_rd_ack_sync (
    .clk   (rd_free_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ack_q),
    .q     (rd_wr_ack)
  );

  always_ff @(posedge rd_free_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_done_q <= 1'b0;
    end else if (rd_wr_ack) begin
      rd_done_q <= 1'b1;
    end
  end

  // Load
  assign rd_blocked  = !rd_peer_run || !rd_done_q;
  assign rd_empty    = (rd_wr_gray == rd_gray);
  assign rd_load     = !rd_blocked && !rd_empty && (!rd_valid || rd_ready);
  assign rd_ptr_next = rd_ptr + 1'b1;

  // Read pointer and handshake
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else if (rd_blocked) begin
      rd_ptr   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else if (rd_load) begin
      rd_ptr   <= rd_ptr_next;
      rd_gray  <= rd_ptr_next ^ (rd_ptr_next >> 1);
      rd_valid <= 1'b1;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // Read data. The register keeps its hold multiplexer, because a gate of its
  // own behind the tile's port gate would add latency on the worst setup path.
  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= storage[rd_ptr[ADDR_BITS-1:0]];
    end
  end

  // Gate wake-up. A read side that waits for the core reset handshake does not
  // wake the gate, so a stopped port clock leaves it closed. A port reset does,
  // because the read pointer clears on the gated clock.
  assign rd_wake = (!rd_empty && rd_done_q) || rd_valid;

endmodule
