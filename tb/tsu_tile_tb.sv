// ----------------------------------------------------------------------------
// tsu_tile_tb.sv      Self-checking testbench of the timestamp tile
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tsu_tile_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES = 8;
  localparam int MAX_FRAMES = 4096;
  localparam int WORD_MEMORY = 8192;
  localparam int EXPECT_MEMORY = 2048;
  localparam int STREAMS = 7;

  localparam int S_WORKLOAD_RX = 0;
  localparam int S_WORKLOAD_TX = 1;
  localparam int S_DEEP = 2;
  localparam int S_WINDOW = 3;
  localparam int S_BURST = 4;
  localparam int S_FILL = 5;
  localparam int S_SINGLE = 6;

  // clock periods in fs
  localparam longint CORE_PERIOD_FS = 941000;
  localparam longint PORT_PERIOD_FS = 1280000;
  localparam longint HCLK_PERIOD_FS = 4000000;

  // master step matching the bench core period: 0.941 ns in 2^-24 ns
  localparam logic [31:0] TOD_PERIOD_BENCH = 32'h00F0_E460;

  // latency bound: 7 rx clock plus 5 core clock cycles
  localparam real TAG_LATENCY_BOUND_NS = 7 * 1.28 + 5 * 0.941;

  // registers
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_TOD_PERIOD = 12'h010;
  localparam logic [11:0] A_TOD_RATE_ADJ = 12'h014;
  localparam logic [11:0] A_TOD_SET_SEC_HI = 12'h020;
  localparam logic [11:0] A_TOD_SET_SEC_LO = 12'h024;
  localparam logic [11:0] A_TOD_SET_NS = 12'h028;
  localparam logic [11:0] A_TOD_SET_FRAC = 12'h02C;
  localparam logic [11:0] A_TOD_CMD = 12'h030;
  localparam logic [11:0] A_TOD_SNAP_SEC_HI = 12'h034;
  localparam logic [11:0] A_TOD_SNAP_SEC_LO = 12'h038;
  localparam logic [11:0] A_TOD_SNAP_NS = 12'h03C;
  localparam logic [11:0] A_TOD_SNAP_FRAC = 12'h040;
  localparam logic [11:0] A_TOD_STATUS = 12'h044;
  localparam logic [11:0] A_RELOAD_INTERVAL = 12'h050;
  localparam logic [11:0] A_RELOAD_CTRL = 12'h054;
  localparam logic [11:0] A_AGE_TICK = 12'h058;

  localparam logic [11:0] P_RX_CFG = 12'h00;
  localparam logic [11:0] P_TX_CFG = 12'h04;
  localparam logic [11:0] P_RX_PERIOD = 12'h08;
  localparam logic [11:0] P_TX_PERIOD = 12'h0C;
  localparam logic [11:0] P_RX_COLUMN_STEP = 12'h10;
  localparam logic [11:0] P_TX_COLUMN_STEP = 12'h14;
  localparam logic [11:0] P_RX_AM_CORRECTION = 12'h18;
  localparam logic [11:0] P_TX_AM_CORRECTION = 12'h1C;
  localparam logic [11:0] P_RX_LATENCY = 12'h20;
  localparam logic [11:0] P_TX_LATENCY = 12'h30;
  localparam logic [11:0] P_MATCH = 12'h40;
  localparam logic [11:0] P_MATCH_STATUS = 12'h44;
  localparam logic [11:0] P_MATCH_RECORD = 12'h48;
  localparam logic [11:0] P_TXFIFO_COUNT = 12'h58;
  localparam logic [11:0] P_TXFIFO_LOST = 12'h5C;
  localparam logic [11:0] P_LOST_FLAGS = 12'h60;

  // capture constants programmed by every run
  localparam int SPEED = 2;
  localparam logic [19:0] COLUMN_STEP = 20'h051EC;
  localparam logic [23:0] PORT_PERIOD = 24'h0147AE;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic hclk = 1'b0;
  logic rx_clk [4];

  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rx_rst_n [4];

  longint rx_period_fs [4];
  longint tx_period_fs = PORT_PERIOD_FS;
  bit rx_run [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_clk[p] = 1'b0;
      rx_rst_n[p] = 1'b0;
      rx_period_fs[p] = PORT_PERIOD_FS;
      rx_run[p] = 1'b1;
    end
  end

  // Half periods are rounded to the 1 ps time step from a running fs total,
  // so a clock a few ppm off nominal keeps its exact mean rate.
  task automatic half_period(input longint period_fs, inout longint total_fs, inout longint total_ps);
    longint step_ps;
    total_fs += period_fs / 2;
    step_ps = total_fs / 1000 - total_ps;
    total_ps += step_ps;
    #(real'(step_ps) / 1000.0);
  endtask

  initial begin
    longint total_fs = 0;
    longint total_ps = 0;
    forever begin
      half_period(CORE_PERIOD_FS, total_fs, total_ps);
      core_clk = ~core_clk;
    end
  end

  initial begin
    longint total_fs = 0;
    longint total_ps = 0;
    #0.29;
    forever begin
      half_period(tx_period_fs, total_fs, total_ps);
      tx_clk = ~tx_clk;
    end
  end

  initial begin
    longint total_fs = 0;
    longint total_ps = 0;
    #1.7;
    forever begin
      half_period(HCLK_PERIOD_FS, total_fs, total_ps);
      hclk = ~hclk;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_rx_clock
    initial begin
      longint total_fs = 0;
      longint total_ps = 0;
      #(0.13 + 0.31 * p);
      forever begin
        if (!rx_run[p] && !rx_clk[p])
          wait (rx_run[p]);
        half_period(rx_period_fs[p], total_fs, total_ps);
        rx_clk[p] = ~rx_clk[p];
      end
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [255:0] tap_data [LANES];
  logic [7:0] tap_sync [LANES];
  logic tap_valid [LANES];
  logic tap_am [LANES];

  logic [127:0] rx_tag_data [4];
  logic rx_tag_valid [4];
  logic rx_tag_ready [4];

  logic [95:0] tod_load_value = '0;
  logic tod_load_strobe = 1'b0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = 3'd0;
  logic [3:0] ahb_hprot = 4'd0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  logic scan_en = 1'b0;
  logic [79:0] scan_in = '0;
  logic [79:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      tap_data[l] = idle_data();
      tap_sync[l] = 8'hAA;
      tap_valid[l] = 1'b1;
      tap_am[l] = 1'b0;
    end
    for (int p = 0; p < 4; p++)
      rx_tag_ready[p] = 1'b1;
  end

  tsu_tile dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .rx_clk_0           (rx_clk[0]),
    .rx_clk_1           (rx_clk[1]),
    .rx_clk_2           (rx_clk[2]),
    .rx_clk_3           (rx_clk[3]),
    .rx_rst_n_0         (rx_rst_n[0]),
    .rx_rst_n_1         (rx_rst_n[1]),
    .rx_rst_n_2         (rx_rst_n[2]),
    .rx_rst_n_3         (rx_rst_n[3]),
    .rx_tap_data_0      (tap_data[0]),
    .rx_tap_data_1      (tap_data[1]),
    .rx_tap_data_2      (tap_data[2]),
    .rx_tap_data_3      (tap_data[3]),
    .rx_tap_sync_0      (tap_sync[0]),
    .rx_tap_sync_1      (tap_sync[1]),
    .rx_tap_sync_2      (tap_sync[2]),
    .rx_tap_sync_3      (tap_sync[3]),
    .rx_tap_valid_0     (tap_valid[0]),
    .rx_tap_valid_1     (tap_valid[1]),
    .rx_tap_valid_2     (tap_valid[2]),
    .rx_tap_valid_3     (tap_valid[3]),
    .rx_tap_am_0        (tap_am[0]),
    .rx_tap_am_1        (tap_am[1]),
    .rx_tap_am_2        (tap_am[2]),
    .rx_tap_am_3        (tap_am[3]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_rst_n),
    .tx_tap_data_0      (tap_data[4]),
    .tx_tap_data_1      (tap_data[5]),
    .tx_tap_data_2      (tap_data[6]),
    .tx_tap_data_3      (tap_data[7]),
    .tx_tap_sync_0      (tap_sync[4]),
    .tx_tap_sync_1      (tap_sync[5]),
    .tx_tap_sync_2      (tap_sync[6]),
    .tx_tap_sync_3      (tap_sync[7]),
    .tx_tap_valid_0     (tap_valid[4]),
    .tx_tap_valid_1     (tap_valid[5]),
    .tx_tap_valid_2     (tap_valid[6]),
    .tx_tap_valid_3     (tap_valid[7]),
    .tx_tap_am_0        (tap_am[4]),
    .tx_tap_am_1        (tap_am[5]),
    .tx_tap_am_2        (tap_am[6]),
    .tx_tap_am_3        (tap_am[7]),
    .rx_tag_data_0      (rx_tag_data[0]),
    .rx_tag_data_1      (rx_tag_data[1]),
    .rx_tag_data_2      (rx_tag_data[2]),
    .rx_tag_data_3      (rx_tag_data[3]),
    .rx_tag_valid_0     (rx_tag_valid[0]),
    .rx_tag_valid_1     (rx_tag_valid[1]),
    .rx_tag_valid_2     (rx_tag_valid[2]),
    .rx_tag_valid_3     (rx_tag_valid[3]),
    .rx_tag_ready_0     (rx_tag_ready[0]),
    .rx_tag_ready_1     (rx_tag_ready[1]),
    .rx_tag_ready_2     (rx_tag_ready[2]),
    .rx_tag_ready_3     (rx_tag_ready[3]),
    .tod_load_value     (tod_load_value),
    .tod_load_strobe    (tod_load_strobe),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int mismatches = 0;
  string test_name;

  task automatic fail(input string message);
    mismatches++;
    $display("[%0t] MISMATCH %s", $time, message);
    if (mismatches >= 25)
      finish_bench();
  endtask

  task automatic finish_bench();
    if (mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    $display("BENCH FAIL");
    $error("%s: %0d mismatches", test_name, mismatches);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0t] %s", $time, message);
  endtask

  // ==========================================================================
  // Vector files
  // ==========================================================================

  logic [271:0] words [WORD_MEMORY];
  logic [127:0] expects [EXPECT_MEMORY];
  int stream_word_base [STREAMS];
  int stream_lines [STREAMS];
  int stream_expect_base [STREAMS];
  int stream_frames [STREAMS];

  function automatic string stream_file(input int stream);
    case (stream)
      S_WORKLOAD_RX: return "workload_rx";
      S_WORKLOAD_TX: return "workload_tx";
      S_DEEP:        return "deep_stacks";
      S_WINDOW:      return "window_cut";
      S_BURST:       return "burst";
      S_FILL:        return "fill";
      default:       return "single";
    endcase
  endfunction

  task automatic load_vectors();
    int word_base = 0;
    int expect_base = 0;
    for (int s = 0; s < STREAMS; s++) begin
      $readmemh({"tests/cases/", stream_file(s), ".words.hex"}, words, word_base);
      $readmemh({"tests/cases/", stream_file(s), ".expect.hex"}, expects, expect_base);
      stream_word_base[s] = word_base + 1;
      stream_lines[s] = int'(words[word_base][31:0]);
      stream_expect_base[s] = expect_base + 1;
      stream_frames[s] = int'(expects[expect_base][31:0]);
      if (stream_lines[s] == 0 || stream_frames[s] == 0)
        fail($sformatf("vector file %s is empty", stream_file(s)));
      word_base += stream_lines[s] + 1;
      expect_base += stream_frames[s] + 1;
    end
  endtask

  function automatic logic [127:0] stream_expect(input int stream, input int frame);
    return expects[stream_expect_base[stream] + frame];
  endfunction

  function automatic int expect_start(input logic [127:0] entry);
    return int'(entry[127:104]);
  endfunction

  function automatic int expect_end(input logic [127:0] entry);
    return int'(entry[103:80]);
  endfunction

  function automatic int expect_column(input logic [127:0] entry);
    return int'(entry[79:76]);
  endfunction

  function automatic logic [255:0] idle_data();
    logic [255:0] value = '0;
    for (int c = 0; c < 4; c++)
      value[64 * c +: 8] = 8'h1E;
    return value;
  endfunction

  // ==========================================================================
  // Time arithmetic
  // ==========================================================================

  function automatic logic [127:0] tod_units(input logic [95:0] tod);
    logic [127:0] seconds = {80'd0, tod[95:48]};
    logic [127:0] nanoseconds = {96'd0, tod[47:16]};
    return (seconds * 128'd1000000000 + nanoseconds) * 128'd65536 + {112'd0, tod[15:0]};
  endfunction

  function automatic logic [95:0] units_tod(input logic [127:0] units);
    logic [127:0] total_ns = units / 128'd65536;
    logic [127:0] seconds = total_ns / 128'd1000000000;
    logic [127:0] nanoseconds = total_ns % 128'd1000000000;
    return {seconds[47:0], nanoseconds[31:0], units[15:0]};
  endfunction

  function automatic longint units_difference(input logic [95:0] a, input logic [95:0] b);
    logic [127:0] difference = tod_units(a) - tod_units(b);
    return longint'(difference[63:0]);
  endfunction

  function automatic real units_ns(input longint units);
    return real'(units) / 65536.0;
  endfunction

  // ==========================================================================
  // Lanes: rx ports 0 to 3, tx ports 4 to 7
  // ==========================================================================

  longint lane_edge [LANES];
  realtime lane_edge_time [LANES];

  // frame bookkeeping per lane
  int lane_frames [LANES];
  int lane_checked [LANES];
  logic [127:0] frame_info [LANES][MAX_FRAMES];
  longint frame_edge [LANES][MAX_FRAMES];
  realtime frame_time [LANES][MAX_FRAMES];
  realtime frame_end_time [LANES][MAX_FRAMES];
  bit frame_end_known [LANES][MAX_FRAMES];
  bit frame_droppable [LANES][MAX_FRAMES];
  bit frame_received [LANES][MAX_FRAMES];
  bit frame_absolute_ok [LANES][MAX_FRAMES];
  bit lane_drop_mode [LANES];
  bit lane_absolute_off [LANES];

  // play commands
  int command_stream [LANES];
  int command_first [LANES];
  int command_lines [LANES];
  bit command_busy [LANES];
  bit command_abort [LANES];

  task automatic lane_posedge(input int lane);
    case (lane)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      3: @(posedge rx_clk[3]);
      default: @(posedge tx_clk);
    endcase
  endtask

  task automatic lane_negedge(input int lane);
    case (lane)
      0: @(negedge rx_clk[0]);
      1: @(negedge rx_clk[1]);
      2: @(negedge rx_clk[2]);
      3: @(negedge rx_clk[3]);
      default: @(negedge tx_clk);
    endcase
  endtask

  function automatic longint lane_period_fs(input int lane);
    return lane < 4 ? rx_period_fs[lane] : tx_period_fs;
  endfunction

  // Words are driven at the falling edge, half a cycle before the port
  // samples them, so the bench never races a delta-delayed clock in a netlist.
  task automatic lane_driver(input int lane);
    int stream = 0;
    int line = 0;
    int remaining = 0;
    int next_frame = 0;
    int started [$];
    int ending [$];
    int waiting [$];
    int waiting_line [$];
    logic [271:0] word;
    forever begin
      lane_posedge(lane);
      lane_edge[lane]++;
      lane_edge_time[lane] = $realtime;
      foreach (started[i]) begin
        frame_edge[lane][started[i]] = lane_edge[lane];
        frame_time[lane][started[i]] = $realtime;
      end
      foreach (ending[i]) begin
        frame_end_time[lane][ending[i]] = $realtime;
        frame_end_known[lane][ending[i]] = 1'b1;
      end
      started.delete();
      ending.delete();

      lane_negedge(lane);
      if (command_abort[lane]) begin
        command_abort[lane] = 1'b0;
        command_busy[lane] = 1'b0;
        remaining = 0;
        waiting.delete();
        waiting_line.delete();
      end
      if (remaining == 0 && command_busy[lane] && command_lines[lane] > 0) begin
        if (command_stream[lane] != stream) begin
          waiting.delete();
          waiting_line.delete();
        end
        stream = command_stream[lane];
        line = command_first[lane] % stream_lines[stream];
        remaining = command_lines[lane];
        next_frame = 0;
        while (next_frame < stream_frames[stream]
               && expect_start(stream_expect(stream, next_frame)) < line)
          next_frame++;
      end

      if (remaining > 0) begin
        word = words[stream_word_base[stream] + line];
        tap_data[lane] <= word[255:0];
        tap_sync[lane] <= word[263:256];
        tap_valid[lane] <= word[264];
        tap_am[lane] <= word[265];

        while (next_frame < stream_frames[stream]
               && expect_start(stream_expect(stream, next_frame)) == line) begin
          int serial = lane_frames[lane] % MAX_FRAMES;
          frame_info[lane][serial] = stream_expect(stream, next_frame);
          frame_droppable[lane][serial] = lane_drop_mode[lane];
          frame_received[lane][serial] = 1'b0;
          frame_end_known[lane][serial] = 1'b0;
          frame_absolute_ok[lane][serial] = !lane_absolute_off[lane];
          started.push_back(serial);
          waiting.push_back(serial);
          waiting_line.push_back(expect_end(frame_info[lane][serial]));
          lane_frames[lane]++;
          next_frame++;
        end
        while (waiting.size() > 0 && waiting_line[0] == line) begin
          ending.push_back(waiting.pop_front());
          void'(waiting_line.pop_front());
        end

        line++;
        remaining--;
        if (line == stream_lines[stream]) begin
          line = 0;
          next_frame = 0;
          waiting.delete();
          waiting_line.delete();
        end
        if (remaining == 0)
          command_busy[lane] = 1'b0;
      end else begin
        tap_data[lane] <= idle_data();
        tap_sync[lane] <= 8'hAA;
        tap_valid[lane] <= 1'b1;
        tap_am[lane] <= 1'b0;
      end
    end
  endtask

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    initial begin
      lane_edge[l] = 0;
      lane_frames[l] = 0;
      lane_checked[l] = 0;
      lane_drop_mode[l] = 1'b0;
      lane_absolute_off[l] = 1'b0;
      command_busy[l] = 1'b0;
      command_abort[l] = 1'b0;
      command_lines[l] = 0;
      #0.001;
      lane_driver(l);
    end
  end

  task automatic play(input int lane, input int stream, input int first_line, input int lines);
    command_stream[lane] = stream;
    command_first[lane] = first_line;
    command_lines[lane] = lines;
    command_busy[lane] = 1'b1;
  endtask

  task automatic play_frame(input int lane, input int stream, input int frame);
    int first = expect_start(stream_expect(stream, frame));
    int last = frame + 1 < stream_frames[stream]
        ? expect_start(stream_expect(stream, frame + 1)) : stream_lines[stream];
    play(lane, stream, first, last - first);
  endtask

  // first line of a frame, for a rotated replay
  function automatic int frame_line(input int stream, input int frame);
    return expect_start(stream_expect(stream, frame % stream_frames[stream]));
  endfunction

  task automatic wait_lanes();
    for (int l = 0; l < LANES; l++)
      wait (!command_busy[l]);
  endtask

  // ==========================================================================
  // Master time model
  // ==========================================================================

  // Master value at a point in time, from the last west load. The load takes
  // effect LOAD_DELAY core edges after the edge that samples the strobe.
  localparam int LOAD_DELAY = 2;

  logic [95:0] master_origin = '0;
  realtime master_origin_time = 0;
  bit master_known = 1'b0;

  function automatic logic [127:0] master_units(input realtime at);
    longint elapsed = longint'((at - master_origin_time) * 65536.0);
    return tod_units(master_origin) + 128'(elapsed);
  endfunction

  // the strobe is driven at a falling edge and sampled at the next rising one
  task automatic west_load(input logic [95:0] value);
    @(negedge core_clk);
    tod_load_value <= value;
    tod_load_strobe <= 1'b1;
    @(posedge core_clk);
    master_origin = value;
    master_origin_time = $realtime + LOAD_DELAY * 0.941;
    master_known = 1'b1;
    @(negedge core_clk);
    tod_load_strobe <= 1'b0;
  endtask

  // ==========================================================================
  // Rx tag monitors
  // ==========================================================================

  // ts checking: 0 none, 1 exact differences within the lane, 2 absolute
  int lane_ts_mode [LANES];
  bit lane_reference_valid [LANES];
  logic [95:0] lane_reference_ts [LANES];
  longint lane_reference_edge [LANES];
  int lane_reference_column [LANES];
  bit lane_reference_am [LANES];
  logic [31:0] lane_latency [LANES];
  logic [31:0] lane_am_correction [LANES];
  // ts_valid: 0 expect low, 1 expect high, 2 low then high
  int lane_tsv_mode [LANES];
  bit lane_tsv_seen_high [LANES];
  // lost: 0 expect low, 1 either
  int lane_lost_mode [LANES];

  int tags_taken [4];
  int tags_lost_flag [4];
  bit tag_idle_required [4];
  bit latency_check [4];
  real latency_worst_ns = 0.0;
  real tolerance_ns = 2.0;
  real absolute_worst_ns = 0.0;
  real absolute_best_ns = 0.0;
  int absolute_count = 0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_ts_mode[l] = 0;
      lane_reference_valid[l] = 1'b0;
      lane_tsv_mode[l] = 1;
      lane_tsv_seen_high[l] = 1'b0;
      lane_lost_mode[l] = 0;
      lane_latency[l] = 32'h0001_2000 + 32'(l) * 32'h100;
      lane_am_correction[l] = l[0] ? 32'hFFFB_2000 : 32'h0004_E000;
    end
    for (int p = 0; p < 4; p++) begin
      tags_taken[p] = 0;
      tags_lost_flag[p] = 0;
      tag_idle_required[p] = 1'b0;
      latency_check[p] = 1'b1;
    end
  end

  function automatic longint lane_period_units(input int lane);
    return longint'(PORT_PERIOD);
  endfunction

  function automatic longint capture_offset(input int lane, input int column, input bit am_hit);
    longint offset = longint'(column + 1) * longint'(COLUMN_STEP);
    offset += longint'($signed(lane_latency[lane]));
    if (am_hit)
      offset += longint'($signed(lane_am_correction[lane]));
    return offset;
  endfunction

  // Checks the timestamp of one result of frame serial on lane.
  task automatic check_timestamp(input int lane, input int serial, input logic [127:0] result, input string what);
    logic [127:0] info = frame_info[lane][serial];
    int column = expect_column(info);
    bit am_hit = info[75];
    logic [95:0] stamp = result[127:32];
    if (!result[2])
      return;
    if (stamp[47:16] >= 32'd1000000000)
      fail($sformatf("%s: nanoseconds field %0d out of range", what, stamp[47:16]));
    if (lane_ts_mode[lane] == 1) begin
      if (!lane_reference_valid[lane]) begin
        lane_reference_valid[lane] = 1'b1;
        lane_reference_ts[lane] = stamp;
        lane_reference_edge[lane] = frame_edge[lane][serial];
        lane_reference_column[lane] = column;
        lane_reference_am[lane] = am_hit;
      end else begin
        longint expected = (frame_edge[lane][serial] - lane_reference_edge[lane]) * lane_period_units(lane)
            + capture_offset(lane, column, am_hit)
            - capture_offset(lane, lane_reference_column[lane], lane_reference_am[lane]);
        longint seen = units_difference(stamp, lane_reference_ts[lane]);
        if (seen != expected)
          fail($sformatf("%s: timestamp difference %0d, expected %0d (2^-16 ns)", what, seen, expected));
      end
    end else if (lane_ts_mode[lane] == 2 && master_known && frame_absolute_ok[lane][serial]) begin
      realtime sample = frame_time[lane][serial] + real'(lane_period_fs(lane)) * 1.0e-6;
      logic [127:0] reference = master_units(sample) + 128'(capture_offset(lane, column, am_hit));
      longint error_units = longint'(tod_units(stamp) - reference);
      real error_ns = units_ns(error_units);
      if (absolute_count == 0 || error_ns > absolute_worst_ns)
        absolute_worst_ns = error_ns;
      if (absolute_count == 0 || error_ns < absolute_best_ns)
        absolute_best_ns = error_ns;
      absolute_count++;
      if (error_ns > tolerance_ns || error_ns < -tolerance_ns)
        fail($sformatf("%s: timestamp %0.3f ns from master time", what, error_ns));
    end
  endtask

  task automatic check_flags(input int lane, input logic [127:0] result, input string what);
    case (lane_tsv_mode[lane])
      0: if (result[2]) fail($sformatf("%s: ts_valid set", what));
      1: if (!result[2]) fail($sformatf("%s: ts_valid clear", what));
      default: begin
        if (lane_tsv_seen_high[lane] && !result[2])
          fail($sformatf("%s: ts_valid fell again", what));
        if (result[2])
          lane_tsv_seen_high[lane] = 1'b1;
      end
    endcase
    if (lane_lost_mode[lane] == 0 && result[3])
      fail($sformatf("%s: lost set", what));
  endtask

  function automatic bit fields_match(input logic [127:0] info, input logic [127:0] result);
    return (result[31:0] & 32'hFFFF_FFF3) == info[31:0];
  endfunction

  task automatic check_tag(input int port, input logic [127:0] tag, input realtime taken);
    int serial = lane_checked[port];
    string what;
    while (serial < lane_frames[port] && frame_droppable[port][serial % MAX_FRAMES]
           && !fields_match(frame_info[port][serial % MAX_FRAMES], tag))
      serial++;
    if (serial >= lane_frames[port]) begin
      fail($sformatf("rx port %0d: tag %h with no frame presented", port, tag));
      return;
    end
    what = $sformatf("rx port %0d frame %0d", port, serial);
    if (!fields_match(frame_info[port][serial % MAX_FRAMES], tag))
      fail($sformatf("%s: fields %h, expected %h", what, tag[31:0], frame_info[port][serial % MAX_FRAMES][31:0]));
    if (tag[0] == 1'b0 && tag[31:4] != '0)
      fail($sformatf("%s: not parsed with fields %h", what, tag[31:4]));
    check_flags(port, tag, what);
    check_timestamp(port, serial % MAX_FRAMES, tag, what);
    if (tag[3])
      tags_lost_flag[port]++;
    if (frame_end_known[port][serial % MAX_FRAMES] && latency_check[port]) begin
      real latency = taken - frame_end_time[port][serial % MAX_FRAMES];
      if (latency > latency_worst_ns)
        latency_worst_ns = latency;
      if (latency > TAG_LATENCY_BOUND_NS + 0.001)
        fail($sformatf("%s: tag latency %0.3f ns over %0.3f", what, latency, TAG_LATENCY_BOUND_NS));
    end
    frame_received[port][serial % MAX_FRAMES] = 1'b1;
    tags_taken[port]++;
    lane_checked[port] = serial + 1;
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_monitor
    initial begin
      logic valid;
      logic ready;
      logic [127:0] data;
      forever begin
        @(negedge core_clk);
        valid = rx_tag_valid[p];
        ready = rx_tag_ready[p];
        data = rx_tag_data[p];
        if (tag_idle_required[p] && valid !== 1'b0)
          fail($sformatf("rx port %0d: tag valid %b while it must be idle", p, valid));
        @(posedge core_clk);
        if (valid === 1'b1 && ready === 1'b1)
          check_tag(p, data, $realtime);
        else if (core_rst_n && valid !== 1'b0 && valid !== 1'b1 && !tag_idle_required[p])
          fail($sformatf("rx port %0d: tag valid unknown", p));
      end
    end
  end

  // frames that must have given a tag by now
  task automatic check_all_tagged(input int port);
    for (int serial = 0; serial < lane_frames[port]; serial++)
      if (!frame_received[port][serial % MAX_FRAMES] && !frame_droppable[port][serial % MAX_FRAMES])
        fail($sformatf("rx port %0d frame %0d (line %0d): no tag", port, serial,
                       expect_start(frame_info[port][serial % MAX_FRAMES])));
  endtask

  task automatic drop_pending(input int lane);
    for (int serial = lane_checked[lane]; serial < lane_frames[lane]; serial++)
      frame_droppable[lane][serial % MAX_FRAMES] = 1'b1;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int bus_cycles_limit = 2000;

  // One single transfer without pipelining. Signals change at the falling
  // edge of hclk and the response is read there, before the rising edge that
  // ends the data phase.
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     input logic [2:0] size, input logic [1:0] trans,
                     output logic [31:0] rdata, output bit error);
    int cycles = 0;
    bit first_error_cycle = 1'b0;
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= trans;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 3'($urandom_range(0, 7));
    ahb_hprot <= 4'($urandom);
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      if (++cycles > bus_cycles_limit) begin
        fail("bus: address phase never accepted");
        return;
      end
    end
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hwdata <= write ? wdata : 32'($urandom);
    cycles = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1)
        first_error_cycle = 1'b1;
      else if (first_error_cycle)
        fail("bus: ERROR response dropped before its second cycle");
      @(negedge hclk);
      if (++cycles > bus_cycles_limit) begin
        fail($sformatf("bus: no response at %h", address));
        error = 1'b1;
        return;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (error && !first_error_cycle)
      fail($sformatf("bus: one-cycle ERROR response at %h", address));
    if (!error && first_error_cycle)
      fail($sformatf("bus: ERROR first cycle then OKAY at %h", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bus(1'b1, address, data, 3'd2, 2'b10, unused, error);
    if (error)
      fail($sformatf("write %h to %h: ERROR", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bus(1'b0, address, 32'h0, 3'd2, 2'b10, data, error);
    if (error)
      fail($sformatf("read of %h: ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h", address, data, expected));
  endtask

  task automatic reg_error(input bit write, input logic [11:0] address, input logic [2:0] size);
    logic [31:0] data;
    bit error;
    bus(write, address, 32'hFFFF_FFFF, size, 2'b10, data, error);
    if (!error)
      fail($sformatf("%s of %h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  function automatic logic [11:0] port_register(input int port, input logic [11:0] offset);
    return 12'h100 + 12'(port) * 12'h100 + offset;
  endfunction

  // ==========================================================================
  // Host match
  // ==========================================================================

  task automatic match(input int port, input logic [15:0] sequence_id, input logic [3:0] message_type,
                       input logic [7:0] domain, output bit found, output logic [127:0] record);
    logic [31:0] status;
    int polls = 0;
    reg_write(port_register(port, P_MATCH), {4'd0, domain, message_type, sequence_id});
    do begin
      reg_read(port_register(port, P_MATCH_STATUS), status);
      if (++polls > 400) begin
        fail($sformatf("port %0d: match search never done", port));
        found = 1'b0;
        return;
      end
    end while (status[0] || !status[1]);
    found = status[2];
    record = '0;
    if (found)
      for (int w = 0; w < 4; w++)
        reg_read(port_register(port, P_MATCH_RECORD + 12'(4 * w)), record[32 * w +: 32]);
  endtask

  // tx frame serial for a key, newest first
  function automatic int find_tx_frame(input int port, input logic [15:0] sequence_id,
                                       input logic [3:0] message_type, input logic [7:0] domain);
    for (int serial = lane_frames[4 + port] - 1; serial >= 0 && serial >= lane_frames[4 + port] - MAX_FRAMES; serial--) begin
      logic [127:0] info = frame_info[4 + port][serial % MAX_FRAMES];
      if (info[74] && info[31:16] == sequence_id && info[7:4] == message_type && info[15:8] == domain)
        return serial;
    end
    return -1;
  endfunction

  // Matches one presented tx frame and checks the record it returns.
  task automatic match_frame(input int port, input int serial, input bit must_find, output bit found,
                             output logic [127:0] record);
    logic [127:0] info = frame_info[4 + port][serial % MAX_FRAMES];
    string what = $sformatf("tx port %0d frame %0d seq %h", port, serial, info[31:16]);
    match(port, info[31:16], info[7:4], info[15:8], found, record);
    if (must_find && !found)
      fail($sformatf("%s: no record found", what));
    if (!found)
      return;
    if (!fields_match(info, record))
      fail($sformatf("%s: record fields %h, expected %h", what, record[31:0], info[31:0]));
    if (record[1:0] != 2'b11)
      fail($sformatf("%s: record flags %b", what, record[3:0]));
    check_flags(4 + port, record, what);
    check_timestamp(4 + port, serial % MAX_FRAMES, record, what);
    frame_received[4 + port][serial % MAX_FRAMES] = 1'b1;
  endtask

  task automatic match_key_absent(input int port, input logic [15:0] sequence_id,
                                  input logic [3:0] message_type, input logic [7:0] domain, input string why);
    bit found;
    logic [127:0] record;
    match(port, sequence_id, message_type, domain, found, record);
    if (found)
      fail($sformatf("port %0d seq %h: record found (%s)", port, sequence_id, why));
  endtask

  // ==========================================================================
  // Set-up
  // ==========================================================================

  task automatic reset_all();
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b0;
    #40;
    @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      rx_rst_n[p] = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  task automatic program_port(input int port, input bit rx_enable, input bit tx_enable);
    reg_write(port_register(port, P_RX_CFG), {29'd0, 2'(SPEED), 1'b0});
    reg_write(port_register(port, P_TX_CFG), {29'd0, 2'(SPEED), 1'b0});
    reg_write(port_register(port, P_RX_LATENCY + 12'(4 * SPEED)), lane_latency[port]);
    reg_write(port_register(port, P_TX_LATENCY + 12'(4 * SPEED)), lane_latency[4 + port]);
    reg_write(port_register(port, P_RX_LATENCY), 32'h0BAD_0000);
    reg_write(port_register(port, P_TX_LATENCY + 12'h4), 32'h0BAD_0000);
    reg_write(port_register(port, P_RX_AM_CORRECTION), lane_am_correction[port]);
    reg_write(port_register(port, P_TX_AM_CORRECTION), lane_am_correction[4 + port]);
    reg_write(port_register(port, P_RX_CFG), {29'd0, 2'(SPEED), rx_enable});
    reg_write(port_register(port, P_TX_CFG), {29'd0, 2'(SPEED), tx_enable});
  endtask

  // Programs every port and loads the master, then waits for the reload.
  task automatic configure(input logic [23:0] reload_interval, input bit [3:0] rx_enable, input bit [3:0] tx_enable);
    reg_write(A_TOD_PERIOD, TOD_PERIOD_BENCH);
    reg_write(A_RELOAD_INTERVAL, {8'd0, reload_interval});
    for (int p = 0; p < 4; p++)
      program_port(p, rx_enable[p], tx_enable[p]);
    west_load({48'h0000_0001_2345, 32'd999_990_000, 16'h8000});
    repeat (120) @(posedge core_clk);
  endtask

  task automatic set_lane_modes(input int ts_mode, input int tsv_mode);
    for (int l = 0; l < LANES; l++) begin
      lane_ts_mode[l] = ts_mode;
      lane_reference_valid[l] = 1'b0;
      lane_tsv_mode[l] = tsv_mode;
      lane_tsv_seen_high[l] = 1'b0;
    end
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "tsu_tile_tb_runs.svh"

  initial begin
    real period_ns;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns))
      note($sformatf("period_ns %0.3f given, core clock runs at %0.3f ns", period_ns, real'(CORE_PERIOD_FS) / 1.0e6));
    load_vectors();
    reset_all();
    case (test_name)
      "workload":     run_workload();
      "deep_stacks":  run_deep_stacks();
      "gate_idle":    run_gate_idle();
      "reset_rx":     run_reset_rx();
      "reset_tx":     run_reset_tx();
      "reset_core":   run_reset_core();
      "reset_bus":    run_reset_bus();
      "match":        run_match();
      "tod_accuracy": run_tod_accuracy();
      "window_cut":   run_window_cut();
      "burst":        run_burst();
      "registers":    run_registers();
      default:        fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

  // watchdog
  initial begin
    #60000;
    fail("watchdog: run did not finish in 60 us");
    finish_bench();
  end

endmodule
