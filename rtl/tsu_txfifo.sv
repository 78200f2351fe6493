// ============================================================================
// tsu_txfifo.sv
// Transmit record FIFO in SRAM with host match
// ============================================================================

module tsu_txfifo (
  input  logic         core_clk,
  input  logic         core_gclk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  output logic         busy,
  input  logic [127:0] rec_data,
  input  logic         rec_valid,
  output logic         rec_ready,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,
  input  logic         match_start,
  input  logic [27:0]  match_key,
  output logic         match_busy,
  output logic         match_done,
  output logic         match_found,
  output logic [127:0] match_record,
  input  logic         age_tick,
  output logic [8:0]   count,
  output logic         lost_pulse,
  output logic         rec_lost_pulse
);

  // Pointers carry a wrap bit, so a full FIFO has tail = head + 256
  logic [8:0]   head_q;
  logic [8:0]   tail_q;
  logic [8:0]   scan_q;
  logic [8:0]   count_q;
  logic [8:0]   old_count_q;
  logic         head_known_q;

  // Free-clock requests
  logic         match_pending_q;
  logic         age_pending_q;
  logic         busy_q;
  logic         tick_seen_q;

  // Record write pacing
  logic [1:0]   cooldown_q;
  logic         rec_ready_q;

  // Read pipeline: B holds the read in flight, C the data just captured
  logic         search_q;
  logic         valid_b_q;
  logic         search_b_q;
  logic         probe_b_q;
  logic [7:0]   addr_b_q;
  logic         valid_c_q;
  logic         search_c_q;
  logic         probe_c_q;
  logic [7:0]   addr_c_q;
  logic         stale_c_q;
  logic         owed_c_q;
  logic         live_c_q;
  logic         key_equal_q;
  logic [127:0] data_q;

  // Match result
  logic         mark_q;
  logic [7:0]   mark_addr_q;
  logic         found_q;
  logic         done_q;

  // Events towards the status counters
  logic         lost_event_q;
  logic         rec_lost_event_q;
  logic         tick_toggle_q;

  // Next state
  logic         empty;
  logic         full;
  logic         rec_write;
  logic         overwrite;
  logic         port_free;
  logic         need_probe;
  logic         probe_in_flight;
  logic         probe_issue;
  logic         search_issue;
  logic         read_issue;
  logic [7:0]   read_addr;
  logic         write_hits_b;
  logic         write_hits_c;
  logic         stale_c;
  logic         owed_c;
  logic         hit_c;
  logic         at_head_c;
  logic         taken_at_head_c;
  logic         live_at_head_c;
  logic         mark_at_head;
  logic         advance_c;
  logic         head_inc;
  logic         pop;
  logic         age_step;
  logic         search_start;
  logic         search_end;
  logic         deferred;
  logic         lost_event;
  logic [8:0]   head_d;
  logic [8:0]   count_d;
  logic [8:0]   old_count_d;
  logic         head_known_d;
  logic [1:0]   cooldown_d;
  logic         mark_d;
  logic         rec_ready_d;
  logic         work;

  // ==========================================================================
  // Port arbitration
  // ==========================================================================

  assign empty     = (count_q == 9'd0);
  assign full      = count_q[8];
  assign rec_write = rec_valid & rec_ready_q;
  assign overwrite = rec_write & full;

  // Record write, then taken mark, then head probe, then search read.
  // The head slot is probed after every head move, so that taken records are passed
  // and an overwrite in a full FIFO always replaces a record that was not delivered.
  assign port_free       = ~rec_write & ~mark_q;
  assign need_probe      = ~head_known_q & ~empty;
  assign probe_in_flight = (valid_b_q & probe_b_q) | (valid_c_q & probe_c_q);
  assign probe_issue     = port_free & need_probe & ~probe_in_flight;
  assign search_issue    = port_free & ~probe_issue & search_q & (scan_q != tail_q);
  assign read_issue      = probe_issue | search_issue;
  assign read_addr       = probe_issue ? head_q[7:0] : scan_q[7:0];

  assign sram_ce    = rec_write | mark_q | read_issue;
  assign sram_we    = rec_write | mark_q;
  assign sram_addr  = rec_write ? tail_q[7:0] : (mark_q ? mark_addr_q : read_addr);
  assign sram_wdata = mark_q ? {data_q[127:1], 1'b0} : rec_data;

  // ==========================================================================
  // Compare stage
  // ==========================================================================

  // A record write into a slot that a read has in flight makes that read stale
  assign write_hits_b = rec_write & valid_b_q & (addr_b_q == tail_q[7:0]);
  assign write_hits_c = rec_write & valid_c_q & (addr_c_q == tail_q[7:0]);
  assign stale_c      = stale_c_q | write_hits_c;
  assign owed_c       = owed_c_q | (write_hits_c & search_c_q);

  assign hit_c = valid_c_q & search_c_q & live_c_q & key_equal_q;

  // Head status from any read of the head slot
  assign at_head_c       = valid_c_q & ~stale_c & ~empty & (addr_c_q == head_q[7:0]);
  assign taken_at_head_c = at_head_c & ~live_c_q;
  assign live_at_head_c  = at_head_c & live_c_q;

  // ==========================================================================
  // Head, tail and ageing
  // ==========================================================================

  assign mark_at_head = mark_q & (mark_addr_q == head_q[7:0]);
  assign advance_c    = taken_at_head_c & ~overwrite & ~mark_at_head;
  assign head_inc     = overwrite | mark_at_head | advance_c;
  assign pop          = mark_at_head | advance_c;

  // The age step waits for an idle search so that no read or mark targets a discarded slot
  assign age_step = age_pending_q & ~search_q & ~mark_q & ~rec_write & ~taken_at_head_c;

  always_comb begin
    if (age_step) begin
      head_d = head_q + old_count_q;
    end else if (head_inc) begin
      head_d = head_q + 9'd1;
    end else begin
      head_d = head_q;
    end
  end

  always_comb begin
    if (age_step) begin
      count_d = count_q - old_count_q;
    end else if (rec_write & ~full & ~pop) begin
      count_d = count_q + 9'd1;
    end else if (pop & ~(rec_write & ~full)) begin
      count_d = count_q - 9'd1;
    end else begin
      count_d = count_q;
    end
  end

  // Records present at the last tick, counted from the head
  always_comb begin
    if (age_step) begin
      old_count_d = count_q - old_count_q;
    end else if (head_inc & (old_count_q != 9'd0)) begin
      old_count_d = old_count_q - 9'd1;
    end else begin
      old_count_d = old_count_q;
    end
  end

  always_comb begin
    if (head_inc | age_step) begin
      head_known_d = 1'b0;
    end else if (rec_write & empty) begin
      head_known_d = 1'b1;
    end else if (live_at_head_c) begin
      head_known_d = 1'b1;
    end else begin
      head_known_d = head_known_q;
    end
  end

  // ==========================================================================
  // Search control
  // ==========================================================================

  assign search_start = match_pending_q & ~age_pending_q;
  assign search_end   = search_q
                      & (scan_q == tail_q)
                      & ~(valid_b_q & search_b_q)
                      & ~(valid_c_q & search_c_q);

  // A hit on a slot overwritten since its read returns the old record unmarked
  assign mark_d = hit_c & ~stale_c;

  // ==========================================================================
  // Record pacing
  // ==========================================================================

  // Ready is high at most one cycle in four, whether or not a record comes
  always_comb begin
    if (rec_ready_q) begin
      cooldown_d = 2'd3;
    end else if (cooldown_q != 2'd0) begin
      cooldown_d = cooldown_q - 2'd1;
    end else begin
      cooldown_d = 2'd0;
    end
  end

  // A full FIFO takes a record only over a head known to be live, so the loss is known
  assign rec_ready_d = (cooldown_d == 2'd0) & ~mark_d & ~(count_d[8] & ~head_known_d);

  // ==========================================================================
  // Lost records
  // ==========================================================================

  // An overwrite of a slot that the search has in flight is settled at compare
  assign deferred   = (write_hits_b & search_b_q) | (write_hits_c & search_c_q);
  assign lost_event = (overwrite & ~deferred) | (valid_c_q & owed_c & ~hit_c);

  // ==========================================================================
  // Gated state
  // ==========================================================================

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      head_q       <= '0;
      tail_q       <= '0;
      scan_q       <= '0;
      count_q      <= '0;
      old_count_q  <= '0;
      head_known_q <= 1'b0;
      cooldown_q   <= '0;
      rec_ready_q  <= 1'b0;
    end else begin
      head_q       <= head_d;
      tail_q       <= tail_q + {8'd0, rec_write};
      count_q      <= count_d;
      old_count_q  <= old_count_d;
      head_known_q <= head_known_d;
      cooldown_q   <= cooldown_d;
      rec_ready_q  <= rec_ready_d;
      if (search_start) begin
        scan_q <= head_d;
      end else if (search_issue | (overwrite & (scan_q == head_q))) begin
        scan_q <= scan_q + 9'd1;
      end
    end
  end

  // Read pipeline
  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      search_q   <= 1'b0;
      valid_b_q  <= 1'b0;
      search_b_q <= 1'b0;
      probe_b_q  <= 1'b0;
      valid_c_q  <= 1'b0;
      search_c_q <= 1'b0;
      probe_c_q  <= 1'b0;
      stale_c_q  <= 1'b0;
      owed_c_q   <= 1'b0;
    end else begin
      if (search_start) begin
        search_q <= 1'b1;
      end else if (hit_c | search_end) begin
        search_q <= 1'b0;
      end
      valid_b_q  <= read_issue;
      search_b_q <= search_issue & ~hit_c;
      probe_b_q  <= probe_issue;
      valid_c_q  <= valid_b_q;
      search_c_q <= search_b_q & ~hit_c;
      probe_c_q  <= probe_b_q;
      stale_c_q  <= write_hits_b;
      owed_c_q   <= write_hits_b & search_b_q;
    end
  end

  // Key compare on the SRAM output, registered beside the data
  always_ff @(posedge core_gclk) begin
    addr_b_q    <= read_addr;
    addr_c_q    <= addr_b_q;
    live_c_q    <= sram_rdata[0];
    key_equal_q <= (sram_rdata[31:16] == match_key[15:0])
                 & (sram_rdata[7:4] == match_key[19:16])
                 & (sram_rdata[15:8] == match_key[27:20]);
  end

  // Record data freezes on a hit and stays until the next search
  logic data_gclk;
  logic mark_gclk;

  tsu_clock_gate u_gate_data (
    .clk         (core_gclk),
    .enable      (valid_b_q & search_b_q & ~hit_c),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= sram_rdata;
  end

  // Match result
  tsu_clock_gate u_gate_mark (
    .clk         (core_gclk),
    .enable      (~core_rst_n | hit_c),
    .test_enable (scan_en),
    .gclk        (mark_gclk)
  );

  always_ff @(posedge mark_gclk) begin
    mark_addr_q <= core_rst_n ? addr_c_q : '0;
  end

  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      mark_q  <= 1'b0;
      found_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      mark_q <= mark_d;
      // Found is set with done, not at the hit, so that a status read
      // never shows found while the taken mark is still being written.
      if (search_start) begin
        found_q <= 1'b0;
      end else if ((hit_c & stale_c) | mark_q) begin
        found_q <= 1'b1;
      end
      if (search_start) begin
        done_q <= 1'b0;
      end else if ((hit_c & stale_c) | mark_q | search_end) begin
        done_q <= 1'b1;
      end
    end
  end

  // Events and tick marker
  always_ff @(posedge core_gclk) begin
    if (!core_rst_n) begin
      lost_event_q     <= 1'b0;
      rec_lost_event_q <= 1'b0;
      tick_toggle_q    <= 1'b0;
    end else begin
      lost_event_q     <= lost_event;
      rec_lost_event_q <= rec_write & rec_data[3];
      tick_toggle_q    <= ~tick_toggle_q;
    end
  end

  // ==========================================================================
  // Free-clock state
  // ==========================================================================

  // Pending requests imply busy, so the gated clock ticks whenever they are consumed.
  // Busy also holds the gate open through reset so that the gated flops clear.
  assign work = match_start
              | age_tick
              | rec_write
              | match_pending_q
              | age_pending_q
              | search_q
              | mark_q
              | valid_b_q
              | valid_c_q
              | need_probe;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      match_pending_q <= 1'b0;
      age_pending_q   <= 1'b0;
      busy_q          <= 1'b1;
      tick_seen_q     <= 1'b0;
    end else begin
      match_pending_q <= match_start | (match_pending_q & ~search_start);
      age_pending_q   <= age_tick | (age_pending_q & ~age_step);
      busy_q          <= work;
      tick_seen_q     <= tick_toggle_q;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign busy      = busy_q;
  assign rec_ready = rec_ready_q;
  assign count     = count_q;

  assign match_busy   = match_pending_q | search_q | mark_q;
  assign match_done   = done_q & ~match_pending_q;
  assign match_found  = found_q & ~match_pending_q;
  assign match_record = data_q;

  // Event flops hold while the gate is closed, so only the cycle after a tick counts
  assign lost_pulse     = lost_event_q & (tick_toggle_q ^ tick_seen_q);
  assign rec_lost_pulse = rec_lost_event_q & (tick_toggle_q ^ tick_seen_q);

endmodule
