// ============================================================================
// scan_shift_tb.sv
// Scan chain flush bench for one level's netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 5.0;
  localparam int  MARKER_BITS  = 8;
  localparam logic [MARKER_BITS-1:0] MARKER = 8'b1110_1000;

  // Chain table, device instance and flop probes of the level
  `include "scan_shift_level.svh"

  logic                  clock;
  logic                  scan_en;
  logic [SCAN_PORTS-1:0] scan_in;
  wire  [SCAN_PORTS-1:0] scan_out;

  `include "scan_shift_dut.svh"

  // --------------------------------------------------------------------------
  // Flush stream
  // --------------------------------------------------------------------------
  // 0011 repeated fills the chain, then the marker follows. No run of three
  // equal bits appears in 0011 repeated, so the marker shows exactly where
  // the chain's length puts it.
  function automatic logic stream_bit(int length, int cycle);
    if (cycle >= length && cycle < length + MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - (cycle - length)];
    end
    return cycle[1];
  endfunction

  int cycles;
  int stream_errors [CHAINS];
  int first_error   [CHAINS];
  int flop_errors   [CHAINS];
  int marker_seen   [CHAINS];
  logic [MARKER_BITS-1:0] window [CHAINS];

  // Expected QN of the flop at a position after the last shift edge
  function automatic logic expected_qn(int chain, int position, logic inverted);
    return ~(stream_bit(CHAIN_LENGTH[chain], cycles - 1 - position) ^ inverted);
  endfunction

  task automatic check_flop(int chain, int position, logic inverted, logic qn);
    if (qn !== expected_qn(chain, position, inverted)) begin
      if (flop_errors[chain] < 3) begin
        $display("  chain %0d position %0d: QN %b, expected %b", CHAIN_PORT[chain], position,
                 qn, expected_qn(chain, position, inverted));
      end
      flop_errors[chain]++;
    end
  endtask

  `include "scan_shift_probes.svh"

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  initial begin
    int passed;
    int failed;
    int longest;

    setup_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (CHAIN_LENGTH[chain] > longest) ? CHAIN_LENGTH[chain] : longest;
      stream_errors[chain] = 0;
      first_error[chain]   = -1;
      flop_errors[chain]   = 0;
      marker_seen[chain]   = -1;
      window[chain]        = '0;
    end
    cycles = 2 * longest + MARKER_BITS + 8;

    clock   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_PORT[chain]] = stream_bit(CHAIN_LENGTH[chain], cycle);
      end
      #(SHIFT_PERIOD / 2) clock = 1'b1;
      #(SHIFT_PERIOD / 2) clock = 1'b0;

      // After edge k the last flop holds the bit taken at edge k - length + 1.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   taken;
        logic expected;
        logic observed;
        taken    = cycle - CHAIN_LENGTH[chain] + 1;
        observed = scan_out[CHAIN_PORT[chain]];
        window[chain] = {window[chain][MARKER_BITS-2:0], observed ^ CHAIN_INVERTED[chain]};
        if (window[chain] === MARKER && marker_seen[chain] < 0) begin
          marker_seen[chain] = cycle - MARKER_BITS + 1;
        end
        if (taken >= 0) begin
          expected = stream_bit(CHAIN_LENGTH[chain], taken) ^ CHAIN_INVERTED[chain];
          if (observed !== expected) begin
            if (first_error[chain] < 0) first_error[chain] = cycle;
            stream_errors[chain]++;
          end
        end
      end
    end

    check_flops();

    // ------------------------------------------------------------------------
    // Verdict per chain
    // ------------------------------------------------------------------------
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // The marker enters at edge length and its first bit reaches scan_out
      // after edge 2 * length - 1.
      int    marker_expected;
      logic  good;
      string marker_text;
      string error_text;
      marker_expected = 2 * CHAIN_LENGTH[chain] - 1;
      marker_text = "never";
      if (marker_seen[chain] >= 0) marker_text = $sformatf("%0d", marker_seen[chain]);
      error_text = "";
      if (first_error[chain] >= 0) error_text = $sformatf(" (first after edge %0d)", first_error[chain]);
      good = (stream_errors[chain] == 0) && (flop_errors[chain] == 0)
             && (marker_seen[chain] == marker_expected);
      $display("%s  chain %2d %-5s scan_in[%0d] to scan_out[%0d]  %4d flops  %-8s  marker after edge %0s (expected %0d)  %0d stream errors%0s  %0d flops wrong",
               good ? "PASS" : "FAIL", CHAIN_PORT[chain], CHAIN_DOMAIN[chain], CHAIN_PORT[chain],
               CHAIN_PORT[chain], CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "true",
               marker_text, marker_expected, stream_errors[chain], error_text, flop_errors[chain]);
      if (good) passed++;
      else failed++;
    end
    $display("chains: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
