// ============================================================================
// tsu_parser.sv
// Header window and layered PTP parser
// ============================================================================

module tsu_parser #(
  parameter int HEADER_BYTES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         word_valid,
  input  logic [3:0]   col_data,
  input  logic [3:0]   col_term,
  input  logic [11:0]  term_bytes,
  input  logic         start,
  input  logic [1:0]   start_col,
  input  logic [255:0] frame_data,
  output logic         result_valid,
  output logic         result_ptp,
  output logic [3:0]   result_message_type,
  output logic [7:0]   result_domain,
  output logic [15:0]  result_sequence_id,
  output logic         short_valid,
  input  logic         scan_en
);

  // Raw window coordinates count bytes from the first byte of the word that
  // holds the DA, so the DA sits at raw byte 8 x offset (offset 0 to 3). A
  // slot s names raw byte 4s+2, where every layer after Ethernet starts.
  localparam int RAW_BYTES  = HEADER_BYTES + 24;
  localparam int TAIL_BYTES = RAW_BYTES - 64;
  localparam int TAIL_WORDS = (TAIL_BYTES + 31) / 32;
  localparam int LAST_COL   = HEADER_BYTES / 8 - 1;
  localparam int S_LAST     = (HEADER_BYTES - 12) / 4;
  localparam int S_TOP      = (S_LAST < 31) ? S_LAST : 31;
  localparam int U_TOP      = S_TOP - 2;

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  logic            open_q;
  logic            lane_q;
  logic [2:0]      word_index_q;
  logic [2:0]      last_word_q;
  logic [1:0]      last_col_q;
  logic [1:0][1:0] offset_q;
  logic            start_seen_q;
  logic            start_lane_q;

  logic [3:0]      col_stop;
  logic            stop_any;
  logic [1:0]      stop_col;
  logic            in_last_word;
  logic            stop_inside;
  logic            open_end;
  logic            open_normal;
  logic [4:0]      open_cols;
  logic [7:0]      open_length;

  logic            new_lane;
  logic [1:0]      new_offset;
  logic [4:0]      new_last;
  logic [3:0]      after_start;
  logic            new_end;

  assign col_stop = ~col_data;

  always_comb begin
    if (col_stop[0]) begin
      stop_col = 2'd0;
    end else if (col_stop[1]) begin
      stop_col = 2'd1;
    end else if (col_stop[2]) begin
      stop_col = 2'd2;
    end else begin
      stop_col = 2'd3;
    end
  end

  // Open frame: window end at the first non-data block or at its last byte
  assign stop_any     = (col_stop != 4'b0000);
  assign in_last_word = (word_index_q == last_word_q);
  assign stop_inside  = stop_any && (!in_last_word || (stop_col <= last_col_q));
  assign open_end     = word_valid && open_q && (stop_inside || in_last_word);
  assign open_normal  = stop_inside ? col_term[stop_col] : 1'b1;
  assign open_cols    = {word_index_q, 2'b00} + 5'(stop_col) - 5'(offset_q[lane_q]);
  assign open_length  = stop_inside ? ({open_cols, 3'b000} + 8'(term_bytes[3*stop_col +: 3])) : 8'(HEADER_BYTES);

  // New frame: a frame started one edge after another one reuses its lane,
  // because that earlier frame is too short to parse.
  assign new_lane   = start_seen_q ? start_lane_q : !start_lane_q;
  assign new_offset = start_col + 2'd1;
  assign new_last   = 5'(LAST_COL) + 5'(new_offset);

  always_comb begin
    case (start_col)
      2'd0:    after_start = 4'b1110;
      2'd1:    after_start = 4'b1100;
      2'd2:    after_start = 4'b1000;
      default: after_start = 4'b0000;
    endcase
  end

  assign new_end = start && ((col_stop & after_start) != 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q       <= 1'b0;
      start_seen_q <= 1'b0;
      start_lane_q <= 1'b0;
    end else begin
      start_seen_q <= start;
      if (start) begin
        open_q       <= !new_end;
        start_lane_q <= new_lane;
      end else if (open_end) begin
        open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      lane_q             <= new_lane;
      word_index_q       <= (start_col == 2'd3) ? 3'd0 : 3'd1;
      last_word_q        <= new_last[4:2];
      last_col_q         <= new_last[1:0];
      offset_q[new_lane] <= new_offset;
    end else if (word_valid && open_q) begin
      word_index_q <= word_index_q + 3'd1;
    end
  end

  // ==========================================================================
  // Window storage
  // ==========================================================================

  // Raw words 0 and 1 live in one head per lane and the rest in a shared tail.
  // A frame writes its tail no earlier than three edges after the previous
  // frame's window ended, which is when that frame's last select is done.
  logic [1:0][511:0]         head_q;
  logic [TAIL_BYTES*8-1:0]   tail_q;
  logic [1:0][1:0]           head_write;
  logic [TAIL_WORDS-1:0]     tail_write;

  for (genvar lane = 0; lane < 2; lane++) begin : g_head
    assign head_write[lane][0] = word_valid && ((open_q && (lane_q == lane) && (word_index_q == 3'd0)) ||
                                                (start && (start_col != 2'd3) && (new_lane == lane)));
    assign head_write[lane][1] = word_valid && open_q && (lane_q == lane) && (word_index_q == 3'd1);

    // One gate per half word keeps each gated tree to two levels.
    for (genvar word = 0; word < 2; word++) begin : g_word
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic head_clk;

        tsu_clock_gate u_gate_head (
          .clk         (clk),
          .enable      (head_write[lane][word]),
          .test_enable (scan_en),
          .gclk        (head_clk)
        );

        always_ff @(posedge head_clk) begin
          head_q[lane][256*word+128*half +: 128] <= frame_data[128*half +: 128];
        end
      end
    end
  end

  for (genvar word = 0; word < TAIL_WORDS; word++) begin : g_tail
    localparam int WIDTH = (TAIL_BYTES * 8 - 256 * word < 256) ? (TAIL_BYTES * 8 - 256 * word) : 256;

    assign tail_write[word] = word_valid && open_q && (word_index_q == 3'(word + 2));

    for (genvar half = 0; 128 * half < WIDTH; half++) begin : g_half
      localparam int HALF_WIDTH = (WIDTH - 128 * half < 128) ? (WIDTH - 128 * half) : 128;

      logic tail_clk;

      tsu_clock_gate u_gate_tail (
        .clk         (clk),
        .enable      (tail_write[word]),
        .test_enable (scan_en),
        .gclk        (tail_clk)
      );

      always_ff @(posedge tail_clk) begin
        tail_q[256*word+128*half +: HALF_WIDTH] <= frame_data[128*half +: HALF_WIDTH];
      end
    end
  end

  // ==========================================================================
  // Window end events
  // ==========================================================================

  logic       end_valid_q;
  logic       end_short_q;
  logic       end_lane_q;
  logic       end_normal_q;
  logic [7:0] end_length_q;
  logic       select_valid_q;
  logic       select_short_q;
  logic       select_lane_q;
  logic       select_normal_q;
  logic [7:0] select_length_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid_q    <= 1'b0;
      end_short_q    <= 1'b0;
      select_valid_q <= 1'b0;
      select_short_q <= 1'b0;
    end else begin
      end_valid_q    <= open_end;
      end_short_q    <= new_end;
      select_valid_q <= end_valid_q;
      select_short_q <= end_short_q;
    end
  end

  always_ff @(posedge clk) begin
    end_lane_q      <= lane_q;
    end_normal_q    <= open_normal;
    end_length_q    <= open_length;
    select_lane_q   <= end_lane_q;
    select_normal_q <= end_normal_q;
    select_length_q <= end_length_q;
  end

  // ==========================================================================
  // Layer steps per lane
  // ==========================================================================

  // Each step is recomputed every cycle from its lane's window, so a step is
  // settled one edge after the bytes and the step before it are.
  logic [1:0][11:3] vlan_payload_q;
  logic [1:0]       vlan_mpls_q;
  logic [1:0]       vlan_ipv4_q;
  logic [1:0]       vlan_ipv6_q;
  logic [1:0]       vlan_ptp_q;
  logic [1:0][1:0]  vlan_tags_q;
  logic [1:0][7:0]  vlan_required_q;

  logic [1:0][14:3] mpls_ip_q;
  logic [1:0]       mpls_ipv4_q;
  logic [1:0]       mpls_ipv6_q;
  logic [1:0][3:0]  mpls_slot_q;

  logic [1:0][U_TOP:8] ip_udp_q;
  logic [1:0]          ip_ok_q;
  logic [1:0][7:0]     ip_required_q;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [RAW_BYTES*8-1:0] raw;
    logic [1:0]             offset;

    assign raw    = {tail_q, head_q[lane]};
    assign offset = offset_q[lane];

    // VLAN step: Ethertypes at DA+12, +16, +20 in parallel
    logic [7:0]  type_vlan;
    logic [8:0]  type_mpls;
    logic [8:0]  type_ipv4;
    logic [8:0]  type_ipv6;
    logic [8:0]  type_ptp;
    logic [1:0]  tag_vlan;
    logic [2:0]  tag_mpls;
    logic [2:0]  tag_ipv4;
    logic [2:0]  tag_ipv6;
    logic [2:0]  tag_ptp;
    logic [2:0]  ether_at;
    logic [8:0]  payload;
    logic [1:0]  tags;

    for (genvar j = 0; j < 9; j++) begin : g_type
      logic [15:0] ether_type;

      assign ether_type   = {raw[8*(12+4*j) +: 8], raw[8*(13+4*j) +: 8]};
      assign type_mpls[j] = (ether_type == 16'h8847) || (ether_type == 16'h8848);
      assign type_ipv4[j] = (ether_type == 16'h0800);
      assign type_ipv6[j] = (ether_type == 16'h86DD);
      assign type_ptp[j]  = (ether_type == 16'h88F7);
      if (j < 8) begin : g_vlan
        assign type_vlan[j] = (ether_type == 16'h8100) || (ether_type == 16'h88A8);
      end
    end

    always_comb begin
      case (offset)
        2'd0: begin
          tag_vlan = type_vlan[1:0];
          tag_mpls = type_mpls[2:0];
          tag_ipv4 = type_ipv4[2:0];
          tag_ipv6 = type_ipv6[2:0];
          tag_ptp  = type_ptp[2:0];
        end
        2'd1: begin
          tag_vlan = type_vlan[3:2];
          tag_mpls = type_mpls[4:2];
          tag_ipv4 = type_ipv4[4:2];
          tag_ipv6 = type_ipv6[4:2];
          tag_ptp  = type_ptp[4:2];
        end
        2'd2: begin
          tag_vlan = type_vlan[5:4];
          tag_mpls = type_mpls[6:4];
          tag_ipv4 = type_ipv4[6:4];
          tag_ipv6 = type_ipv6[6:4];
          tag_ptp  = type_ptp[6:4];
        end
        default: begin
          tag_vlan = type_vlan[7:6];
          tag_mpls = type_mpls[8:6];
          tag_ipv4 = type_ipv4[8:6];
          tag_ipv6 = type_ipv6[8:6];
          tag_ptp  = type_ptp[8:6];
        end
      endcase
    end

    assign ether_at[0] = !tag_vlan[0];
    assign ether_at[1] = tag_vlan[0] && !tag_vlan[1];
    assign ether_at[2] = tag_vlan[0] && tag_vlan[1];
    assign tags        = {ether_at[2], ether_at[1]};
    assign payload     = {6'b000000, ether_at} << {offset, 1'b0};

    always_ff @(posedge clk) begin
      vlan_payload_q[lane]  <= payload;
      vlan_mpls_q[lane]     <= ((ether_at & tag_mpls) != 3'b000);
      vlan_ipv4_q[lane]     <= ((ether_at & tag_ipv4) != 3'b000);
      vlan_ipv6_q[lane]     <= ((ether_at & tag_ipv6) != 3'b000);
      vlan_ptp_q[lane]      <= ((ether_at & tag_ptp) != 3'b000);
      vlan_tags_q[lane]     <= tags;
      vlan_required_q[lane] <= 8'd48 + {4'b0000, tags, 2'b00};
    end

    // MPLS step: bottom-of-stack bits of the three candidate labels
    logic [13:3] bottom;
    logic [14:3] version_4;
    logic [14:3] version_6;
    logic [2:0]  label_bottom;
    logic [2:0]  label_last;
    logic [11:0] payload_wide;
    logic [11:0] after_labels;
    logic [11:0] ip_start;
    logic [3:0]  ip_slot;
    logic [3:0]  label_count;

    for (genvar s = 3; s <= 13; s++) begin : g_bottom
      assign bottom[s] = raw[8*(4*s+4)];
    end

    for (genvar s = 3; s <= 14; s++) begin : g_version
      assign version_4[s] = (raw[8*(4*s+2)+4 +: 4] == 4'd4);
      assign version_6[s] = (raw[8*(4*s+2)+4 +: 4] == 4'd6);
    end

    for (genvar j = 0; j < 3; j++) begin : g_label
      assign label_bottom[j] = ((vlan_payload_q[lane] & bottom[3+j +: 9]) != 9'd0);
    end

    assign label_last[0] = label_bottom[0];
    assign label_last[1] = !label_bottom[0] && label_bottom[1];
    assign label_last[2] = !label_bottom[0] && !label_bottom[1] && label_bottom[2];
    assign payload_wide  = {3'b000, vlan_payload_q[lane]};
    assign after_labels  = ({12{label_last[0]}} & (payload_wide << 1)) |
                           ({12{label_last[1]}} & (payload_wide << 2)) |
                           ({12{label_last[2]}} & (payload_wide << 3));
    assign ip_start      = vlan_mpls_q[lane] ? after_labels : payload_wide;
    assign label_count   = label_last[0] ? 4'd1 : (label_last[1] ? 4'd2 : 4'd3);
    assign ip_slot       = 4'd3 + {2'b00, vlan_tags_q[lane]} + (vlan_mpls_q[lane] ? label_count : 4'd0);

    always_ff @(posedge clk) begin
      mpls_ip_q[lane]   <= ip_start;
      mpls_ipv4_q[lane] <= vlan_mpls_q[lane] ? ((after_labels & version_4) != 12'd0) : vlan_ipv4_q[lane];
      mpls_ipv6_q[lane] <= vlan_mpls_q[lane] ? ((after_labels & version_6) != 12'd0) : vlan_ipv6_q[lane];
      mpls_slot_q[lane] <= ip_slot;
    end

    // IP step: header fields at the registered IP start
    logic [3:0]  header_words;
    logic [7:0]  fragment_high;
    logic [7:0]  fragment_low;
    logic [7:0]  protocol;
    logic        ipv4_ok;
    logic        ipv6_ok;
    logic [U_TOP:8] udp_start;
    logic [5:0]  ptp_slot;

    always_comb begin
      header_words  = 4'd0;
      fragment_high = 8'd0;
      fragment_low  = 8'd0;
      protocol      = 8'd0;
      for (int s = 3; s <= 14; s++) begin
        header_words  = header_words  | ({4{mpls_ip_q[lane][s]}} & raw[8*(4*s+2) +: 4]);
        fragment_high = fragment_high | ({8{mpls_ip_q[lane][s]}} & raw[8*(4*s+8) +: 8]);
        fragment_low  = fragment_low  | ({8{mpls_ip_q[lane][s]}} & raw[8*(4*s+9) +: 8]);
        protocol      = protocol      | ({8{mpls_ip_q[lane][s]}} & raw[8*(4*s+11) +: 8]);
      end
    end

    // IPv4 must be unfragmented: MF and the fragment offset are zero.
    assign ipv4_ok   = mpls_ipv4_q[lane] && (header_words >= 4'd5) && (protocol == 8'd17) &&
                       (fragment_high[5:0] == 6'd0) && (fragment_low == 8'd0);
    assign ipv6_ok   = mpls_ipv6_q[lane] && (fragment_high == 8'd17);

    // UDP starts IHL slots after IPv4 or ten slots after IPv6.
    always_comb begin
      for (int t = 8; t <= U_TOP; t++) begin
        udp_start[t] = 1'b0;
        for (int s = 3; s <= 14; s++) begin
          if ((t - s >= 5) && (t - s <= 15)) begin
            udp_start[t] = udp_start[t] || (mpls_ipv4_q[lane] && mpls_ip_q[lane][s] && (header_words == 4'(t - s)));
          end
          if (t - s == 10) begin
            udp_start[t] = udp_start[t] || (!mpls_ipv4_q[lane] && mpls_ip_q[lane][s]);
          end
        end
      end
    end

    assign ptp_slot  = {2'b00, mpls_slot_q[lane]} + (mpls_ipv4_q[lane] ? {2'b00, header_words} : 6'd10) + 6'd2;

    always_ff @(posedge clk) begin
      ip_udp_q[lane]      <= udp_start;
      ip_ok_q[lane]       <= ipv4_ok || ipv6_ok;
      ip_required_q[lane] <= {ptp_slot, 2'b00} + 8'd36;
    end
  end

  // ==========================================================================
  // Last select
  // ==========================================================================

  // Runs at W+2 for the frame whose window ended at W. An Ethernet PTP frame
  // takes its header offset straight from the VLAN step.
  logic [RAW_BYTES*8-1:0] window;
  logic                   layer2;
  logic [11:3]            payload_sel;
  logic [S_TOP:3]         ptp_start;
  logic [U_TOP:8]         udp_start_sel;
  logic [7:0]             required;
  logic [3:0]             message_type;
  logic [7:0]             domain;
  logic [15:0]            sequence_id;
  logic [15:0]            udp_port;
  logic                   port_ok;
  logic                   fits;

  assign window        = {tail_q, head_q[select_lane_q]};
  assign layer2        = vlan_ptp_q[select_lane_q];
  assign payload_sel   = vlan_payload_q[select_lane_q];
  assign udp_start_sel = ip_udp_q[select_lane_q];
  assign required      = layer2 ? vlan_required_q[select_lane_q] : ip_required_q[select_lane_q];

  always_comb begin
    ptp_start = '0;
    for (int s = 3; s <= 11; s++) begin
      ptp_start[s] = layer2 && payload_sel[s];
    end
    for (int s = 10; s <= S_TOP; s++) begin
      ptp_start[s] = ptp_start[s] || (!layer2 && udp_start_sel[s-2]);
    end
  end

  always_comb begin
    message_type = 4'd0;
    domain       = 8'd0;
    sequence_id  = 16'd0;
    udp_port     = 16'd0;
    for (int s = 3; s <= S_TOP; s++) begin
      message_type = message_type | ({4{ptp_start[s]}} & window[8*(4*s+2) +: 4]);
      domain       = domain       | ({8{ptp_start[s]}} & window[8*(4*s+6) +: 8]);
      sequence_id  = sequence_id  | ({16{ptp_start[s]}} & {window[8*(4*s+32) +: 8], window[8*(4*s+33) +: 8]});
    end
    for (int s = 8; s <= U_TOP; s++) begin
      udp_port = udp_port | ({16{udp_start_sel[s]}} & {window[8*(4*s+4) +: 8], window[8*(4*s+5) +: 8]});
    end
  end

  assign port_ok = (udp_port == 16'd319) || (udp_port == 16'd320);
  assign fits    = (required <= select_length_q);

  assign result_valid        = select_valid_q;
  assign result_ptp          = select_normal_q && fits && (layer2 || (ip_ok_q[select_lane_q] && port_ok));
  assign result_message_type = message_type;
  assign result_domain       = domain;
  assign result_sequence_id  = sequence_id;
  assign short_valid         = select_short_q;

endmodule
