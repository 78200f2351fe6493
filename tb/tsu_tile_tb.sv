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
  localparam int STREAMS = 8;

  localparam int S_WORKLOAD_RX = 0;
  localparam int S_WORKLOAD_TX = 1;
  localparam int S_DEEP = 2;
  localparam int S_WINDOW = 3;
  localparam int S_BURST = 4;
  localparam int S_FILL = 5;
  localparam int S_SINGLE = 6;
  localparam int S_LAYERS = 7;

  // clock periods in fs
  localparam longint CORE_PERIOD_FS = 941000;
  localparam longint PORT_PERIOD_FS = 1280000;
  localparam longint HCLK_PERIOD_FS = 4000000;

  // master step matching the bench core period: 0.941 ns in 2^-24 ns
  localparam logic [31:0] TOD_PERIOD_BENCH = 32'h00F0_E560;

  // latency bound: 7 rx clock plus 5 core clock cycles
  localparam real TAG_LATENCY_BOUND_NS = 7 * 1.28 + 5 * 0.941;

  // search bound: 4 core cycles per record present plus 16
  localparam int SEARCH_CYCLES_PER_RECORD = 4;
  localparam int SEARCH_CYCLES_EXTRA = 16;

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

  // reset values of the capture settings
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
  bit tx_run = 1'b1;
  bit hclk_run = 1'b1;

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
      if (!tx_run && !tx_clk)
        wait (tx_run);
      half_period(tx_period_fs, total_fs, total_ps);
      tx_clk = ~tx_clk;
    end
  end

  longint hclk_edges = 0;

  always @(posedge hclk)
    hclk_edges++;

  initial begin
    longint total_fs = 0;
    longint total_ps = 0;
    #1.7;
    forever begin
      if (!hclk_run && !hclk)
        wait (hclk_run);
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
  endtask

  initial begin
    wait (mismatches >= 25);
    finish_bench();
  end

  bit bench_over = 1'b0;

  task automatic finish_bench();
    if (bench_over)
      return;
    bench_over = 1'b1;
    if (mismatches == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%s: %0d mismatches", test_name, mismatches);
    end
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
      S_LAYERS:      return "layers";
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
  bit frame_forbidden [LANES][MAX_FRAMES];
  // a window ending in its own start word gives one result or none
  bit frame_optional [LANES][MAX_FRAMES];
  bit lane_drop_mode [LANES];
  bit lane_forbid_mode [LANES];

  // play commands
  int command_stream [LANES];
  int command_first [LANES];
  int command_lines [LANES];
  bit command_busy [LANES];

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
      if (remaining == 0 && command_busy[lane] && command_lines[lane] > 0) begin
        waiting.delete();
        waiting_line.delete();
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
          frame_droppable[lane][serial] = lane_drop_mode[lane] || lane_forbid_mode[lane];
          frame_forbidden[lane][serial] = lane_forbid_mode[lane];
          frame_optional[lane][serial] = frame_info[lane][serial][72];
          frame_received[lane][serial] = 1'b0;
          frame_end_known[lane][serial] = 1'b0;
          frame_edge[lane][serial] = 0;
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
      lane_forbid_mode[l] = 1'b0;
      command_busy[l] = 1'b0;
      command_lines[l] = 0;
      #0.001;
      lane_driver(l);
    end
  end

  task automatic play(input int lane, input int stream, input int first_line, input int lines);
    wait (!command_busy[lane]);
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

  function automatic int expect_last(input logic [127:0] entry);
    return int'(entry[71:48]);
  endfunction

  // first frame at or after frame whose start word no earlier frame reaches
  function automatic int clean_frame(input int stream, input int frame);
    int f = frame % stream_frames[stream];
    while (f > 0 && f < stream_frames[stream]
           && expect_start(stream_expect(stream, f)) <= expect_last(stream_expect(stream, f - 1)))
      f++;
    return f % stream_frames[stream];
  endfunction

  // one whole pass of a stream, starting at a frame near first
  task automatic play_rotated(input int lane, input int stream, input int first);
    play(lane, stream, frame_line(stream, clean_frame(stream, first)), stream_lines[stream]);
  endtask

  // Plays at least count frames from first and stops at a frame boundary
  // that no frame crosses, so that no frame is cut short.
  task automatic play_frames(input int lane, input int stream, input int frame, input int count);
    int first = clean_frame(stream, frame);
    int last = first + count;
    int end_line;
    while (last < stream_frames[stream]
           && expect_start(stream_expect(stream, last)) <= expect_last(stream_expect(stream, last - 1)))
      last++;
    end_line = last < stream_frames[stream] ? expect_start(stream_expect(stream, last)) : stream_lines[stream];
    play(lane, stream, frame_line(stream, first), end_line - frame_line(stream, first));
  endtask

  task automatic wait_lanes();
    for (int l = 0; l < LANES; l++)
      wait (!command_busy[l]);
  endtask

  // ==========================================================================
  // Master time model
  // ==========================================================================

  // Master value at a point in time, from the loads seen so far. A load
  // sampled at edge e is held in the cycle after edge e+1, so the master
  // equals the loaded value at edge e+1 and advances linearly from there.
  localparam int LOAD_DELAY = 1;

  logic [95:0] origin_value [$];
  realtime origin_time [$];
  realtime step_time [$];
  bit master_known = 1'b0;

  function automatic logic [127:0] master_units(input realtime at);
    int index = 0;
    longint elapsed;
    if (origin_value.size() == 0)
      return '0;
    for (int i = 0; i < origin_value.size(); i++)
      if (origin_time[i] <= at)
        index = i;
    elapsed = longint'((at - origin_time[index]) * 65536.0);
    return tod_units(origin_value[index]) + 128'(elapsed);
  endfunction

  task automatic forget_master();
    origin_value.delete();
    origin_time.delete();
    step_time.delete();
    master_known = 1'b0;
  endtask

  // the strobe is driven at a falling edge and sampled at the next rising one
  task automatic west_load(input logic [95:0] value);
    @(negedge core_clk);
    tod_load_value <= value;
    tod_load_strobe <= 1'b1;
    @(posedge core_clk);
    origin_value.push_back(value);
    origin_time.push_back($realtime + LOAD_DELAY * 0.941);
    step_time.push_back($realtime);
    master_known = 1'b1;
    @(negedge core_clk);
    tod_load_strobe <= 1'b0;
  endtask

  // west load of the present master time plus a step
  task automatic west_step(input longint step_units);
    realtime effective;
    logic [95:0] value;
    @(negedge core_clk);
    effective = $realtime + 0.4705 + LOAD_DELAY * 0.941;
    value = units_tod(master_units(effective) + 128'(step_units));
    tod_load_value <= value;
    tod_load_strobe <= 1'b1;
    @(posedge core_clk);
    origin_value.push_back(value);
    origin_time.push_back($realtime + LOAD_DELAY * 0.941);
    step_time.push_back($realtime);
    @(negedge core_clk);
    tod_load_strobe <= 1'b0;
  endtask

  // The accuracy bound is not kept between a master step and the step
  // reload, which reaches every port within 50 ns.
  function automatic bit near_step(input realtime at);
    foreach (step_time[i])
      if (at > step_time[i] - 2.0 && at < step_time[i] + 50.0)
        return 1'b1;
    return 1'b0;
  endfunction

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
  // ts_valid: 0 expect low, 1 expect high, 2 low then high, 3 count every high
  int lane_tsv_mode [LANES];
  bit lane_tsv_seen_high [LANES];
  // lost: 0 expect low, 1 either, 2 either on the next result only,
  // 3 expect high on the next result only
  int lane_lost_mode [LANES];
  // expected offset from the master time in absolute checking, in ns, plus
  // a drift rate from a start time
  real lane_offset_ns [LANES];
  real lane_drift_rate [LANES];
  realtime lane_drift_from [LANES];
  // per-lane settings programmed by program_port
  logic [23:0] lane_period [LANES];
  logic [19:0] lane_column_step [LANES];
  int lane_speed [LANES];
  bit lane_period_written [LANES];
  logic [31:0] master_period = TOD_PERIOD_BENCH;
  // timestamp steps that were not exact in pairwise checking
  int lane_breaks [LANES];

  int tags_taken [4];
  int tags_lost_flag [4];
  bit tag_idle_required [4];
  // core cycles with tag valid while a watch is open
  bit idle_watch [4];
  int idle_watch_cycles [4];
  // tags of the frames from stale_begin to stale_end, counted and not checked
  int stale_begin [4];
  int stale_end [4];
  int stale_tags [4];
  logic [15:0] stale_first_sequence [4];
  // results with ts_valid set while tsv mode 3 expects it low
  int lane_tsv_leaks [LANES];
  string lane_tsv_leak_first [LANES];
  bit latency_check [4];
  real latency_worst_ns = 0.0;
  real tolerance_ns = 2.0;
  real absolute_worst_ns = 0.0;
  real absolute_best_ns = 0.0;
  int absolute_count = 0;
  real absolute_sum_ns = 0.0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      lane_ts_mode[l] = 0;
      lane_reference_valid[l] = 1'b0;
      lane_tsv_mode[l] = 1;
      lane_tsv_seen_high[l] = 1'b0;
      lane_lost_mode[l] = 0;
      lane_offset_ns[l] = 0.0;
      lane_drift_rate[l] = 0.0;
      lane_drift_from[l] = 0.0;
      lane_latency[l] = 32'h0001_2000 + 32'(l) * 32'h100;
      lane_period[l] = PORT_PERIOD;
      lane_column_step[l] = COLUMN_STEP;
      lane_speed[l] = (l + 2) % 4;
      lane_breaks[l] = 0;
      lane_period_written[l] = 1'b0;
      lane_am_correction[l] = l[0] ? 32'hFFFB_2000 : 32'h0004_E000;
      lane_tsv_leaks[l] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      tags_taken[p] = 0;
      tags_lost_flag[p] = 0;
      tag_idle_required[p] = 1'b0;
      latency_check[p] = 1'b1;
      idle_watch[p] = 1'b0;
      idle_watch_cycles[p] = 0;
      stale_begin[p] = 0;
      stale_end[p] = 0;
      stale_tags[p] = 0;
    end
  end

  function automatic longint capture_offset(input int lane, input int column, input bit am_hit);
    longint offset = longint'(column + 1) * longint'(lane_column_step[lane]);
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
        longint expected = (frame_edge[lane][serial] - lane_reference_edge[lane]) * longint'(lane_period[lane])
            + capture_offset(lane, column, am_hit)
            - capture_offset(lane, lane_reference_column[lane], lane_reference_am[lane]);
        longint seen = units_difference(stamp, lane_reference_ts[lane]);
        if (seen != expected)
          fail($sformatf("%s: timestamp difference %0d, expected %0d (2^-16 ns)", what, seen, expected));
      end
    end else if (lane_ts_mode[lane] == 3) begin
      // pairwise: every step between two stamps without a reload is exact
      if (lane_reference_valid[lane]) begin
        longint expected = (frame_edge[lane][serial] - lane_reference_edge[lane]) * longint'(lane_period[lane])
            + capture_offset(lane, column, am_hit)
            - capture_offset(lane, lane_reference_column[lane], lane_reference_am[lane]);
        if (units_difference(stamp, lane_reference_ts[lane]) != expected)
          lane_breaks[lane]++;
      end
      lane_reference_valid[lane] = 1'b1;
      lane_reference_ts[lane] = stamp;
      lane_reference_edge[lane] = frame_edge[lane][serial];
      lane_reference_column[lane] = column;
      lane_reference_am[lane] = am_hit;
    end else if (lane_ts_mode[lane] == 2 && master_known
                 && !near_step(frame_time[lane][serial])) begin
      realtime sample = frame_time[lane][serial] + real'(lane_period_fs(lane)) * 1.0e-6;
      logic [127:0] reference = master_units(sample) + 128'(capture_offset(lane, column, am_hit));
      logic [127:0] difference = tod_units(stamp) - reference;
      longint error_units = longint'(difference);
      real error_ns = units_ns(error_units);
      logic [95:0] expected = units_tod(reference);
      real expected_ns = lane_offset_ns[lane] + lane_drift_rate[lane] * (sample - lane_drift_from[lane]);
      // Report an error beyond 64 bits of 2^-16 ns in seconds, because the
      // truncated difference could alias to a small one.
      if (difference[127:63] != '0 && difference[127:63] != '1) begin
        fail($sformatf("%s: timestamp at %0d s, master time at %0d s", what, stamp[95:48], expected[95:48]));
        return;
      end
      error_ns -= expected_ns;
      if (absolute_count == 0 || error_ns > absolute_worst_ns)
        absolute_worst_ns = error_ns;
      if (absolute_count == 0 || error_ns < absolute_best_ns)
        absolute_best_ns = error_ns;
      absolute_count++;
      absolute_sum_ns += error_ns;
      if ((error_ns > tolerance_ns || error_ns < -tolerance_ns) && expected_ns == 0.0)
        fail($sformatf("%s: timestamp %0.3f ns from master time", what, error_ns));
      else if (error_ns > tolerance_ns || error_ns < -tolerance_ns)
        fail($sformatf("%s: timestamp %0.3f ns from master time, expected %0.3f +- %0.3f ns", what,
                       error_ns + expected_ns, expected_ns, tolerance_ns));
    end
  endtask

  task automatic check_flags(input int lane, input logic [127:0] result, input string what);
    case (lane_tsv_mode[lane])
      0: if (result[2]) fail($sformatf("%s: ts_valid set", what));
      1: if (!result[2]) fail($sformatf("%s: ts_valid clear", what));
      3: if (result[2]) begin
        if (lane_tsv_leaks[lane] == 0)
          lane_tsv_leak_first[lane] = what;
        lane_tsv_leaks[lane]++;
      end
      default: begin
        if (lane_tsv_seen_high[lane] && !result[2])
          fail($sformatf("%s: ts_valid fell again", what));
        if (result[2])
          lane_tsv_seen_high[lane] = 1'b1;
      end
    endcase
    if (lane_lost_mode[lane] == 0 && result[3])
      fail($sformatf("%s: lost set", what));
    if (lane_lost_mode[lane] == 3 && !result[3])
      fail($sformatf("%s: lost clear, expected set", what));
    if (lane_lost_mode[lane] >= 2)
      lane_lost_mode[lane] = 0;
  endtask

  function automatic bit fields_match(input logic [127:0] info, input logic [127:0] result);
    return (result[31:0] & 32'hFFFF_FFF3) == info[31:0];
  endfunction

  function automatic bit stale_tag(input int port, input logic [127:0] tag);
    for (int serial = stale_begin[port]; serial < stale_end[port]; serial++)
      if (fields_match(frame_info[port][serial % MAX_FRAMES], tag))
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_tag(input int port, input logic [127:0] tag, input realtime taken);
    int serial = lane_checked[port];
    string what;
    if (stale_tag(port, tag)) begin
      if (stale_tags[port] == 0)
        stale_first_sequence[port] = tag[31:16];
      stale_tags[port]++;
      return;
    end
    while (serial < lane_frames[port]
           && (frame_droppable[port][serial % MAX_FRAMES] || frame_optional[port][serial % MAX_FRAMES])
           && !(fields_match(frame_info[port][serial % MAX_FRAMES], tag)
                && (tag[0] || frame_optional[port][serial % MAX_FRAMES])))
      serial++;
    if (serial < lane_frames[port] && frame_forbidden[port][serial % MAX_FRAMES])
      fail($sformatf("rx port %0d frame %0d: result for a frame that must give none", port, serial));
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
      logic held = 1'b0;
      logic [127:0] held_data;
      int quiet = 0;
      forever begin
        @(negedge core_clk);
        valid = rx_tag_valid[p];
        data = rx_tag_data[p];
        if (tag_idle_required[p] && valid !== 1'b0)
          fail($sformatf("rx port %0d: tag valid %b while it must be idle", p, valid));
        if (idle_watch[p] && valid !== 1'b0)
          idle_watch_cycles[p]++;

        // a waiting tag stays unchanged unless a reset withdraws it
        if (!core_rst_n || !rx_rst_n[p])
          quiet = 8;
        else if (quiet > 0)
          quiet--;
        if (held && quiet == 0 && (valid !== 1'b1 || data !== held_data))
          fail($sformatf("rx port %0d: waiting tag withdrawn or changed", p));

        // ready changes at falling edges, so it is read at the rising one
        @(posedge core_clk);
        ready = rx_tag_ready[p];
        held = valid === 1'b1 && ready !== 1'b1;
        held_data = data;
        if (valid === 1'b1 && ready === 1'b1)
          check_tag(p, data, $realtime);
        else if (core_rst_n && quiet == 0 && valid !== 1'b0 && valid !== 1'b1)
          fail($sformatf("rx port %0d: tag valid unknown", p));
      end
    end
  end

  // frames that must have given a tag by now
  task automatic check_all_tagged(input int port);
    for (int serial = 0; serial < lane_frames[port]; serial++)
      if (!frame_received[port][serial % MAX_FRAMES] && !frame_droppable[port][serial % MAX_FRAMES]
          && !frame_optional[port][serial % MAX_FRAMES])
        fail($sformatf("rx port %0d frame %0d (line %0d): no tag", port, serial,
                       expect_start(frame_info[port][serial % MAX_FRAMES])));
  endtask

  // Results that a reset may discard: tags not yet taken, and records of
  // frames loaded in the last 100 ns.
  task automatic drop_pending(input int lane);
    if (lane < 4) begin
      for (int serial = lane_checked[lane]; serial < lane_frames[lane]; serial++)
        frame_droppable[lane][serial % MAX_FRAMES] = 1'b1;
    end else begin
      for (int serial = lane_frames[lane] - 1; serial >= 0 && serial >= lane_frames[lane] - 64; serial--)
        if (frame_time[lane][serial % MAX_FRAMES] > $realtime - 100.0
            || frame_edge[lane][serial % MAX_FRAMES] == 0)
          frame_droppable[lane][serial % MAX_FRAMES] = 1'b1;
    end
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  int bus_cycles_limit = 2000;
  bit bus_strict = 1'b1;

  // Every transfer goes through one server process, so that the protocol
  // code is expanded once and not at every call site.
  bit bus_request = 1'b0;
  bit bus_request_now;
  bit bus_request_write;
  logic [11:0] bus_request_address;
  logic [31:0] bus_request_wdata;
  logic [2:0] bus_request_size;
  logic [1:0] bus_request_trans;
  logic [31:0] bus_response_data;
  bit bus_response_error;

  // one transfer, starting at the next falling edge of hclk
  task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     input logic [2:0] size, input logic [1:0] trans,
                     output logic [31:0] rdata, output bit error);
    bus_post(1'b0, write, address, wdata, size, trans, rdata, error);
  endtask

  // one transfer presented at once, for a caller standing at a falling edge
  task automatic bus_at_negedge(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, input logic [1:0] trans,
                                output logic [31:0] rdata, output bit error);
    bus_post(1'b1, write, address, wdata, size, trans, rdata, error);
  endtask

  task automatic bus_post(input bit now, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [1:0] trans,
                          output logic [31:0] rdata, output bit error);
    wait (!bus_request);
    bus_request_now = now;
    bus_request_write = write;
    bus_request_address = address;
    bus_request_wdata = wdata;
    bus_request_size = size;
    bus_request_trans = trans;
    bus_request = 1'b1;
    wait (!bus_request);
    rdata = bus_response_data;
    error = bus_response_error;
  endtask

  // Single transfers without pipelining. Signals change at the falling edge
  // of hclk and the response is read there, before the rising edge that
  // ends the data phase.
  initial begin
    forever begin
      int cycles;
      bit first_error_cycle;
      bit write;
      logic [11:0] address;
      logic [1:0] trans;
      wait (bus_request);
      if (!bus_request_now)
        @(negedge hclk);
      write = bus_request_write;
      address = bus_request_address;
      trans = bus_request_trans;
      cycles = 0;
      first_error_cycle = 1'b0;
      bus_response_error = 1'b0;
      bus_response_data = '0;
      ahb_hsel <= 1'b1;
      ahb_haddr <= address;
      ahb_htrans <= trans;
      ahb_hwrite <= write;
      ahb_hsize <= bus_request_size;
      ahb_hburst <= 3'($urandom_range(0, 7));
      ahb_hprot <= 4'($urandom);
      #0.01;
      while (ahb_hreadyout !== 1'b1 && cycles <= bus_cycles_limit) begin
        @(negedge hclk);
        cycles++;
      end
      if (cycles > bus_cycles_limit) begin
        fail("bus: address phase never accepted");
        bus_response_error = 1'b1;
      end else begin
        @(negedge hclk);
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_haddr <= 12'($urandom);
        ahb_hwrite <= 1'($urandom);
        ahb_hwdata <= write ? bus_request_wdata : 32'($urandom);
        cycles = 0;
        while (ahb_hreadyout !== 1'b1 && cycles <= bus_cycles_limit) begin
          if (ahb_hresp === 1'b1)
            first_error_cycle = 1'b1;
          else if (first_error_cycle)
            fail("bus: ERROR response dropped before its second cycle");
          @(negedge hclk);
          cycles++;
        end
        if (cycles > bus_cycles_limit) begin
          fail($sformatf("bus: no response at %h", address));
          bus_response_error = 1'b1;
        end else begin
          bus_response_data = ahb_hrdata;
          bus_response_error = ahb_hresp;
          if (trans[1] == 1'b0 && cycles != 0)
            fail($sformatf("bus: %0d wait states for an IDLE or BUSY transfer", cycles));
          if (bus_strict && !bus_response_error && cycles > 16)
            fail($sformatf("bus: transfer at %h took %0d cycles", address, cycles));
          if (bus_response_error && !first_error_cycle)
            fail($sformatf("bus: one-cycle ERROR response at %h", address));
          if (!bus_response_error && first_error_cycle)
            fail($sformatf("bus: ERROR first cycle then OKAY at %h", address));
        end
      end
      bus_request = 1'b0;
    end
  end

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

  // Searches go through one server process as well.
  bit match_request = 1'b0;
  int match_request_port;
  logic [27:0] match_request_key;
  bit match_response_found;
  logic [127:0] match_response_record;

  task automatic match(input int port, input logic [15:0] sequence_id, input logic [3:0] message_type,
                       input logic [7:0] domain, output bit found, output logic [127:0] record);
    wait (!match_request);
    match_request_port = port;
    match_request_key = {domain, message_type, sequence_id};
    match_request = 1'b1;
    wait (!match_request);
    found = match_response_found;
    record = match_response_record;
  endtask

  initial begin
    forever begin
      logic [31:0] status;
      int polls;
      int port;
      wait (match_request);
      port = match_request_port;
      polls = 0;
      match_response_found = 1'b0;
      match_response_record = '0;
      reg_write(port_register(port, P_MATCH), {4'd0, match_request_key});
      do begin
        reg_read(port_register(port, P_MATCH_STATUS), status);
        polls++;
      end while ((status[0] || !status[1]) && polls <= 400);
      if (polls > 400)
        fail($sformatf("port %0d: match search never done", port));
      else begin
        match_response_found = status[2];
        if (status[2])
          for (int w = 0; w < 4; w++)
            reg_read(port_register(port, P_MATCH_RECORD + 12'(4 * w)), match_response_record[32 * w +: 32]);
      end
      match_request = 1'b0;
    end
  end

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
  bit check_request = 1'b0;
  int check_request_port;
  int check_request_serial;
  bit check_request_must;
  bit check_response_found;
  logic [127:0] check_response_record;

  task automatic match_frame(input int port, input int serial, input bit must_find, output bit found,
                             output logic [127:0] record);
    wait (!check_request);
    check_request_port = port;
    check_request_serial = serial;
    check_request_must = must_find;
    check_request = 1'b1;
    wait (!check_request);
    found = check_response_found;
    record = check_response_record;
  endtask

  initial begin
    forever begin
      int port;
      int serial;
      logic [127:0] info;
      logic [127:0] record;
      bit found;
      string what;
      wait (check_request);
      port = check_request_port;
      serial = check_request_serial;
      info = frame_info[4 + port][serial % MAX_FRAMES];
      what = $sformatf("tx port %0d frame %0d seq %h", port, serial, info[31:16]);
      match(port, info[31:16], info[7:4], info[15:8], found, record);
      if (check_request_must && !found)
        fail($sformatf("%s: no record found", what));
      if (found) begin
        if (!fields_match(info, record))
          fail($sformatf("%s: record fields %h, expected %h", what, record[31:0], info[31:0]));
        if (record[1:0] != 2'b11)
          fail($sformatf("%s: record flags %b", what, record[3:0]));
        check_flags(4 + port, record, what);
        check_timestamp(4 + port, serial % MAX_FRAMES, record, what);
        frame_received[4 + port][serial % MAX_FRAMES] = 1'b1;
      end
      check_response_found = found;
      check_response_record = record;
      check_request = 1'b0;
    end
  end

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
    int rx_speed = lane_speed[port];
    int tx_speed = lane_speed[4 + port];
    reg_write(port_register(port, P_RX_CFG), {29'd0, 2'(rx_speed), 1'b0});
    reg_write(port_register(port, P_TX_CFG), {29'd0, 2'(tx_speed), 1'b0});
    reg_write(port_register(port, P_RX_LATENCY + 12'(4 * rx_speed)), lane_latency[port]);
    reg_write(port_register(port, P_TX_LATENCY + 12'(4 * tx_speed)), lane_latency[4 + port]);
    reg_write(port_register(port, P_RX_LATENCY + 12'(4 * ((rx_speed + 3) % 4))), 32'h0BAD_0000);
    reg_write(port_register(port, P_TX_LATENCY + 12'(4 * ((tx_speed + 1) % 4))), 32'h0BAD_0000);
    reg_write(port_register(port, P_RX_AM_CORRECTION), lane_am_correction[port]);
    reg_write(port_register(port, P_TX_AM_CORRECTION), lane_am_correction[4 + port]);

    // periods and column steps only where they differ from the reset values
    if (lane_period[port] != PORT_PERIOD || lane_period_written[port])
      reg_write(port_register(port, P_RX_PERIOD), {8'd0, lane_period[port]});
    if (lane_period[4 + port] != PORT_PERIOD || lane_period_written[4 + port])
      reg_write(port_register(port, P_TX_PERIOD), {8'd0, lane_period[4 + port]});
    if (lane_column_step[port] != COLUMN_STEP || lane_period_written[port])
      reg_write(port_register(port, P_RX_COLUMN_STEP), {12'd0, lane_column_step[port]});
    if (lane_column_step[4 + port] != COLUMN_STEP || lane_period_written[4 + port])
      reg_write(port_register(port, P_TX_COLUMN_STEP), {12'd0, lane_column_step[4 + port]});
    lane_period_written[port] = lane_period[port] != PORT_PERIOD || lane_column_step[port] != COLUMN_STEP;
    lane_period_written[4 + port] = lane_period[4 + port] != PORT_PERIOD || lane_column_step[4 + port] != COLUMN_STEP;

    reg_write(port_register(port, P_RX_CFG), {29'd0, 2'(rx_speed), rx_enable});
    reg_write(port_register(port, P_TX_CFG), {29'd0, 2'(tx_speed), tx_enable});
  endtask

  // Periods and column steps that differ in many bits from lane to lane,
  // for the runs that check exact timestamp differences. The master steps
  // by exactly 1 ns, so every reload carries the loaded fraction (0xC000),
  // and the periods with fraction 0xFFFF keep the top fraction bit of their
  // counters set for thousands of cycles, through the second boundary.
  task automatic vary_lanes();
    logic [23:0] periods [LANES] = '{24'h014FAE, 24'h00A3D7, 24'h028F5C, 24'h0147AF,
                                     24'h01FFFF, 24'h03FFFF, 24'h010001, 24'h05A5A5};
    logic [19:0] steps [LANES] = '{20'h051EC, 20'hFFFFF, 20'h0A5A5, 20'h00001,
                                   20'h5A5A5, 20'h051ED, 20'h0FFFF, 20'h3C3C3};
    master_period = 32'h0100_0000;
    for (int l = 0; l < LANES; l++) begin
      lane_period[l] = periods[l];
      lane_column_step[l] = steps[l];
    end
  endtask

  // Programs every port and loads the master, then waits for the reload.
  task automatic configure(input logic [23:0] reload_interval, input bit [3:0] rx_enable, input bit [3:0] tx_enable);
    reg_write(A_TOD_PERIOD, master_period);
    reg_write(A_RELOAD_INTERVAL, {8'd0, reload_interval});
    for (int p = 0; p < 4; p++)
      program_port(p, rx_enable[p], tx_enable[p]);
    west_load({48'h7FFF_FFFF_FFFE, 32'd999_999_000, 16'hC000});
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
  // Background actions
  // ==========================================================================

  // Actions that run beside a run's own steps. They live in a process of
  // their own because Verilator, when it splits a long run into several C++
  // functions, loses the join state of a fork inside it.
  localparam int ACT_NONE = 0;
  localparam int ACT_DELAYED_FRAME = 1;
  localparam int ACT_CORE_RESET = 2;
  localparam int ACT_WEST_HOLD = 3;
  localparam int ACT_READY_ROUNDS = 4;

  int background_action = ACT_NONE;
  int background_delay;
  int background_frame;
  int background_lane = 5;
  logic [95:0] background_value;

  task automatic start_background(input int action);
    wait (background_action == ACT_NONE);
    background_action = action;
  endtask

  task automatic wait_background();
    wait (background_action == ACT_NONE);
  endtask

  initial begin
    forever begin
      wait (background_action != ACT_NONE);
      case (background_action)
        ACT_DELAYED_FRAME: begin
          repeat (background_delay) @(posedge tx_clk);
          play_frame(background_lane, S_SINGLE, background_frame);
        end
        ACT_CORE_RESET: begin
          repeat (background_delay) @(posedge hclk);
          core_reset_pulse();
        end
        ACT_WEST_HOLD: begin
          @(negedge core_clk);
          tod_load_value <= background_value;
          tod_load_strobe <= 1'b1;
          repeat (background_delay) @(negedge core_clk);
          tod_load_strobe <= 1'b0;
        end
        ACT_READY_ROUNDS: begin
          for (int round = 0; round < background_delay; round++) begin
            @(negedge core_clk);
            rx_tag_ready[0] <= 1'b0;
            #(20 + 7 * round);
            @(negedge core_clk);
            rx_tag_ready[0] <= 1'b1;
            #30;
          end
          wait_lanes();
          drain(100);
        end
        default: ;
      endcase
      background_action = ACT_NONE;
    end
  end

  // ==========================================================================
  // Common steps of the runs
  // ==========================================================================

  // Port time accuracy bound of the specification, for the programmed
  // interval, bound and shift and the bench's clock rates.
  task automatic set_tolerance(input int interval_cycles, input real fraction = 0.25, input real bound_ns = 4.0);
    real master_rate = real'(TOD_PERIOD_BENCH) / 16777216.0 / 0.941;
    real worst = 0.0;
    real interval_ns;
    real drift;
    real step_ns = 0.0;
    for (int l = 0; l < LANES; l++) begin
      real rate = real'(lane_period[l]) / 65536.0 / (real'(lane_period_fs(l)) * 1.0e-6);
      real delta = rate > master_rate ? rate - master_rate : master_rate - rate;
      if (delta > worst)
        worst = delta;
      // one port cycle of sampling error, as counted by the port counter
      if (real'(lane_period[l]) / 65536.0 > step_ns)
        step_ns = real'(lane_period[l]) / 65536.0;
    end
    if (interval_cycles == 0)
      interval_ns = 20000.0;
    else
      interval_ns = real'(interval_cycles < 32 ? 32 : interval_cycles) * 0.941;
    drift = worst * interval_ns;
    tolerance_ns = step_ns + (drift / fraction < drift + (1.0 - fraction) * bound_ns
                           ? drift / fraction : drift + (1.0 - fraction) * bound_ns) + 0.005;
    note($sformatf("port time tolerance %0.3f ns (frequency error %0.2f ppm, interval %0.1f ns)",
                   tolerance_ns, worst * 1.0e6, interval_ns));
  endtask

  task automatic count_events(input int port, output int events);
    events = 0;
    for (int serial = 0; serial < lane_frames[4 + port]; serial++)
      if (frame_info[4 + port][serial % MAX_FRAMES][74])
        events++;
  endtask

  function automatic int nth_event(input int port, input int n);
    int seen = 0;
    for (int serial = 0; serial < lane_frames[4 + port]; serial++)
      if (frame_info[4 + port][serial % MAX_FRAMES][74]) begin
        if (seen == n)
          return serial;
        seen++;
      end
    return -1;
  endfunction

  task automatic check_tags_all();
    for (int p = 0; p < 4; p++)
      check_all_tagged(p);
  endtask

  task automatic match_check(input int port, input int serial, input bit must_find);
    bit found;
    logic [127:0] record;
    match_frame(port, serial, must_find, found, record);
  endtask

  // ==========================================================================
  // Run: sustained workload
  // ==========================================================================

  task automatic run_workload();
    int presented = 0;
    int taken = 0;
    int events_total = 0;
    int stored_total = 0;
    logic [31:0] value;
    vary_lanes();
    configure(24'd0, 4'hF, 4'hF);
    set_lane_modes(1, 1);
    for (int p = 0; p < 4; p++) begin
      play_rotated(p, S_WORKLOAD_RX, 67 * p);
      play_rotated(4 + p, S_WORKLOAD_TX, 50 * p);
    end
    wait_lanes();
    drain(100);
    check_tags_all();
    for (int p = 0; p < 4; p++) begin
      presented += lane_frames[p];
      taken += tags_taken[p];
    end

    // records written, read back as the FIFO count
    for (int p = 0; p < 4; p++) begin
      int events;
      count_events(p, events);
      reg_read(port_register(p, P_TXFIFO_COUNT), value);
      if (int'(value[8:0]) != events)
        fail($sformatf("port %0d: %0d records stored of %0d event frames", p, value[8:0], events));
      events_total += events;
      stored_total += int'(value[8:0]);
      reg_expect(port_register(p, P_TXFIFO_LOST), 32'd0, 32'hFFFF_FFFF);
      reg_expect(port_register(p, P_LOST_FLAGS), 32'd0, 32'hFFFF_FFFF);
    end

    // record contents
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 5; i++) begin
        int events;
        int picks [5];
        int serial;
        count_events(p, events);
        picks = '{0, 1, events / 2, events - 2, events - 1};
        serial = nth_event(p, picks[i]);
        if (serial >= 0)
          match_check(p, serial, 1'b1);
      end

    // searches that pass records without a match count nothing as lost
    for (int p = 0; p < 4; p++) begin
      match_key_absent(p, 16'hFFFF, 4'd3, 8'hFF, "key never sent");
      reg_expect(port_register(p, P_TXFIFO_LOST), 32'd0, 32'hFFFF_FFFF);
    end

    $display("FIGURE tag_rate_pct %0.2f", 100.0 * real'(taken) / real'(presented));
    $display("FIGURE record_rate_pct %0.2f", 100.0 * real'(stored_total) / real'(events_total));
    $display("FIGURE tag_latency_ns %0.3f", latency_worst_ns);
    note($sformatf("%0d frames presented, %0d tags, %0d event frames, %0d records",
                   presented, taken, events_total, stored_total));
  endtask

  // ==========================================================================
  // Run: deepest header stacks
  // ==========================================================================

  task automatic run_deep_stacks();
    int events;
    vary_lanes();
    // A latency of -2 us makes the stamps of the first 2 us after the
    // second boundary borrow from the seconds, and the earlier ones not.
    lane_latency[4] = 32'hF830_0000;
    configure(24'd0, 4'hF, 4'hF);
    set_lane_modes(1, 1);
    for (int p = 0; p < 4; p++) begin
      play(p, S_DEEP, 0, 2 * stream_lines[S_DEEP]);
      play(4 + p, S_DEEP, 0, stream_lines[S_DEEP]);
    end

    // layer positions and flags on port 0, transmit side across the boundary
    play(4, S_LAYERS, 0, stream_lines[S_LAYERS]);
    play(0, S_LAYERS, 0, stream_lines[S_LAYERS]);
    wait_lanes();
    drain(100);
    check_tags_all();
    for (int p = 0; p < 4; p++) begin
      int events;
      count_events(p, events);
      reg_expect(port_register(p, P_TXFIFO_COUNT), 32'(events), 32'h1FF);
    end
    for (int serial = 0; serial < lane_frames[5]; serial++)
      if (frame_info[5][serial][74])
        match_check(1, serial, 1'b1);
    for (int serial = 0; serial < lane_frames[4]; serial++)
      if (frame_info[4][serial][74])
        match_check(0, serial, 1'b1);
    count_events(0, events);
    note($sformatf("worst tag latency %0.3f ns, %0d port 0 records matched", latency_worst_ns, events));
  endtask

  // ==========================================================================
  // Run: one record on an idle port, a match on a silent port
  // ==========================================================================

  task automatic run_gate_idle();
    logic [31:0] value;
    configure(24'd0, 4'hF, 4'hF);
    set_lane_modes(2, 1);
    set_tolerance(0);
    drain(200);

    play_frame(6, S_SINGLE, 7);
    wait_lanes();
    drain(300);
    reg_expect(port_register(2, P_TXFIFO_COUNT), 32'd1, 32'h1FF);
    drain(300);
    match_check(2, lane_frames[6] - 1, 1'b1);
    match_key_absent(2, 16'hA5A5, 4'd2, 8'h80, "already taken");

    match_key_absent(3, 16'h1234, 4'd0, 8'd0, "port without traffic");
    reg_expect(port_register(3, P_MATCH_STATUS), 32'h2, 32'h7);

    play_frame(1, S_SINGLE, 7);
    wait_lanes();
    drain(60);
    check_all_tagged(1);

    // a record and its match right after it, with every gate closed before
    drain(300);
    play_frame(7, S_SINGLE, 9);
    wait_lanes();
    drain(40);
    match_check(3, lane_frames[7] - 1, 1'b1);
    reg_expect(port_register(0, P_TXFIFO_COUNT), 32'd0, 32'h1FF);
    idle_loads_while_stopped();
    idle_period_while_disabled();
    idle_status_sweep();
  endtask

  // Two west loads while rx_clk_2 is stopped and periodic reloads are off.
  // At the restart port 2 takes the later one as a step reload, and the
  // reload that the master issues after it brings the port within the bound
  // by 60 ns after the restart, and stamps from there on are checked.
  task automatic idle_loads_while_stopped();
    realtime restart;
    wait_lanes();
    drain(40);
    lane_ts_mode[2] = 2;
    lane_ts_mode[3] = 2;
    lane_tsv_mode[2] = 1;
    lane_tsv_mode[3] = 1;

    stop_rx_clock(2);
    #18;
    west_load({48'd1000, 32'd0, 16'h0});
    #98;
    west_load({48'd2000, 32'd0, 16'h0});
    #98;
    rx_run[2] = 1'b1;
    restart = $realtime;

    play_frames(3, S_FILL, 3, 24);
    #(restart + 60.0 - $realtime);
    play_frames(2, S_FILL, 10, 6);
    wait_lanes();
    drain(60);
    check_all_tagged(2);
    check_all_tagged(3);
  endtask

  // RX_PERIOD written while rx port 0 is disabled applies only from the
  // enable, so the counter keeps the master time through two microseconds
  // at a period 1% long and then drifts from the enable on.
  localparam logic [23:0] PERIOD_ONE_PERCENT_LONG = 24'h014AF5;

  task automatic idle_period_while_disabled();
    logic [31:0] disabled = {29'd0, 2'(lane_speed[0]), 1'b0};
    logic [31:0] enabled = {29'd0, 2'(lane_speed[0]), 1'b1};
    real master_rate = real'(TOD_PERIOD_BENCH) / 16777216.0 / 0.941;
    realtime enable_start;
    realtime enable_end;
    real spread;
    wait_lanes();
    drain(40);
    west_load({48'd3000, 32'd0, 16'h0});
    drain(100);

    // period changed while disabled
    reg_write(port_register(0, P_RX_CFG), disabled);
    reg_write(port_register(0, P_RX_PERIOD), {8'd0, PERIOD_ONE_PERCENT_LONG});
    #2000;

    // The enable lands between the start of the write and three port
    // cycles after its end, so the drift is taken from the middle and the
    // tolerance widened by half the span.
    enable_start = $realtime;
    reg_write(port_register(0, P_RX_CFG), enabled);
    enable_end = $realtime + 3 * 1.28;
    lane_drift_rate[0] = real'(PERIOD_ONE_PERCENT_LONG) / 65536.0 / (real'(rx_period_fs[0]) * 1.0e-6) - master_rate;
    lane_drift_from[0] = (enable_start + enable_end) / 2.0;
    spread = lane_drift_rate[0] * (enable_end - enable_start) / 2.0;
    tolerance_ns += spread;
    #(enable_end + 1.0 - $realtime);

    // stamps in the first 100 ns after the enable
    lane_ts_mode[0] = 2;
    lane_tsv_mode[0] = 1;
    absolute_count = 0;
    play_frames(0, S_FILL, 44, 8);
    wait_lanes();
    drain(60);
    check_all_tagged(0);
    note($sformatf("rx port 0 after the enable: error %0.3f to %0.3f ns beside the drift, %0d stamps",
                   absolute_best_ns, absolute_worst_ns, absolute_count));
    if (frame_time[0][(lane_frames[0] - 1) % MAX_FRAMES] > enable_end + 100.0)
      fail("rx port 0: stamps after the enable reach past 100 ns");

    // reset period
    lane_drift_rate[0] = 0.0;
    tolerance_ns -= spread;
    reg_write(port_register(0, P_RX_CFG), disabled);
    reg_write(port_register(0, P_RX_PERIOD), {8'd0, PORT_PERIOD});
    reg_write(port_register(0, P_RX_CFG), enabled);
  endtask

  // Searches that find their record, with MATCH_STATUS polled back to back.
  // Records are searched newest first, so each search is one record shorter
  // than the one before and ends earlier against the polls. Each search is
  // padded to a multiple of four hclk cycles, which is within 0.003 of a
  // whole number of core cycles, so the bus keeps its phase to the core
  // clock and the end of the search steps through the phases of the poll.
  // A search that finds its record reads 001 while busy, then 110.
  localparam int STATUS_RECORDS = 120;
  localparam int STATUS_SEARCHES = 90;

  task automatic idle_status_sweep();
    int reads = 0;
    int wrong = 0;
    int wrong_search = -1;
    logic [2:0] wrong_status;
    longint start;
    wait_lanes();
    drain(40);
    play_frames(4, S_FILL, 10, STATUS_RECORDS);
    wait_lanes();
    drain(60);
    @(posedge hclk);
    start = hclk_edges;
    for (int search = 0; search < STATUS_SEARCHES; search++) begin
      logic [127:0] info = frame_info[4][(lane_frames[4] - 1 - search) % MAX_FRAMES];
      logic [31:0] status;
      int polls = 0;
      reg_write(port_register(0, P_MATCH), {4'd0, info[15:8], info[7:4], info[31:16]});
      do begin
        reg_read(port_register(0, P_MATCH_STATUS), status);
        reads++;
        polls++;
        if (status[2:0] != 3'b001 && status[2:0] != 3'b110) begin
          if (wrong == 0) begin
            wrong_search = search;
            wrong_status = status[2:0];
          end
          wrong++;
        end
      end while (status[0] && polls < 400);
      if (status[2:0] != 3'b110)
        fail($sformatf("port 0 seq %h: search ended with status %b", info[31:16], status[2:0]));
      @(posedge hclk);
      while ((hclk_edges - start) % 4 != 0)
        @(posedge hclk);
    end
    note($sformatf("port 0: %0d searches, %0d status reads", STATUS_SEARCHES, reads));
    if (wrong > 0)
      fail($sformatf("port 0: MATCH_STATUS read other than 001 or 110 in %0d of %0d reads, first %b in search %0d",
                     wrong, reads, wrong_status, wrong_search));
  endtask

  // ==========================================================================
  // Run: host match
  // ==========================================================================

  localparam int RACE_ROUNDS = 20;
  localparam int RACE_ROUNDS_2 = 14;
  localparam int MISS_ROUNDS = 10;
  localparam int AGE_PERIOD = 800;

  task automatic run_match();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] unused;
    logic [127:0] record;
    bit found;
    bit error;
    int new_serial [RACE_ROUNDS];
    int rounds_found = 0;
    configure(24'd0, 4'h0, 4'hF);
    set_lane_modes(1, 1);

    // two domains with equal sequenceIds
    play_frame(4, S_SINGLE, 0);
    wait_lanes();
    play_frame(4, S_SINGLE, 1);
    wait_lanes();
    drain(60);
    match_check(0, lane_frames[4] - 1, 1'b1);
    match_check(0, lane_frames[4] - 2, 1'b1);
    match_key_absent(0, 16'h1234, 4'd0, 8'd0, "taken");
    match_key_absent(0, 16'h1234, 4'd0, 8'd1, "taken");

    // Pdelay_Resp waiting while a Sync is queried
    play_frame(4, S_SINGLE, 2);
    wait_lanes();
    play_frame(4, S_SINGLE, 3);
    wait_lanes();
    drain(60);
    match_check(0, lane_frames[4] - 1, 1'b1);
    match_check(0, lane_frames[4] - 2, 1'b1);

    // query before the record arrives, then again after
    match_key_absent(0, 16'h0777, 4'd1, 8'd9, "not yet transmitted");
    play_frame(4, S_SINGLE, 4);
    wait_lanes();
    drain(60);
    match_check(0, lane_frames[4] - 1, 1'b1);

    // a general message and a non-PTP frame store nothing
    reg_read(port_register(0, P_TXFIFO_COUNT), count_before);
    play_frame(4, S_SINGLE, 5);
    wait_lanes();
    play_frame(4, S_SINGLE, 6);
    wait_lanes();
    drain(60);
    reg_read(port_register(0, P_TXFIFO_COUNT), value);
    if (value[8:0] > count_before[8:0])
      fail($sformatf("port 0: count rose from %0d to %0d without event frames", count_before[8:0], value[8:0]));
    match_key_absent(0, 16'h0888, 4'd8, 8'd0, "general message");

    // full FIFO: the 16 oldest of 272 records are replaced, on every port
    reg_expect(port_register(0, P_TXFIFO_COUNT), 32'd0, 32'h1FF);
    for (int p = 0; p < 4; p++)
      play(4 + p, S_FILL, 0, stream_lines[S_FILL]);
    wait_lanes();
    drain(100);
    for (int p = 0; p < 4; p++) begin
      reg_expect(port_register(p, P_TXFIFO_COUNT), 32'd256, 32'h1FF);
      reg_expect(port_register(p, P_TXFIFO_LOST), 32'd16, 32'hFFFF_FFFF);
      reg_expect(port_register(p, P_TXFIFO_LOST), 32'd0, 32'hFFFF_FFFF);
    end
    match_key_absent(1, 16'h6000, 4'd0, 8'd0, "replaced in a full FIFO");
    match_key_absent(1, 16'h600F, 4'd3, 8'd0, "replaced in a full FIFO");
    match_check(1, 16, 1'b1);
    match_check(1, 271, 1'b1);

    // MATCH written while a search runs
    reg_write(port_register(1, P_MATCH), {4'd0, 8'd0, 4'd0, 16'h6000});
    bus(1'b1, port_register(1, P_MATCH), {4'd0, 8'd0, 4'd0, 16'h60C8}, 3'd2, 2'b10, unused, error);
    if (!error)
      fail("port 1: MATCH written during a search was not refused");
    do
      reg_read(port_register(1, P_MATCH_STATUS), value);
    while (value[0] || !value[1]);
    if (value[2])
      fail("port 1: the refused MATCH changed the search outcome");
    match_check(1, 200, 1'b1);

    // a new record against a search that matches the head, from a full FIFO
    play_frame(5, S_SINGLE, 60);
    wait_lanes();
    drain(60);
    reg_expect(port_register(1, P_TXFIFO_COUNT), 32'd256, 32'h1FF);
    for (int round = 0; round < RACE_ROUNDS; round++) begin
      int head = 17 + round;
      logic [127:0] info = frame_info[5][head];
      int offset;
      // frame start swept from 30 ns before the match to 18 ns after it
      offset = 2 * round - 24;
      background_delay = offset > 0 ? offset : 0;
      background_frame = 8 + round;
      start_background(ACT_DELAYED_FRAME);
      if (offset < 0)
        repeat (-offset) @(posedge tx_clk);
      match(1, info[31:16], info[7:4], info[15:8], found, record);
      wait_background();
      wait_lanes();
      drain(60);
      new_serial[round] = lane_frames[5] - 1;
      reg_read(port_register(1, P_TXFIFO_LOST), value);
      if (found) begin
        rounds_found++;
        if (!fields_match(info, record) || record[1:0] != 2'b11)
          fail($sformatf("race %0d: found record %h, expected fields %h", round, record[31:0], info[31:0]));
        check_timestamp(5, head, record, $sformatf("race %0d old record", round));
        if (value[15:0] != 16'd0)
          fail($sformatf("race %0d: old record returned and also counted lost", round));
      end else if (value[15:0] != 16'd1)
        fail($sformatf("race %0d: old record neither returned nor counted lost (%0d)", round, value[15:0]));
    end
    note($sformatf("head matched in %0d of %0d rounds, replaced in the others", rounds_found, RACE_ROUNDS));
    for (int round = 0; round < RACE_ROUNDS; round++)
      match_check(1, new_serial[round], 1'b1);

    // The same race on port 2, whose head is fill frame 16, with frame starts
    // around the point where the search reads the head as it is replaced
    rounds_found = 0;
    background_lane = 6;
    for (int round = 0; round < RACE_ROUNDS_2; round++) begin
      int head = 16 + round;
      logic [127:0] info = frame_info[6][head];
      background_delay = 2 + round * 2 / 3;
      background_frame = 8 + round;
      start_background(ACT_DELAYED_FRAME);
      match(2, info[31:16], info[7:4], info[15:8], found, record);
      wait_background();
      wait_lanes();
      drain(60);
      reg_read(port_register(2, P_TXFIFO_LOST), value);
      if (found) begin
        rounds_found++;
        if (!fields_match(info, record) || record[1:0] != 2'b11)
          fail($sformatf("port 2 race %0d: found record %h, expected fields %h", round, record[31:0], info[31:0]));
        if (value[15:0] != 16'd0)
          fail($sformatf("port 2 race %0d: old record returned and also counted lost", round));
      end else if (value[15:0] != 16'd1)
        fail($sformatf("port 2 race %0d: old record neither returned nor counted lost (%0d)", round, value[15:0]));
    end
    background_lane = 5;
    note($sformatf("port 2: head matched in %0d of %0d rounds", rounds_found, RACE_ROUNDS_2));

    // Searches that find nothing while records replace the head of a full
    // FIFO: every replaced record is counted lost, also one whose slot the
    // search was reading.
    for (int round = 0; round < MISS_ROUNDS; round++) begin
      int first [2];
      logic [31:0] status;
      int polls;
      first[0] = lane_frames[4];
      first[1] = lane_frames[6];
      play_frames(4, S_FILL, 20 * round, 8);
      play_frames(6, S_FILL, 20 * round + 100, 8);
      #(4.0 * round + 12.0);
      reg_write(port_register(0, P_MATCH), {4'd0, 8'h5A, 4'd7, 16'hBEEF});
      reg_write(port_register(2, P_MATCH), {4'd0, 8'h5A, 4'd7, 16'hBEEF});
      wait_lanes();
      drain(60);
      for (int i = 0; i < 2; i++) begin
        int p = 2 * i;
        polls = 0;
        do begin
          reg_read(port_register(p, P_MATCH_STATUS), status);
          polls++;
        end while ((status[0] || !status[1]) && polls < 400);
        if (status[2:0] != 3'b010)
          fail($sformatf("port %0d miss round %0d: status %b", p, round, status[2:0]));
        reg_expect(port_register(p, P_TXFIFO_LOST), 32'(lane_frames[4 + p] - first[i]), 32'hFFFF_FFFF);
        reg_expect(port_register(p, P_TXFIFO_COUNT), 32'd256, 32'h1FF);
      end
    end

    // ageing by ticks
    reg_write(A_AGE_TICK, 32'd400);
    drain(900);
    reg_expect(port_register(1, P_TXFIFO_COUNT), 32'd0, 32'h1FF);
    reg_expect(port_register(1, P_TXFIFO_LOST), 32'd0, 32'hFFFF);
    play_frame(7, S_SINGLE, 40);
    wait_lanes();
    drain(30);
    match_check(3, lane_frames[7] - 1, 1'b1);
    play_frame(7, S_SINGLE, 41);
    wait_lanes();
    drain(900);
    begin
      logic [127:0] info = frame_info[7][(lane_frames[7] - 1) % MAX_FRAMES];
      match_key_absent(3, info[31:16], info[7:4], info[15:8], "older than two ticks");
    end
    reg_expect(port_register(3, P_TXFIFO_COUNT), 32'd0, 32'h1FF);

    // A record taken at the head between two ticks leaves the records that
    // came after the first tick in place at the second.
    reg_write(A_AGE_TICK, 32'(AGE_PERIOD));
    drain(2 * AGE_PERIOD + 20);
    begin
      realtime tick_time;
      realtime period_ns = AGE_PERIOD * 0.941;
      int polls = 0;
      int taken_serial;
      play_frame(6, S_SINGLE, 42);
      wait_lanes();
      drain(40);
      reg_expect(port_register(2, P_TXFIFO_COUNT), 32'd1, 32'h1FF);
      do begin
        reg_read(port_register(2, P_TXFIFO_COUNT), value);
        polls++;
      end while (value[8:0] != 9'd0 && polls < 200);
      if (polls >= 200)
        fail("port 2: record not discarded within two tick periods");
      tick_time = $realtime;
      taken_serial = lane_frames[6];
      play_frames(6, S_SINGLE, 43, 2);
      wait_lanes();
      #(tick_time + period_ns + 60.0 - $realtime);
      match_check(2, taken_serial, 1'b1);
      play_frames(6, S_SINGLE, 45, 10);
      wait_lanes();
      #(tick_time + 2.0 * period_ns + 60.0 - $realtime);
      reg_expect(port_register(2, P_TXFIFO_COUNT), 32'(lane_frames[6] - taken_serial - 2), 32'h1FF);
      match_check(2, lane_frames[6] - 1, 1'b1);
    end
    reg_write(A_AGE_TICK, 32'd0);
  endtask

  // ==========================================================================
  // Run: header window cuts, runts and alignment markers
  // ==========================================================================

  task automatic run_window_cut();
    int records = 0;
    vary_lanes();
    configure(24'd0, 4'hF, 4'hF);
    set_lane_modes(1, 1);
    for (int p = 0; p < 4; p++) begin
      play(p, S_WINDOW, 0, stream_lines[S_WINDOW]);
      play(4 + p, S_WINDOW, 0, stream_lines[S_WINDOW]);
      repeat (5) @(posedge core_clk);
    end
    wait_lanes();
    drain(100);
    check_tags_all();
    for (int serial = 0; serial < lane_frames[4]; serial++)
      records += int'(frame_info[4][serial][74]);
    for (int p = 0; p < 4; p++)
      reg_expect(port_register(p, P_TXFIFO_COUNT), 32'(records), 32'h1FF);
    // Records are matched on port 0, and on the other ports every start in
    // column 3. The terminate cases (48 to 55 bytes) are judged by the
    // record count alone.
    for (int p = 0; p < 4; p++)
      for (int serial = 0; serial < lane_frames[4 + p]; serial++)
        if (frame_info[4 + p][serial][74]
            && !(frame_info[4 + p][serial][47:32] >= 48 && frame_info[4 + p][serial][47:32] < 56)
            && (p == 0 || expect_column(frame_info[4 + p][serial]) == 3))
          match_check(p, serial, 1'b1);
  endtask

  // ==========================================================================
  // Run: burst of minimum-size event frames
  // ==========================================================================

  localparam int BURST_ABSORBED = 45;

  // Frames started by the end of a MATCH write bound the records present
  // then, and a status read that starts after the deadline must see done.
  // Records keep arriving every four core cycles, so each search has to
  // catch up with its tail while it reads.
  task automatic time_miss_searches();
    realtime written [4];
    realtime deadline [4];
    int present [4];
    bit settled [4];
    int open = 4;
    for (int p = 0; p < 4; p++) begin
      reg_write(port_register(p, P_MATCH), {4'd0, 8'hFF, 4'd3, 16'hFFFF});
      written[p] = $realtime;
      present[p] = lane_frames[4 + p];
      deadline[p] = written[p] + real'((SEARCH_CYCLES_PER_RECORD * present[p] + SEARCH_CYCLES_EXTRA)
                                       * CORE_PERIOD_FS) / 1.0e6;
      settled[p] = 1'b0;
    end

    while (open > 0)
      for (int p = 0; p < 4; p++)
        if (!settled[p]) begin
          logic [31:0] status;
          realtime asked = $realtime;
          reg_read(port_register(p, P_MATCH_STATUS), status);
          if (!status[0] && status[1]) begin
            if (status[2])
              fail($sformatf("port %0d: search found a key never sent", p));
            settled[p] = 1'b1;
            open--;
          end else if (asked > deadline[p]) begin
            fail($sformatf("port %0d: search over at most %0d records still running %0.1f ns after MATCH (bound %0.1f ns)",
                           p, present[p], asked - written[p], deadline[p] - written[p]));
            settled[p] = 1'b1;
            open--;
          end
        end
  endtask

  task automatic run_burst();
    logic [31:0] stored;
    logic [31:0] flags;
    logic [127:0] record;
    bit found;
    bit pending_loss = 1'b0;
    int missing = 0;
    int first_missing = -1;
    int lost_records = 0;
    configure(24'd0, 4'h0, 4'hF);
    set_lane_modes(1, 1);
    for (int p = 0; p < 4; p++) begin
      lane_lost_mode[4 + p] = 1;
      play(4 + p, S_BURST, 0, stream_lines[S_BURST]);
    end

    // searches that miss while the FIFOs fill at the store rate
    wait (lane_frames[4] >= 6);
    time_miss_searches();
    wait_lanes();
    drain(200);

    // every port loses records late in the burst and flags the next one
    for (int p = 0; p < 4; p++) begin
      if (p == 2)
        continue;
      reg_read(port_register(p, P_TXFIFO_COUNT), stored);
      reg_read(port_register(p, P_LOST_FLAGS), flags);
      reg_expect(port_register(p, P_TXFIFO_LOST), 32'd0, 32'hFFFF);
      if (int'(stored[8:0]) >= lane_frames[4 + p] || int'(stored[8:0]) < BURST_ABSORBED)
        fail($sformatf("port %0d: %0d records stored of a burst of %0d", p, stored[8:0], lane_frames[4 + p]));
      if (flags[31:16] == 16'd0 || int'(flags[31:16]) > lane_frames[4 + p] - int'(stored[8:0]))
        fail($sformatf("port %0d: %0d records stored with lost, %0d dropped", p, flags[31:16],
                       lane_frames[4 + p] - int'(stored[8:0])));
    end

    reg_read(port_register(2, P_TXFIFO_COUNT), stored);
    reg_read(port_register(2, P_LOST_FLAGS), flags);
    reg_expect(port_register(2, P_TXFIFO_LOST), 32'd0, 32'hFFFF);
    note($sformatf("burst of %0d frames: %0d records stored", lane_frames[6], stored[8:0]));
    if (int'(stored[8:0]) >= lane_frames[6])
      fail("burst longer than the path absorbs lost nothing");

    for (int serial = 0; serial < lane_frames[6]; serial++) begin
      logic [127:0] info = frame_info[6][serial];
      logic [31:0] status;
      int polls = 0;
      reg_write(port_register(2, P_MATCH), {4'd0, info[15:8], info[7:4], info[31:16]});
      do begin
        reg_read(port_register(2, P_MATCH_STATUS), status);
        polls++;
      end while ((status[0] || !status[1]) && polls < 400);
      if (!status[2]) begin
        missing++;
        pending_loss = 1'b1;
        if (first_missing < 0)
          first_missing = serial;
        continue;
      end
      reg_read(port_register(2, P_MATCH_RECORD), record[31:0]);
      if (!fields_match(info, record))
        fail($sformatf("burst frame %0d: record %h, expected %h", serial, record[31:0], info[31:0]));
      if (record[3] != pending_loss)
        fail($sformatf("burst frame %0d: lost %b after %s", serial, record[3],
                       pending_loss ? "a dropped record" : "no drop"));
      lost_records += int'(record[3]);
      pending_loss = 1'b0;
      if (serial % 16 == 0 || record[3]) begin
        for (int w = 1; w < 4; w++)
          reg_read(port_register(2, P_MATCH_RECORD + 12'(4 * w)), record[32 * w +: 32]);
        check_timestamp(6, serial, record, $sformatf("burst frame %0d", serial));
      end
    end
    note($sformatf("first record lost at frame %0d, %0d lost", first_missing, missing));
    if (first_missing >= 0 && first_missing < BURST_ABSORBED)
      fail($sformatf("record of burst frame %0d lost, within the absorbed burst of %0d", first_missing, BURST_ABSORBED));
    if (missing != lane_frames[6] - int'(stored[8:0]))
      fail($sformatf("%0d records missing, count says %0d", missing, lane_frames[6] - int'(stored[8:0])));
    if (int'(flags[31:16]) != lost_records)
      fail($sformatf("LOST_FLAGS counts %0d tx records with lost, %0d found", flags[31:16], lost_records));
  endtask

  // ==========================================================================
  // Run: port time accuracy
  // ==========================================================================

  task automatic run_tod_accuracy();
    logic [127:0] target;
    rx_period_fs[0] = 1280128;
    rx_period_fs[1] = 1279872;
    rx_period_fs[2] = 1280128;
    rx_period_fs[3] = 1279872;
    tx_period_fs = 1280128;
    configure(24'd96, 4'hF, 4'hF);
    set_lane_modes(2, 1);
    set_tolerance(96);
    for (int p = 0; p < 4; p++)
      play_rotated(p, S_WORKLOAD_RX, 67 * p);
    play_frames(4, S_FILL, 0, 120);
    play_frames(5, S_FILL, 130, 120);

    // small master step, corrected by the step reload
    #700;
    west_step(longint'(3 * 65536));
    wait_lanes();
    drain(100);
    check_tags_all();
    for (int n = 0; n < 120; n += 9) begin
      match_check(0, n, 1'b1);
      match_check(1, n, 1'b1);
    end
    note($sformatf("port time error %0.3f to %0.3f ns over %0d stamps", absolute_best_ns, absolute_worst_ns, absolute_count));

    // a forward master step does not age a fresh record
    reg_write(A_AGE_TICK, 32'd400);
    drain(900);
    play_frame(6, S_SINGLE, 20);
    wait_lanes();
    drain(30);
    west_step(longint'(10) * 1000000000 * 65536);
    drain(60);
    match_check(2, lane_frames[6] - 1, 1'b1);
    reg_write(A_AGE_TICK, 32'd0);
    tod_fast_counters();
    tod_settled_lag();
    tod_unseen_step();
    tod_reload_setting();
  endtask

  // Counters three times faster than the master, corrected in full every
  // 32 core cycles: each correction steps a counter back by about 60 ns,
  // so one of them lands just after a second boundary and takes the
  // counter back across it.
  task automatic tod_fast_counters();
    realtime boundary;
    int first [LANES];
    wait_lanes();
    drain(40);
    for (int l = 0; l < LANES; l++)
      lane_period[l] = 24'h03D70A;
    reg_write(A_RELOAD_CTRL, 32'h0000_FFFF);
    reg_write(A_RELOAD_INTERVAL, 32'd32);
    for (int p = 0; p < 4; p++)
      program_port(p, 1'b1, 1'b1);
    set_lane_modes(2, 1);
    set_tolerance(32, 1.0, 255.996);
    // The bound leaves out the drift over the reload latency of eight port
    // cycles, which only matters at a frequency error this large.
    tolerance_ns += 2.0 * 8 * 1.28;
    absolute_count = 0;
    west_load({48'h0000_5555_5555, 32'd999_999_700, 16'h0});
    boundary = origin_time[origin_time.size() - 1] + 300.0;
    #(boundary - 140.0 - $realtime);
    for (int l = 0; l < LANES; l++)
      first[l] = lane_frames[l];
    for (int p = 0; p < 4; p++)
      play_frames(p, S_SINGLE, 8 + 2 * p, 40);
    play_frames(7, S_SINGLE, 8, 40);
    wait_lanes();
    drain(100);
    check_tags_all();
    for (int serial = first[7]; serial < lane_frames[7]; serial += 2)
      if (frame_time[7][serial] > boundary - 80.0 && frame_time[7][serial] < boundary + 40.0)
        match_check(3, serial, 1'b1);
    note($sformatf("fast counters: error %0.3f to %0.3f ns over %0d stamps", absolute_best_ns, absolute_worst_ns,
                   absolute_count));

    // At most one reload, and so one inexact step, in a window shorter than
    // RELOAD_INTERVAL
    reg_write(A_RELOAD_INTERVAL, 32'd3000);
    drain(100);
    for (int p = 0; p < 4; p++) begin
      first[p] = lane_frames[p];
      lane_ts_mode[p] = 3;
      lane_reference_valid[p] = 1'b0;
      lane_breaks[p] = 0;
      play_frames(p, S_WORKLOAD_RX, 67 * p, 180);
    end
    wait_lanes();
    drain(100);
    check_tags_all();
    for (int p = 0; p < 4; p++)
      if (lane_breaks[p] > 1)
        fail($sformatf("rx port %0d: %0d corrected steps in %0d tags, within one reload interval", p,
                       lane_breaks[p], lane_frames[p] - first[p]));
  endtask

  // A counter about 4% slow, corrected by half its phase error (shift 1),
  // settles between D and 2D behind the master, D being its drift over one
  // reload interval. Its mean lag of 1.5 D tells the shift from its
  // neighbours, which would give 0.5 D (shift 0) or 3.5 D (shift 2).
  task automatic tod_settled_lag();
    int interval = 256;
    real master_rate = real'(TOD_PERIOD_BENCH) / 16777216.0 / 0.941;
    real rate;
    real drift_ns;
    real expected_ns;
    real mean_ns;
    wait_lanes();
    drain(40);
    lane_period[0] = 24'h013A9B;
    reg_write(A_RELOAD_CTRL, 32'h0001_4000);
    reg_write(A_RELOAD_INTERVAL, 32'(interval));
    program_port(0, 1'b1, 1'b0);
    rate = real'(lane_period[0]) / 65536.0 / (real'(rx_period_fs[0]) * 1.0e-6);
    drift_ns = (master_rate - rate) * real'(interval) * 0.941;
    expected_ns = -1.5 * drift_ns;
    tolerance_ns = 1.28 + (2.0 * drift_ns < drift_ns + 0.5 * 64.0 ? 2.0 * drift_ns : drift_ns + 0.5 * 64.0)
                   + 2.0 * 8 * 1.28 * (master_rate - rate) + 0.005;

    // ten intervals to settle, then about three intervals of tags
    drain(10 * interval);
    lane_ts_mode[0] = 2;
    absolute_count = 0;
    absolute_sum_ns = 0.0;
    play_frames(0, S_WORKLOAD_RX, 0, 100);
    wait_lanes();
    drain(100);
    check_all_tagged(0);
    if (absolute_count < 50)
      fail($sformatf("rx port 0: %0d stamps checked against the master", absolute_count));
    else begin
      mean_ns = absolute_sum_ns / real'(absolute_count);
      note($sformatf("slow counter: mean error %0.3f ns, expected %0.3f ns (drift %0.3f ns per interval)",
                     mean_ns, expected_ns, drift_ns));
      if (mean_ns > expected_ns + 3.0 || mean_ns < expected_ns - 3.0)
        fail($sformatf("rx port 0: mean port time error %0.3f ns, expected %0.3f ns", mean_ns, expected_ns));
    end
  endtask

  // A master step of 2^36 s plus 160 ns, made by two west loads while
  // rx_clk_0 is stopped. The port takes the step at its restart. The next
  // periodic reload comes after the master's second boundary and before the
  // counter's, where a counter that had missed the step would differ by
  // 2^36 + 1 s with the nanoseconds alone inside the phase bound. The stamps
  // must follow the master.
  localparam longint UNSEEN_OFFSET_NS = 160;
  localparam longint UNSEEN_RESTART_NS = 40;
  localparam int UNSEEN_INTERVAL = 2000;

  task automatic tod_unseen_step();
    logic [127:0] frozen;
    logic [95:0] frozen_tod;
    logic [95:0] ahead;
    realtime restart;
    realtime boundary;
    real master_rate = real'(TOD_PERIOD_BENCH) / 16777216.0 / 0.941;
    real rate;
    real drift_ns;
    wait_lanes();
    drain(40);

    // port 0 at its reset period, no periodic reloads, the widest bound
    lane_period[0] = PORT_PERIOD;
    reg_write(A_RELOAD_INTERVAL, 32'd0);
    reg_write(A_RELOAD_CTRL, 32'h0002_FFFF);
    program_port(0, 1'b1, 1'b0);
    west_load({48'h0000_0001_2345, 32'd999_999_400, 16'h0});
    drain(100);

    // two step reloads while rx_clk_0 is stopped
    stop_rx_clock(0);
    frozen = master_units($realtime);
    frozen_tod = units_tod(frozen);
    ahead = units_tod(frozen + (128'd1 << 36) * 128'd1000000000 * 128'd65536
                      + 128'((UNSEEN_OFFSET_NS - UNSEEN_RESTART_NS) * 65536));
    west_load(ahead);
    drain(40);
    west_load(ahead);
    #(origin_time[origin_time.size() - 1] + real'(UNSEEN_RESTART_NS) - $realtime);
    rx_run[0] = 1'b1;
    restart = $realtime;
    boundary = restart + real'(1000000000 - longint'(frozen_tod[47:16]));

    // periodic reload about 80 ns before the counter's second boundary
    #(boundary - 100.0 - $realtime);
    reg_write(A_RELOAD_INTERVAL, 32'(UNSEEN_INTERVAL));
    #(boundary + 60.0 - $realtime);

    // accuracy bound for shift 2 over one interval
    rate = real'(lane_period[0]) / 65536.0 / (real'(rx_period_fs[0]) * 1.0e-6);
    drift_ns = (rate > master_rate ? rate - master_rate : master_rate - rate) * real'(UNSEEN_INTERVAL) * 0.941;
    tolerance_ns = 1.28 + 4.0 * drift_ns + 0.005;

    // stamps against the master before the next reload
    lane_ts_mode[0] = 2;
    lane_tsv_mode[0] = 1;
    absolute_count = 0;
    play_frames(0, S_FILL, 0, 8);
    wait_lanes();
    drain(60);
    check_all_tagged(0);
    if (absolute_count < 8)
      fail($sformatf("rx port 0: %0d stamps checked after the unseen step", absolute_count));
    note($sformatf("unseen step: error %0.3f to %0.3f ns over %0d stamps", absolute_best_ns, absolute_worst_ns,
                   absolute_count));
  endtask

  // Periodic reloads with bound 0 and shift 0 (any error overwrites) run
  // while rx_clk_0 is stopped. After they stop, RELOAD_CTRL is set to bound
  // 0xFFFF and shift 15, which leaves an error inside 256 ns nearly
  // uncorrected, and then the clock restarts. The port takes the last
  // periodic reload at the restart with the setting it was issued under, so
  // it overwrites the counter and port 0 lags the master by the time from
  // that reload's issue to the restart, less the eight port cycles of reload
  // latency that the counter adds. The reload that follows the restart is
  // issued under the new setting and moves the counter by 1/32768 of the
  // lag. Had the port applied the new setting at the restart, the frozen
  // counter would lag by the whole stop.
  localparam real RELOAD_SETTING_STOP_NS = 110.0;

  task automatic tod_reload_setting();
    realtime stop;
    realtime interval_start;
    realtime interval_end;
    realtime restart;
    real interval_ns = 32 * 0.941;
    real latency_ns = 8 * real'(PORT_PERIOD) / 65536.0;
    real lag_low;
    real lag_high;
    logic [31:0] previous;
    wait_lanes();
    drain(40);
    reg_write(A_RELOAD_CTRL, 32'h0000_0000);

    // A new interval may wait for the next periodic reload of the one in
    // force, so the stop waits for that reload to pass.
    reg_read(A_RELOAD_INTERVAL, previous);
    reg_write(A_RELOAD_INTERVAL, 32'd32);
    drain(int'(previous[23:0]) + 100);

    // periodic reloads through the stop
    stop_rx_clock(0);
    stop = $realtime;
    #(stop + RELOAD_SETTING_STOP_NS - $realtime);
    interval_start = $realtime;
    reg_write(A_RELOAD_INTERVAL, 32'd0);
    interval_end = $realtime;

    // One more periodic reload may follow the landing of the write, so the
    // new setting is written an interval later.
    #(interval_end + interval_ns + 1.0 - $realtime);
    reg_write(A_RELOAD_CTRL, 32'h000F_FFFF);
    #10;
    rx_run[0] = 1'b1;
    restart = $realtime;

    // The last reload issued between one interval before the start of the
    // write and one after its end, and the port takes it within eight of
    // its cycles after the restart, with one cycle of sampling error.
    lag_low = restart - (interval_end + interval_ns) - latency_ns - 1.28;
    lag_high = restart + 8 * 1.28 - (interval_start - interval_ns) - latency_ns + 1.28;
    note($sformatf("rx_clk_0 stopped %0.1f ns, reload setting expects a lag of %0.1f to %0.1f ns",
                   restart - stop, lag_low, lag_high));
    lane_offset_ns[0] = -(lag_low + lag_high) / 2.0;
    tolerance_ns = (lag_high - lag_low) / 2.0;

    // stamps from 60 ns after the restart
    #(restart + 60.0 - $realtime);
    lane_ts_mode[0] = 2;
    lane_tsv_mode[0] = 1;
    absolute_count = 0;
    play_frames(0, S_FILL, 20, 8);
    wait_lanes();
    drain(60);
    check_all_tagged(0);
    note($sformatf("rx port 0 lag %0.3f to %0.3f ns over %0d stamps", -(absolute_worst_ns + lane_offset_ns[0]),
                   -(absolute_best_ns + lane_offset_ns[0]), absolute_count));
    lane_offset_ns[0] = 0.0;
    reg_write(A_RELOAD_CTRL, 32'h0002_0400);
  endtask

  // ==========================================================================
  // Run: receive resets
  // ==========================================================================

  task automatic reset_rx_port(input int port, input bit stop_clock);
    if (stop_clock) begin
      @(negedge rx_clk[port]);
      rx_run[port] = 1'b0;
      #2;
    end
    drop_pending(port);
    lane_drop_mode[port] = 1'b1;
    rx_rst_n[port] = 1'b0;
    repeat (4) @(posedge core_clk);
    tag_idle_required[port] = 1'b1;
    #30;
    tag_idle_required[port] = 1'b0;
    rx_rst_n[port] = 1'b1;
    lane_tsv_mode[port] = 2;
    lane_tsv_seen_high[port] = 1'b0;
    lane_lost_mode[port] = 0;
    if (stop_clock) begin
      #10;
      rx_run[port] = 1'b1;
    end
    repeat (8) @(posedge rx_clk[port]);
    lane_drop_mode[port] = 1'b0;
  endtask

  task automatic run_reset_rx();
    configure(24'd200, 4'hF, 4'h0);
    set_lane_modes(2, 1);
    set_tolerance(200);
    for (int p = 0; p < 3; p++)
      play_frames(p, S_FILL, 40 * p, 110);
    play_frames(3, S_FILL, 120, 40);
    #150;
    reset_rx_port(1, 1'b0);
    #40;
    reset_rx_port(2, 1'b1);

    // a frame in the first cycle after the release gives no result
    wait (!command_busy[3]);
    drain(40);
    drop_pending(3);
    lane_drop_mode[3] = 1'b1;
    rx_rst_n[3] = 1'b0;
    #20;
    @(posedge rx_clk[3]);
    #0.05;
    rx_rst_n[3] = 1'b1;
    lane_tsv_mode[3] = 2;
    lane_tsv_seen_high[3] = 1'b0;
    lane_forbid_mode[3] = 1'b1;
    play_frame(3, S_SINGLE, 10);
    @(posedge rx_clk[3]);
    lane_forbid_mode[3] = 1'b0;
    wait (!command_busy[3]);
    repeat (8) @(posedge rx_clk[3]);
    lane_drop_mode[3] = 1'b0;
    play_frame(3, S_SINGLE, 11);
    wait (!command_busy[3]);
    play_frames(3, S_FILL, 200, 40);

    // port 2 again after a whole reload interval, so that its first valid reload is seen
    wait (!command_busy[2]);
    #250;
    play_frames(2, S_FILL, 300, 40);

    wait_lanes();
    drain(400);
    check_tags_all();
    for (int p = 1; p < 4; p++)
      if (!lane_tsv_seen_high[p])
        fail($sformatf("rx port %0d: ts_valid never returned after its reset", p));
  endtask

  // ==========================================================================
  // Run: transmit reset
  // ==========================================================================

  task automatic run_reset_tx();
    int reset_serial [4];
    int resume_serial [4];
    logic [31:0] count_before;
    logic [31:0] value;
    configure(24'd200, 4'hF, 4'hF);
    set_lane_modes(2, 1);
    set_tolerance(200);
    for (int p = 0; p < 4; p++) begin
      play_frames(p, S_FILL, 40 * p, 110);
      play_frames(4 + p, S_FILL, 10 * p, 160);
    end
    #200;

    @(negedge tx_clk);
    for (int p = 0; p < 4; p++) begin
      drop_pending(4 + p);
      lane_drop_mode[4 + p] = 1'b1;
      reset_serial[p] = lane_frames[4 + p];
    end
    tx_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    reg_read(port_register(0, P_TXFIFO_COUNT), count_before);
    #40;
    reg_read(port_register(0, P_TXFIFO_COUNT), value);
    if (value != count_before)
      fail($sformatf("port 0: records stored during the tx reset (%0d then %0d)", count_before, value));
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    repeat (8) @(posedge tx_clk);
    for (int p = 0; p < 4; p++) begin
      lane_drop_mode[4 + p] = 1'b0;
      resume_serial[p] = lane_frames[4 + p];
    end
    wait_lanes();
    drain(200);
    check_tags_all();

    for (int p = 0; p < 4; p++) begin
      lane_tsv_mode[4 + p] = 1;
      for (int serial = reset_serial[p] - 6; serial < reset_serial[p]; serial++)
        match_check(p, serial, !frame_droppable[4 + p][serial]);
      lane_tsv_mode[4 + p] = 2;
      lane_tsv_seen_high[4 + p] = 1'b0;
      for (int serial = resume_serial[p]; serial < lane_frames[4 + p]; serial += (serial < resume_serial[p] + 6 ? 1 : 17))
        match_check(p, serial, 1'b1);
      if (!lane_tsv_seen_high[4 + p])
        fail($sformatf("tx port %0d: ts_valid never returned after the reset", p));
    end

    // a frame in the first cycle after the release gives no record
    drain(40);
    tx_rst_n = 1'b0;
    #20;
    @(posedge tx_clk);
    #0.05;
    tx_rst_n = 1'b1;
    play_frame(4, S_SINGLE, 12);
    wait (!command_busy[4]);
    repeat (8) @(posedge tx_clk);
    play_frame(4, S_SINGLE, 13);
    wait (!command_busy[4]);
    drain(60);
    match_key_absent(0, 16'h7004, 4'd0, 8'h40, "frame in the first cycle after the tx reset");
    lane_tsv_mode[4] = 2;
    lane_tsv_seen_high[4] = 1'b0;
    match_check(0, lane_frames[4] - 1, 1'b1);
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  task automatic core_reset_pulse();
    @(negedge core_clk);
    for (int l = 0; l < LANES; l++) begin
      drop_pending(l);
      lane_drop_mode[l] = 1'b1;
    end
    core_rst_n = 1'b0;
    forget_master();
    repeat (4) @(posedge core_clk);
    for (int p = 0; p < 4; p++)
      tag_idle_required[p] = 1'b1;
  endtask

  // bus access in the first hclk cycle after the release, then normal ones
  task automatic core_release_and_access();
    logic [31:0] value;
    bit error;
    @(negedge hclk);
    core_rst_n = 1'b1;
    bus_at_negedge(1'b0, A_ID, 32'd0, 3'd2, 2'b10, value, error);
    if (!error && value != 32'h5453_5501)
      fail($sformatf("first read after the core reset returned %h", value));
    reg_expect(A_ID, 32'h5453_5501, 32'hFFFF_FFFF);
    reg_expect(A_TOD_STATUS, 32'd0, 32'h3);
    reg_expect(A_RELOAD_INTERVAL, 32'h0000_0400, 32'hFFFF_FFFF);
    for (int p = 0; p < 4; p++) begin
      reg_expect(port_register(p, P_RX_CFG), 32'd0, 32'hFFFF_FFFF);
      reg_expect(port_register(p, P_TXFIFO_COUNT), 32'd0, 32'hFFFF_FFFF);
    end
  endtask

  // enables the directions again with fresh traffic, then loads the master
  task automatic core_restart(input bit load_master, input int first_frame);
    reg_write(A_TOD_PERIOD, TOD_PERIOD_BENCH);
    reg_write(A_RELOAD_INTERVAL, 32'd200);
    for (int l = 0; l < LANES; l++) begin
      lane_tsv_mode[l] = 0;
      lane_lost_mode[l] = 2;
      lane_reference_valid[l] = 1'b0;
    end
    for (int p = 0; p < 4; p++)
      program_port(p, 1'b1, 1'b1);
    for (int p = 0; p < 4; p++)
      tag_idle_required[p] = 1'b0;
    repeat (8) @(posedge tx_clk);
    for (int p = 0; p < 4; p++)
      repeat (8) @(posedge rx_clk[p]);
    // frames presented while disabled give no result
    for (int l = 0; l < LANES; l++) begin
      lane_drop_mode[l] = 1'b0;
      lane_checked[l] = lane_frames[l];
    end
    for (int p = 0; p < 4; p++) begin
      play_frames(p, S_DEEP, first_frame + 6 * p, 24);
      play_frames(4 + p, S_SINGLE, 14 + 4 * p, 4);
    end
    drain(90);
    if (load_master) begin
      for (int l = 0; l < LANES; l++) begin
        lane_tsv_mode[l] = 2;
        lane_tsv_seen_high[l] = 1'b0;
      end
      west_load({48'h0000_0002_0000, 32'd500_000_000, 16'h0});
    end
    wait_lanes();
    drain(200);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    bit error;
    configure(24'd200, 4'hF, 4'hF);
    set_lane_modes(2, 1);
    set_tolerance(200);
    bus_strict = 1'b0;
    for (int p = 0; p < 4; p++) begin
      play_rotated(p, S_FILL, 40 * p);
      play_frames(4 + p, S_FILL, 10 * p, 200);
    end
    #150;

    // an access in flight as the reset asserts
    background_delay = 2;
    start_background(ACT_CORE_RESET);
    bus(1'b0, A_ID, 32'd0, 3'd2, 2'b10, value, error);
    if (!error && value != 32'h5453_5501)
      fail($sformatf("read in flight at the core reset returned %h", value));
    wait_background();
    reg_error(1'b0, A_ID, 3'd2);
    reg_error(1'b1, A_TOD_SET_NS, 3'd2);
    #20;
    core_release_and_access();
    wait_lanes();
    core_restart(1'b1, 0);
    check_tags_all();
    for (int p = 0; p < 4; p++) begin
      if (!lane_tsv_seen_high[p])
        fail($sformatf("rx port %0d: ts_valid never returned after the core reset", p));
      match_check(p, lane_frames[4 + p] - 1, 1'b1);
    end

    // a second reset between two periodic reloads, master loaded later
    drain(100);
    core_reset_pulse();
    #30;
    core_release_and_access();
    core_restart(1'b0, 24);
    for (int p = 0; p < 4; p++)
      match_check(p, lane_frames[4 + p] - 1, 1'b1);
    for (int l = 0; l < LANES; l++) begin
      lane_tsv_mode[l] = 2;
      lane_tsv_seen_high[l] = 1'b0;
    end
    west_load({48'h0000_0003_0000, 32'd0, 16'h0});
    drain(100);
    for (int p = 0; p < 4; p++) begin
      play_frames(p, S_FILL, 200 + 10 * p, 40);
      play_frames(4 + p, S_SINGLE, 30 + 4 * p, 4);
    end
    wait_lanes();
    drain(200);
    check_tags_all();
    for (int p = 0; p < 4; p++) begin
      if (!lane_tsv_seen_high[p])
        fail($sformatf("rx port %0d: ts_valid never returned after the second core reset", p));
      match_check(p, lane_frames[4 + p] - 1, 1'b1);
    end
    core_reset_lost();
    core_reset_stopped_load();
  endtask

  // raw core reset of 30 ns, released at a falling edge of hclk
  task automatic core_reset_short();
    core_reset_pulse();
    #26;
    @(negedge hclk);
    core_rst_n = 1'b1;
    repeat (4) @(posedge hclk);
  endtask

  // Three results of rx port 0 wait in the crossing FIFO at a core reset,
  // which discards them, so the first result after the reset carries lost.
  task automatic core_reset_lost();
    logic [31:0] value;
    wait_lanes();
    drain(100);
    @(negedge core_clk);
    rx_tag_ready[0] <= 1'b0;
    latency_check[0] = 1'b0;
    stale_begin[0] = lane_frames[0];
    play_frames(0, S_FILL, 60, 3);
    wait_lanes();
    drain(60);
    if (rx_tag_valid[0] !== 1'b1)
      fail("rx port 0: no tag waiting before the core reset");

    core_reset_short();
    stale_end[0] = lane_frames[0];
    lane_checked[0] = lane_frames[0];
    reg_write(A_TOD_PERIOD, TOD_PERIOD_BENCH);
    reg_write(A_RELOAD_INTERVAL, 32'd0);
    west_load({48'd40, 32'd0, 16'h0});
    program_port(0, 1'b1, 1'b0);
    tag_idle_required[0] = 1'b0;
    repeat (8) @(posedge rx_clk[0]);
    set_tolerance(0);
    lane_drop_mode[0] = 1'b0;
    lane_tsv_mode[0] = 1;
    lane_lost_mode[0] = 3;
    @(negedge core_clk);
    rx_tag_ready[0] <= 1'b1;
    latency_check[0] = 1'b1;

    play_frames(0, S_FILL, 70, 2);
    wait_lanes();
    drain(60);
    check_all_tagged(0);
    report_stale_tags(0);
    if (lane_lost_mode[0] != 0)
      fail("rx port 0: no result after the core reset");
    reg_read(port_register(0, P_LOST_FLAGS), value);
    if (value[15:0] != 16'd1)
      fail($sformatf("rx port 0: LOST_FLAGS counts %0d tags with lost after the core reset, expected 1", value[15:0]));
  endtask

  // Core reset and a west load while rx_clk_2 is stopped. At the restart the
  // port takes the step reload of the load, so stamps from 60 ns after the
  // restart carry ts_valid and the master time.
  task automatic core_reset_stopped_load();
    realtime restart;
    wait_lanes();
    drain(40);
    stop_rx_clock(2);
    core_reset_short();
    for (int p = 0; p < 4; p++)
      lane_checked[p] = lane_frames[p];
    reg_write(A_TOD_PERIOD, TOD_PERIOD_BENCH);
    reg_write(A_RELOAD_INTERVAL, 32'd0);
    for (int p = 0; p < 4; p++)
      program_port(p, 1'b1, 1'b0);
    for (int p = 0; p < 4; p++)
      tag_idle_required[p] = 1'b0;
    west_load({48'd42, 32'd0, 16'h0});
    set_tolerance(0);

    #200;
    rx_run[2] = 1'b1;
    restart = $realtime;
    lane_tsv_mode[2] = 1;
    lane_lost_mode[2] = 2;
    #(restart + 60.0 - $realtime);
    lane_drop_mode[2] = 1'b0;
    play_frames(2, S_FILL, 85, 10);
    wait_lanes();
    drain(60);
    check_all_tagged(2);
  endtask

  // ==========================================================================
  // Run: bus reset
  // ==========================================================================

  // Starts a transfer, asserts hresetn in its data phase, checks the idle
  // outputs, and presents the next transfer in the first cycle after release.
  task automatic bus_reset_in_flight(input bit write, input logic [11:0] address, input logic [11:0] next_address,
                                     input bit next_write, input logic [31:0] next_data, output logic [31:0] rdata,
                                     output bit error);
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0000_BEEF;
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (5) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
        fail($sformatf("bus outputs not idle during bus reset: ready %b resp %b data %h",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
    hresetn = 1'b1;
    bus_at_negedge(next_write, next_address, next_data, 3'd2, 2'b10, rdata, error);
  endtask

  task automatic run_reset_bus();
    logic [31:0] value;
    bit error;
    configure(24'd200, 4'hF, 4'h0);
    set_lane_modes(2, 1);
    set_tolerance(200);
    for (int p = 0; p < 4; p++)
      play_frames(p, S_WORKLOAD_RX, 67 * p, 130);
    reg_write(A_TOD_SET_SEC_LO, 32'h1234_5678);
    reg_write(A_TOD_SET_NS, 32'h0ABC_DEF0);
    reg_write(A_TOD_SET_FRAC, 32'h0000_0000);

    // read in flight, then a read of another register in the first cycle
    bus_reset_in_flight(1'b0, A_TOD_SET_SEC_LO, A_TOD_SET_NS, 1'b0, 32'd0, value, error);
    if (error || value != 32'h0ABC_DEF0)
      fail($sformatf("first read after the bus reset: %h, error %b", value, error));
    reg_expect(A_TOD_SET_SEC_LO, 32'h1234_5678, 32'hFFFF_FFFF);

    // write in flight, then a write in the first cycle
    bus_reset_in_flight(1'b1, A_TOD_SET_FRAC, A_TOD_SET_SEC_HI, 1'b1, 32'h0000_0042, value, error);
    if (error)
      fail("first write after the bus reset got ERROR");
    reg_expect(A_TOD_SET_SEC_HI, 32'h0000_0042, 32'hFFFF_FFFF);
    reg_read(A_TOD_SET_FRAC, value);
    if (value != 32'h0 && value != 32'h0000_BEEF)
      fail($sformatf("write cut by the bus reset left %h", value));

    // bus reset while idle, then the ID in the first cycle
    @(negedge hclk);
    hresetn = 1'b0;
    #20;
    @(negedge hclk);
    hresetn = 1'b1;
    bus_at_negedge(1'b0, A_ID, 32'd0, 3'd2, 2'b10, value, error);
    if (error || value != 32'h5453_5501)
      fail($sformatf("ID read in the first cycle after the bus reset: %h, error %b", value, error));
    reg_expect(A_RELOAD_INTERVAL, 32'd200, 32'hFFFF_FFFF);
    wait_lanes();
    drain(200);
    check_tags_all();
  endtask

  // ==========================================================================
  // Run: core reset while a port clock is stopped
  // ==========================================================================

  // The clock stops low after one more cycle.
  task automatic stop_rx_clock(input int port);
    @(negedge rx_clk[port]);
    rx_run[port] = 1'b0;
    #2;
  endtask

  task automatic stop_tx_clock();
    @(negedge tx_clk);
    tx_run = 1'b0;
    #2;
  endtask

  task automatic close_idle_watch(input int port, input string when);
    idle_watch[port] = 1'b0;
    if (idle_watch_cycles[port] > 0)
      fail($sformatf("rx port %0d: tag valid in %0d core cycles %s", port, idle_watch_cycles[port], when));
    idle_watch_cycles[port] = 0;
  endtask

  task automatic report_stale_tags(input int port);
    if (stale_tags[port] > 0)
      fail($sformatf("rx port %0d: %0d tags of frames loaded before the core reset left after it (first seq %h)",
                     port, stale_tags[port], stale_first_sequence[port]));
    stale_tags[port] = 0;
  endtask

  task automatic report_tsv_leaks(input int lane, input string when);
    if (lane_tsv_leaks[lane] > 0)
      fail($sformatf("%s port %0d: ts_valid set in %0d results %s (first %s)", lane < 4 ? "rx" : "tx", lane % 4,
                     lane_tsv_leaks[lane], when, lane_tsv_leak_first[lane]));
    lane_tsv_leaks[lane] = 0;
  endtask

  // Core reset with rx_clk_0 stopped and the receive side kept, some tags
  // still waiting in the crossing FIFO. Software enables the direction after
  // the restart, or before it so that the port never sees it disabled.
  task automatic stop_core_rx_round(input bit enable_first, input int first_frame);
    int pending_from;

    // tags taken, then tags left waiting
    play_frames(0, S_FILL, first_frame, 3);
    wait (!command_busy[0]);
    drain(40);
    @(negedge core_clk);
    rx_tag_ready[0] <= 1'b0;
    pending_from = lane_frames[0];

    // stop between frames, or inside the fifth frame of continuous traffic
    if (enable_first) begin
      play_frames(0, S_FILL, first_frame + 3, 20);
      wait (lane_frames[0] == pending_from + 5);
    end else begin
      play_frames(0, S_FILL, first_frame + 3, 4);
      wait (!command_busy[0]);
      drain(40);
    end
    stop_rx_clock(0);
    if (rx_tag_valid[0] !== 1'b1)
      fail("rx port 0: no tag waiting when rx_clk_0 stopped");
    if (enable_first && frame_end_known[0][(lane_frames[0] - 1) % MAX_FRAMES])
      fail("rx port 0: header window ended before rx_clk_0 stopped");

    // core reset and first access
    core_reset_pulse();
    stale_end[0] = lane_frames[0];
    tag_idle_required[0] = 1'b0;
    idle_watch[0] = 1'b1;
    lane_tsv_mode[0] = 3;
    lane_lost_mode[0] = 1;
    lane_reference_valid[0] = 1'b0;
    @(negedge core_clk);
    rx_tag_ready[0] <= 1'b1;
    #20;
    core_release_and_access();
    reg_write(A_TOD_PERIOD, TOD_PERIOD_BENCH);
    reg_write(A_RELOAD_INTERVAL, 32'd200);
    if (enable_first)
      program_port(0, 1'b1, 1'b0);
    else
      play_frames(0, S_FILL, first_frame + 17, 8);
    #(enable_first ? 1000 : 400);

    // restart and the window in which results may be dropped
    rx_run[0] = 1'b1;
    close_idle_watch(0, "while rx_clk_0 was stopped after the core reset");
    repeat (8) @(posedge rx_clk[0]);
    repeat (8) @(posedge core_clk);
    if (enable_first)
      lane_drop_mode[0] = 1'b0;
    else
      lane_forbid_mode[0] = 1'b1;
    wait (!command_busy[0]);
    drain(60);
    lane_forbid_mode[0] = 1'b0;

    // enable after the restart
    if (!enable_first) begin
      program_port(0, 1'b1, 1'b0);
      repeat (8) @(posedge rx_clk[0]);
      lane_drop_mode[0] = 1'b0;
      play_frames(0, S_FILL, first_frame + 34, 5);
      wait (!command_busy[0]);
      drain(60);
    end
    check_all_tagged(0);
    report_tsv_leaks(0, "before the master was loaded after the core reset");

    // master load and its step reload
    west_load({48'h0000_0002_0000, 32'd500_000_000, 16'h0});
    drain(100);
    lane_tsv_mode[0] = 1;
    lane_lost_mode[0] = 0;
    play_frames(0, S_FILL, first_frame + 51, 10);
    wait (!command_busy[0]);
    drain(60);
    check_all_tagged(0);
    report_stale_tags(0);
  endtask

  task automatic run_stop_core_rx();
    configure(24'd200, 4'b0001, 4'b0000);
    set_lane_modes(2, 1);
    set_tolerance(200);
    stale_begin[0] = lane_frames[0];
    stop_core_rx_round(1'b0, 10);
    stop_core_rx_round(1'b1, 78);
    note($sformatf("rx port 0: %0d frames, %0d tags", lane_frames[0], tags_taken[0]));
  endtask

  // Searches for the records of tx frames that must have left none.
  task automatic count_found_records(input int port, input int from, input int to, input string which);
    int hits = 0;
    logic [15:0] sequence_id;
    for (int serial = from; serial < to; serial++) begin
      logic [127:0] info = frame_info[4 + port][serial % MAX_FRAMES];
      bit found;
      logic [127:0] record;
      if (!info[74])
        continue;
      match(port, info[31:16], info[7:4], info[15:8], found, record);
      if (found) begin
        if (hits == 0)
          sequence_id = info[31:16];
        hits++;
      end
    end
    if (hits > 0)
      fail($sformatf("tx port %0d: %0d records found of frames %s (first seq %h)", port, hits, which, sequence_id));
  endtask

  function automatic int events_between(input int lane, input int from, input int to);
    int events = 0;
    for (int serial = from; serial < to; serial++)
      events += int'(frame_info[lane][serial % MAX_FRAMES][74]);
    return events;
  endfunction

  // Core reset with tx_clk stopped late in a burst of back-to-back event
  // frames on every port. The first round resets the core once the backlog
  // has been stored and enables after the restart, the second resets with
  // the backlog still in the crossing FIFOs and enables before the restart.
  task automatic stop_core_tx_round(input bit enable_first, input int burst_first, input int single_first);
    int round_first [4];
    int stale_to [4];
    int window_to [4];
    int required_from [4];
    int required [4];
    int window_events [4];
    int stored [4];
    int window_found = 0;
    string counts = "";
    logic [31:0] value;
    bit found;
    logic [127:0] record;

    // bursts, tx_clk stopped in them
    for (int p = 0; p < 4; p++) begin
      round_first[p] = lane_frames[4 + p];
      play_frames(4 + p, S_BURST, burst_first + 3 * p, 40);
    end
    wait (lane_frames[4] >= round_first[0] + 36);
    stop_tx_clock();
    if (!enable_first)
      #40;

    // core reset and first access
    core_reset_pulse();
    for (int l = 4; l < LANES; l++) begin
      stale_to[l - 4] = lane_frames[l];
      lane_tsv_mode[l] = 3;
      lane_lost_mode[l] = 1;
      lane_reference_valid[l] = 1'b0;
    end
    #20;
    core_release_and_access();
    reg_write(A_TOD_PERIOD, TOD_PERIOD_BENCH);
    reg_write(A_RELOAD_INTERVAL, 32'd200);
    if (enable_first)
      for (int p = 0; p < 4; p++)
        program_port(p, 1'b0, 1'b1);
    #300;
    for (int p = 0; p < 4; p++) begin
      reg_read(port_register(p, P_TXFIFO_COUNT), value);
      stored[p] = int'(value[8:0]);
      counts = {counts, $sformatf(" %0d", stored[p])};
    end
    if (stored[0] != 0 || stored[1] != 0 || stored[2] != 0 || stored[3] != 0)
      fail({"records stored while tx_clk was stopped after the core reset, ports 0 to 3:", counts});

    // restart and the window in which results may be dropped
    tx_run = 1'b1;
    repeat (8) @(posedge tx_clk);
    repeat (8) @(posedge core_clk);
    for (int l = 4; l < LANES; l++) begin
      window_to[l - 4] = lane_frames[l];
      if (enable_first)
        lane_drop_mode[l] = 1'b0;
      else
        lane_forbid_mode[l] = 1'b1;
    end
    wait_lanes();

    // frames while still disabled, then the enable
    if (!enable_first) begin
      for (int p = 0; p < 4; p++)
        play_frames(4 + p, S_SINGLE, single_first + 2 * p, 2);
      wait_lanes();
      drain(60);
      for (int l = 4; l < LANES; l++)
        lane_forbid_mode[l] = 1'b0;
      for (int p = 0; p < 4; p++)
        program_port(p, 1'b0, 1'b1);
      repeat (8) @(posedge tx_clk);
      for (int l = 4; l < LANES; l++)
        lane_drop_mode[l] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      required_from[p] = enable_first ? window_to[p] : lane_frames[4 + p];
      play_frames(4 + p, S_SINGLE, single_first + 8 + 2 * p, 2);
    end
    wait_lanes();
    drain(100);

    // records held against the frames that may have left one
    counts = "";
    for (int p = 0; p < 4; p++) begin
      required[p] = events_between(4 + p, required_from[p], lane_frames[4 + p]);
      window_events[p] = events_between(4 + p, stale_to[p], window_to[p]);
      reg_read(port_register(p, P_TXFIFO_COUNT), value);
      stored[p] = int'(value[8:0]);
      if (stored[p] < required[p] || stored[p] > required[p] + window_events[p])
        counts = {counts, $sformatf(" port %0d %0d (%0d to %0d)", p, stored[p], required[p],
                                    required[p] + window_events[p])};
    end
    if (counts != "")
      fail({"records stored after the restart outside the frames that may give one:", counts});

    // port 0 accounted record by record
    for (int serial = stale_to[0]; serial < window_to[0]; serial++)
      if (frame_info[4][serial % MAX_FRAMES][74]) begin
        match_frame(0, serial, 1'b0, found, record);
        window_found += int'(found);
      end
    if (!enable_first)
      count_found_records(0, window_to[0], required_from[0], "sent while the direction was disabled");
    for (int p = 0; p < 4; p++)
      for (int serial = required_from[p]; serial < lane_frames[4 + p]; serial++)
        if (frame_info[4 + p][serial % MAX_FRAMES][74])
          match_check(p, serial, 1'b1);
    if (stored[0] != window_found + required[0])
      fail($sformatf("tx port 0: %0d records stored, %0d of them from frames after the restart", stored[0],
                     window_found + required[0]));
    count_found_records(0, stale_to[0] - 6, stale_to[0], "loaded before the core reset");
    count_found_records(0, round_first[0], round_first[0] + 1, "loaded before the core reset");
    for (int l = 4; l < LANES; l++)
      report_tsv_leaks(l, "before the master was loaded after the core reset");

    // master load and its step reload
    west_load({48'h0000_0002_0000, 32'd500_000_000, 16'h0});
    drain(100);
    for (int l = 4; l < LANES; l++) begin
      lane_tsv_mode[l] = 1;
      lane_lost_mode[l] = 0;
      required_from[l - 4] = lane_frames[l];
      play_frames(l, S_SINGLE, single_first + 16 + 2 * (l - 4), 2);
    end
    wait_lanes();
    drain(60);
    for (int p = 0; p < 4; p++)
      for (int serial = required_from[p]; serial < lane_frames[4 + p]; serial++)
        match_check(p, serial, 1'b1);
    note($sformatf("tx round %0d: %0d of %0d window records stored on port 0", enable_first, window_found,
                   window_events[0]));
  endtask

  task automatic run_stop_core_tx();
    configure(24'd200, 4'h0, 4'hF);
    set_lane_modes(2, 1);
    set_tolerance(200);
    stop_core_tx_round(1'b0, 0, 8);
    stop_core_tx_round(1'b1, 80, 32);
  endtask

  // ==========================================================================
  // Run: core reset while hclk is stopped
  // ==========================================================================

  localparam int STOPPED_BUS_CYCLES = 16;

  // Stops hclk after stop_edges edges of the data phase and pulses the core
  // reset, then restarts hclk and waits for the response.
  task automatic bus_stop_core_reset(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                                     input int stop_edges, input real reset_delay,
                                     output logic [31:0] rdata, output bit error, output int cycles);
    bit first_error_cycle = 1'b0;
    string kind = "read";
    if (write)
      kind = "write";
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    for (int edge_count = 0; edge_count <= stop_edges; edge_count++) begin
      @(posedge hclk);
      if (edge_count == stop_edges) begin
        #0.01;
        hclk_run = 1'b0;
      end
      @(negedge hclk);
      if (edge_count == 0) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwdata <= wdata;
      end
      if (ahb_hresp === 1'b1)
        first_error_cycle = 1'b1;
    end
    #0.1;
    if (ahb_hreadyout !== 1'b0)
      fail($sformatf("bus: transfer at %h not waiting when hclk stopped", address));

    // core reset with hclk stopped
    #(reset_delay);
    core_reset_pulse();
    #20;
    core_rst_n = 1'b1;
    #20;

    // restart and response
    hclk_run = 1'b1;
    cycles = 0;
    while (ahb_hreadyout !== 1'b1 && cycles <= 4 * STOPPED_BUS_CYCLES) begin
      if (ahb_hresp === 1'b1)
        first_error_cycle = 1'b1;
      @(negedge hclk);
      cycles++;
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (cycles > 4 * STOPPED_BUS_CYCLES) begin
      fail($sformatf("bus: %s at %h in flight at the core reset not ended %0d hclk cycles after hclk restarted",
                     kind, address, cycles - 1));

      // a bus reset frees the slave for the next rounds
      hresetn = 1'b0;
      #20;
      @(negedge hclk);
      hresetn = 1'b1;
      repeat (4) @(negedge hclk);
    end else begin
      if (cycles > STOPPED_BUS_CYCLES)
        fail($sformatf("bus: %s at %h in flight at the core reset ended %0d hclk cycles after hclk restarted",
                       kind, address, cycles));
      if (error && !first_error_cycle)
        fail($sformatf("bus: one-cycle ERROR response at %h", address));
      if (!error && first_error_cycle)
        fail($sformatf("bus: ERROR first cycle then OKAY at %h", address));
    end
    for (int p = 0; p < 4; p++)
      tag_idle_required[p] = 1'b0;
  endtask

  task automatic run_stop_core_bus();
    logic [11:0] read_address = port_register(1, P_RX_PERIOD);
    logic [11:0] other_address = port_register(1, P_TX_PERIOD);
    logic [11:0] write_address = port_register(1, P_RX_COLUMN_STEP);
    logic [31:0] value;
    bit error;
    int read_errors = 0;
    int read_old = 0;
    int write_errors = 0;
    int write_kept = 0;
    int cycles;
    int worst_cycles = 0;
    configure(24'd0, 4'h0, 4'h0);
    for (int round = 0; round < 6; round++) begin
      int stop_edges = round % 3;
      real reset_delay = round < 3 ? 0.3 : 5.0;

      // read, after a read of another register
      reg_write(read_address, 32'h0012_3456);
      reg_write(other_address, 32'h0065_4321);
      reg_expect(other_address, 32'h0065_4321, 32'hFFFF_FFFF);
      bus_stop_core_reset(1'b0, read_address, 32'h0, stop_edges, reset_delay, value, error, cycles);
      worst_cycles = cycles > worst_cycles ? cycles : worst_cycles;
      if (cycles <= 4 * STOPPED_BUS_CYCLES) begin
        if (error)
          read_errors++;
        else if (value == 32'h0012_3456)
          read_old++;
        else if (value != 32'h0001_47AE)
          fail($sformatf("round %0d: read of %h in flight at the core reset returned %h", round, read_address, value));
      end
      reg_expect(read_address, 32'h0001_47AE, 32'hFFFF_FFFF);

      // write, read back
      reg_write(write_address, 32'h0001_2345);
      bus_stop_core_reset(1'b1, write_address, 32'h000A_BCDE, stop_edges, reset_delay, value, error, cycles);
      worst_cycles = cycles > worst_cycles ? cycles : worst_cycles;
      reg_read(write_address, value);

      // a write that never ended may or may not have been performed
      if (cycles > 4 * STOPPED_BUS_CYCLES)
        error = 1'b0;
      if (error)
        write_errors++;
      if (value == 32'h000A_BCDE)
        write_kept++;
      if (value != 32'h0000_51EC && error)
        fail($sformatf("round %0d: write in flight at the core reset got ERROR, then %h read back", round, value));
      if (value != 32'h0000_51EC && !error && value != 32'h000A_BCDE)
        fail($sformatf("round %0d: write in flight at the core reset got OKAY, then %h read back", round, value));
      reg_expect(A_ID, 32'h5453_5501, 32'hFFFF_FFFF);
    end
    note($sformatf("reads: %0d ERROR, %0d with the value before the reset; writes: %0d ERROR, %0d kept",
                   read_errors, read_old, write_errors, write_kept));
    note($sformatf("slowest response %0d hclk cycles after hclk restarted", worst_cycles));
  endtask

  // ==========================================================================
  // Run: bus reset against a MATCH write
  // ==========================================================================

  // Writes MATCH, asserts hresetn after reset_edges cycles of its data
  // phase and holds it for 200 ns, longer than any search here, then
  // presents a read in the first cycle after the release.
  task automatic bus_reset_match(input int port, input logic [27:0] key, input int reset_edges);
    logic [31:0] value;
    bit error;
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= port_register(port, P_MATCH);
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= {4'd0, key};
    repeat (reset_edges) @(negedge hclk);
    hresetn = 1'b0;
    repeat (50) begin
      @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'd0)
        fail($sformatf("bus outputs not idle during bus reset: ready %b resp %b data %h",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata));
    end
    hresetn = 1'b1;
    bus_at_negedge(1'b0, A_ID, 32'd0, 3'd2, 2'b10, value, error);
    if (error || value != 32'h5453_5501)
      fail($sformatf("ID read in the first cycle after the bus reset: %h, error %b", value, error));
  endtask

  // Two records share each key, so a MATCH performed once leaves one of
  // them to be found, one performed twice leaves none.
  task automatic run_reset_bus_once();
    int performed = 0;
    configure(24'd0, 4'h0, 4'h1);
    set_lane_modes(0, 1);
    for (int round = 0; round < 6; round++) begin
      int first = lane_frames[4];
      logic [127:0] info;
      logic [127:0] record;
      logic [95:0] stamps [2];
      bit found;
      int left = 0;
      logic [31:0] count;
      reg_read(port_register(0, P_TXFIFO_COUNT), count);
      play_frame(4, S_SINGLE, 8 + round);
      play_frame(4, S_SINGLE, 8 + round);
      wait_lanes();
      drain(60);
      reg_expect(port_register(0, P_TXFIFO_COUNT), count + 32'd2, 32'h1FF);
      info = frame_info[4][first % MAX_FRAMES];

      bus_reset_match(0, {info[15:8], info[7:4], info[31:16]}, round);
      for (int search = 0; search < 3; search++) begin
        match(0, info[31:16], info[7:4], info[15:8], found, record);
        if (!found)
          break;
        if (!fields_match(info, record))
          fail($sformatf("round %0d: record %h, expected fields %h", round, record[31:0], info[31:0]));
        if (left < 2)
          stamps[left] = record[127:32];
        left++;
      end
      case (left)
        0: fail($sformatf("round %0d: MATCH in flight at the bus reset performed twice, no record of seq %h left",
                          round, info[31:16]));
        1: performed++;
        2: if (units_difference(stamps[1], stamps[0]) <= 0)
             fail($sformatf("round %0d: records of seq %h found out of order", round, info[31:16]));
        default: fail($sformatf("round %0d: %0d records of seq %h from two frames", round, left, info[31:16]));
      endcase
    end
    note($sformatf("MATCH in flight at the bus reset performed in %0d of 6 rounds", performed));
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  typedef struct {
    logic [11:0] address;
    int access;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  localparam int RW = 0;
  localparam int RO = 1;
  localparam int WO = 2;
  localparam int RC = 3;

  register_t registers [$];

  task automatic add_register(input logic [11:0] address, input int access, input logic [31:0] reset_value,
                              input logic [31:0] mask);
    register_t entry;
    entry.address = address;
    entry.access = access;
    entry.reset_value = reset_value;
    entry.mask = mask;
    registers.push_back(entry);
  endtask

  task automatic build_register_list();
    add_register(A_ID, RO, 32'h5453_5501, 32'hFFFF_FFFF);
    add_register(A_TOD_PERIOD, RW, 32'h00F0_F0F1, 32'hFFFF_FFFF);
    add_register(A_TOD_RATE_ADJ, RW, 32'h0, 32'hFFFF_FFFF);
    add_register(A_TOD_SET_SEC_HI, RW, 32'h0, 32'h0000_FFFF);
    add_register(A_TOD_SET_SEC_LO, RW, 32'h0, 32'hFFFF_FFFF);
    add_register(A_TOD_SET_NS, RW, 32'h0, 32'hFFFF_FFFF);
    add_register(A_TOD_SET_FRAC, RW, 32'h0, 32'h0000_FFFF);
    add_register(A_TOD_CMD, WO, 32'h0, 32'h0);
    add_register(A_TOD_SNAP_SEC_HI, RO, 32'h0, 32'h0000_FFFF);
    add_register(A_TOD_SNAP_SEC_LO, RO, 32'h0, 32'hFFFF_FFFF);
    add_register(A_TOD_SNAP_NS, RO, 32'h0, 32'hFFFF_FFFF);
    add_register(A_TOD_SNAP_FRAC, RO, 32'h0, 32'h0000_FFFF);
    add_register(A_TOD_STATUS, RO, 32'h0, 32'h0000_0003);
    add_register(A_RELOAD_INTERVAL, RW, 32'h0000_0400, 32'h00FF_FFFF);
    add_register(A_RELOAD_CTRL, RW, 32'h0002_0400, 32'h000F_FFFF);
    add_register(A_AGE_TICK, RW, 32'h0, 32'hFFFF_FFFF);
    for (int p = 0; p < 4; p++) begin
      add_register(port_register(p, P_RX_PERIOD), RW, 32'h0001_47AE, 32'h00FF_FFFF);
      add_register(port_register(p, P_TX_PERIOD), RW, 32'h0001_47AE, 32'h00FF_FFFF);
      add_register(port_register(p, P_RX_COLUMN_STEP), RW, 32'h0000_51EC, 32'h000F_FFFF);
      add_register(port_register(p, P_TX_COLUMN_STEP), RW, 32'h0000_51EC, 32'h000F_FFFF);
      add_register(port_register(p, P_RX_AM_CORRECTION), RW, 32'h0, 32'hFFFF_FFFF);
      add_register(port_register(p, P_TX_AM_CORRECTION), RW, 32'h0, 32'hFFFF_FFFF);
      for (int s = 0; s < 4; s++) begin
        add_register(port_register(p, P_RX_LATENCY + 12'(4 * s)), RW, 32'h0, 32'hFFFF_FFFF);
        add_register(port_register(p, P_TX_LATENCY + 12'(4 * s)), RW, 32'h0, 32'hFFFF_FFFF);
      end
      add_register(port_register(p, P_RX_CFG), RW, 32'h0, 32'h0000_0007);
      add_register(port_register(p, P_TX_CFG), RW, 32'h0, 32'h0000_0007);
      add_register(port_register(p, P_MATCH), WO, 32'h0, 32'h0);
      add_register(port_register(p, P_MATCH_STATUS), RO, 32'h0, 32'h0000_0007);
      for (int w = 0; w < 4; w++)
        add_register(port_register(p, P_MATCH_RECORD + 12'(4 * w)), RO, 32'h0, 32'hFFFF_FFFF);
      add_register(port_register(p, P_TXFIFO_COUNT), RO, 32'h0, 32'h0000_01FF);
      add_register(port_register(p, P_TXFIFO_LOST), RC, 32'h0, 32'h0000_FFFF);
      add_register(port_register(p, P_LOST_FLAGS), RC, 32'h0, 32'hFFFF_FFFF);
    end
  endtask

  task automatic check_snapshot(input logic [127:0] low, input logic [127:0] high, input string what);
    logic [95:0] snap;
    logic [31:0] value;
    reg_write(A_TOD_CMD, 32'h2);
    reg_read(A_TOD_SNAP_SEC_HI, value);
    snap[95:80] = value[15:0];
    if (value[31:16] != 0)
      fail("TOD_SNAP_SEC_HI: unused bits set");
    reg_read(A_TOD_SNAP_SEC_LO, value);
    snap[79:48] = value;
    reg_read(A_TOD_SNAP_NS, value);
    snap[47:16] = value;
    reg_read(A_TOD_SNAP_FRAC, value);
    snap[15:0] = value[15:0];
    if (tod_units(snap) < low || tod_units(snap) > high)
      fail($sformatf("%s: snapshot %h outside its window", what, snap));
  endtask

  task automatic set_registers(input logic [95:0] value);
    reg_write(A_TOD_SET_SEC_HI, {16'd0, value[95:80]});
    reg_write(A_TOD_SET_SEC_LO, value[79:48]);
    reg_write(A_TOD_SET_NS, value[47:16]);
    reg_write(A_TOD_SET_FRAC, {16'd0, value[15:0]});
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    int lost_read = 0;
    logic [95:0] set_value = {48'h0000_0000_0100, 32'd100, 16'h0};
    logic [95:0] west_value = {48'h0000_0000_0055, 32'd999_999_000, 16'h0};
    build_register_list();

    // first access after the bus reset
    @(negedge hclk);
    hresetn = 1'b0;
    #20;
    @(negedge hclk);
    hresetn = 1'b1;
    bus_at_negedge(1'b0, A_ID, 32'd0, 3'd2, 2'b10, value, error);
    if (error || value != 32'h5453_5501)
      fail($sformatf("ID read in the first cycle after the bus reset: %h, error %b", value, error));

    // reset values
    foreach (registers[i])
      if (registers[i].access != WO)
        reg_expect(registers[i].address, registers[i].reset_value, 32'hFFFF_FFFF);

    // access types
    foreach (registers[i]) begin
      register_t entry = registers[i];
      case (entry.access)
        RW: begin
          reg_write(entry.address, 32'hFFFF_FFFF);
          reg_expect(entry.address, entry.mask, 32'hFFFF_FFFF);
          reg_write(entry.address, 32'h5A5A_A5A5);
          reg_expect(entry.address, 32'h5A5A_A5A5 & entry.mask, 32'hFFFF_FFFF);
          reg_write(entry.address, entry.reset_value);
          reg_expect(entry.address, entry.reset_value, 32'hFFFF_FFFF);
        end
        RO, RC: begin
          reg_error(1'b1, entry.address, 3'd2);
          reg_expect(entry.address, entry.reset_value, 32'hFFFF_FFFF);
        end
        default: reg_error(1'b0, entry.address, 3'd2);
      endcase
    end

    // sizes, unmapped and unaligned addresses
    reg_write(A_TOD_SET_NS, 32'h0000_1111);
    for (int i = 0; i < 4; i++) begin
      logic [2:0] sizes [4] = '{3'd0, 3'd1, 3'd3, 3'd4};
      reg_error(1'b0, A_ID, sizes[i]);
      reg_error(1'b1, A_TOD_SET_NS, sizes[i]);
    end
    reg_expect(A_TOD_SET_NS, 32'h0000_1111, 32'hFFFF_FFFF);
    for (int i = 0; i < 17; i++) begin
      logic [11:0] holes [17] = '{12'h004, 12'h008, 12'h00C, 12'h018, 12'h01C, 12'h048, 12'h04C, 12'h05C,
                                  12'h060, 12'h0FC, 12'h164, 12'h1FC, 12'h264, 12'h3A0, 12'h464, 12'h500, 12'hFFC};
      reg_error(1'b0, holes[i], 3'd2);
      reg_error(1'b1, holes[i], 3'd2);
    end
    reg_error(1'b0, 12'h001, 3'd2);
    reg_error(1'b1, 12'h02A, 3'd2);
    reg_error(1'b0, 12'h15B, 3'd2);

    // IDLE and BUSY do nothing, SEQ is a transfer
    bus(1'b1, A_TOD_SET_NS, 32'h0000_2222, 3'd2, 2'b00, unused, error);
    if (error) fail("IDLE transfer got ERROR");
    bus(1'b1, A_TOD_SET_NS, 32'h0000_3333, 3'd2, 2'b01, unused, error);
    if (error) fail("BUSY transfer got ERROR");
    reg_expect(A_TOD_SET_NS, 32'h0000_1111, 32'hFFFF_FFFF);
    bus(1'b1, A_TOD_SET_NS, 32'h0000_4444, 3'd2, 2'b11, unused, error);
    if (error) fail("SEQ transfer got ERROR");
    reg_expect(A_TOD_SET_NS, 32'h0000_4444, 32'hFFFF_FFFF);

    // a search of an empty FIFO, done stays set
    reg_write(port_register(2, P_MATCH), 32'h0123_4567);
    drain(40);
    reg_expect(port_register(2, P_MATCH_STATUS), 32'h2, 32'hFFFF_FFFF);
    reg_expect(port_register(2, P_MATCH_STATUS), 32'h2, 32'hFFFF_FFFF);

    // the master counts from zero after the core reset and is not valid
    check_snapshot(128'd0, tod_units({48'd0, 32'd1_000_000, 16'd0}), "before any load or set");
    reg_expect(A_TOD_STATUS, 32'h0, 32'hFFFF_FFFF);

    // bus set, snapshot, and both in one write
    reg_write(A_TOD_PERIOD, TOD_PERIOD_BENCH);
    set_registers(set_value);
    reg_write(A_TOD_CMD, 32'h1);
    reg_expect(A_TOD_STATUS, 32'h1, 32'hFFFF_FFFF);
    check_snapshot(tod_units(set_value), tod_units(set_value) + 128'(longint'(2000) * 65536), "after set");
    set_registers({48'h0000_0000_0200, 32'd0, 16'h0});
    reg_write(A_TOD_CMD, 32'h3);
    begin
      logic [95:0] snap;
      reg_read(A_TOD_SNAP_SEC_LO, value);
      if (value != 32'h100)
        fail($sformatf("set and snapshot in one write: snapshot seconds %h, expected the value count_before the set", value));
    end
    check_snapshot(tod_units({48'h200, 32'd0, 16'h0}), tod_units({48'h200, 32'd0, 16'h0}) + 128'(longint'(2000) * 65536),
                   "after the second set");

    // west load against a bus set in the same cycle: the west load wins
    set_registers({48'h0000_0000_0300, 32'd0, 16'h0});
    background_delay = 150;
    background_value = west_value;
    start_background(ACT_WEST_HOLD);
    repeat (4) @(posedge hclk);
    reg_write(A_TOD_CMD, 32'h1);
    wait_background();
    reg_expect(A_TOD_STATUS, 32'h3, 32'hFFFF_FFFF);
    reg_expect(A_TOD_STATUS, 32'h1, 32'hFFFF_FFFF);
    check_snapshot(tod_units(west_value), tod_units(west_value) + 128'(longint'(2000) * 65536), "after west load");

    // clear-on-read keeps every event: tags with lost set while LOST_FLAGS is read
    configure(24'd0, 4'b0001, 4'b0000);
    set_lane_modes(0, 1);
    lane_lost_mode[0] = 1;
    latency_check[0] = 1'b0;
    lane_drop_mode[0] = 1'b1;
    play_frames(0, S_FILL, 0, 200);
    background_delay = 12;
    start_background(ACT_READY_ROUNDS);
    while (background_action != ACT_NONE) begin
      reg_read(port_register(0, P_LOST_FLAGS), value);
      lost_read += int'(value[15:0]);
    end
    reg_read(port_register(0, P_LOST_FLAGS), value);
    lost_read += int'(value[15:0]);
    note($sformatf("%0d tags with lost taken, %0d counted by reads", tags_lost_flag[0], lost_read));
    if (tags_lost_flag[0] == 0)
      fail("no tag with lost set: the FIFO never overflowed");
    if (lost_read != tags_lost_flag[0])
      fail($sformatf("LOST_FLAGS reads sum to %0d, %0d tags with lost taken", lost_read, tags_lost_flag[0]));
    lost_across_disable();
  endtask

  // Results of rx port 1 dropped at a full crossing FIFO, then a disable, a
  // configuration write and an enable: the first result after the enable
  // still carries lost, because only the direction's reset clears it.
  task automatic lost_across_disable();
    logic [31:0] disabled = {29'd0, 2'(lane_speed[1]), 1'b0};
    logic [31:0] enabled = {29'd0, 2'(lane_speed[1]), 1'b1};
    logic [31:0] value;
    int first;
    int taken_before;
    int held;
    wait_lanes();
    drain(100);
    program_port(1, 1'b1, 1'b0);
    reg_expect(port_register(1, P_LOST_FLAGS), 32'd0, 32'hFFFF_FFFF);

    // results held with ready low, the rest dropped
    @(negedge core_clk);
    rx_tag_ready[1] <= 1'b0;
    latency_check[1] = 1'b0;
    lane_drop_mode[1] = 1'b1;
    first = lane_frames[1];
    play_frames(1, S_FILL, 100, 16);
    wait_lanes();
    drain(60);

    // disable, take the held tags, then a configuration write
    reg_write(port_register(1, P_RX_CFG), disabled);
    taken_before = tags_taken[1];
    @(negedge core_clk);
    rx_tag_ready[1] <= 1'b1;
    drain(40);
    held = tags_taken[1] - taken_before;
    note($sformatf("rx port 1: %0d of %0d results held with ready low", held, lane_frames[1] - first));
    if (held >= lane_frames[1] - first)
      fail($sformatf("rx port 1: all %0d results held, none dropped", held));
    reg_write(port_register(1, P_RX_COLUMN_STEP), {12'd0, lane_column_step[1]});

    // enable and two frames
    reg_write(port_register(1, P_RX_CFG), enabled);
    repeat (4) @(posedge rx_clk[1]);
    lane_drop_mode[1] = 1'b0;
    lane_lost_mode[1] = 3;
    latency_check[1] = 1'b1;
    play_frames(1, S_FILL, 130, 2);
    wait_lanes();
    drain(60);
    check_all_tagged(1);
    if (lane_lost_mode[1] != 0)
      fail("rx port 1: no result after the enable");
    reg_read(port_register(1, P_LOST_FLAGS), value);
    if (value[15:0] != 16'd1)
      fail($sformatf("rx port 1: LOST_FLAGS counts %0d tags with lost after the enable, expected 1", value[15:0]));
  endtask

  // Each run is its own process, which keeps every generated coroutine small.
  int run_index = -1;
  bit run_finished = 1'b0;

  // The stopped-clock cases follow the reset run of their domain, because
  // sign-off takes at most twelve runs.
  initial begin wait (run_index == 0);  run_workload();     run_finished = 1'b1; end
  initial begin wait (run_index == 1);  run_deep_stacks();  run_finished = 1'b1; end
  initial begin wait (run_index == 2);  run_gate_idle();    run_finished = 1'b1; end
  initial begin wait (run_index == 3);  run_reset_rx();     run_stop_core_rx(); run_finished = 1'b1; end
  initial begin wait (run_index == 4);  run_reset_tx();     run_stop_core_tx(); run_finished = 1'b1; end
  initial begin wait (run_index == 5);  run_reset_core();   run_finished = 1'b1; end
  initial begin wait (run_index == 6);  run_reset_bus();    run_stop_core_bus(); run_reset_bus_once(); run_finished = 1'b1; end
  initial begin wait (run_index == 7);  run_match();        run_finished = 1'b1; end
  initial begin wait (run_index == 8);  run_tod_accuracy(); run_finished = 1'b1; end
  initial begin wait (run_index == 9);  run_window_cut();   run_finished = 1'b1; end
  initial begin wait (run_index == 10); run_burst();        run_finished = 1'b1; end
  initial begin wait (run_index == 11); run_registers();    run_finished = 1'b1; end
  initial begin wait (run_index == 12); run_stop_core_rx();  run_finished = 1'b1; end
  initial begin wait (run_index == 13); run_stop_core_tx();  run_finished = 1'b1; end
  initial begin wait (run_index == 14); run_stop_core_bus(); run_finished = 1'b1; end
  initial begin wait (run_index == 15); run_reset_bus_once(); run_finished = 1'b1; end

  initial begin
    real period_ns;
    int index;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("period_ns=%f", period_ns))
      note($sformatf("period_ns %0.3f given, core clock runs at %0.3f ns", period_ns, real'(CORE_PERIOD_FS) / 1.0e6));
    case (test_name)
      "workload":     index = 0;
      "deep_stacks":  index = 1;
      "gate_idle":    index = 2;
      "reset_rx":     index = 3;
      "reset_tx":     index = 4;
      "reset_core":   index = 5;
      "reset_bus":    index = 6;
      "match":        index = 7;
      "tod_accuracy": index = 8;
      "window_cut":   index = 9;
      "burst":        index = 10;
      "registers":    index = 11;
      "stop_core_rx": index = 12;
      "stop_core_tx": index = 13;
      "stop_core_bus": index = 14;
      "reset_bus_once": index = 15;
      default:        index = -1;
    endcase
    load_vectors();
    reset_all();
    if (index < 0)
      fail({"unknown test ", test_name});
    else begin
      run_index = index;
      wait (run_finished);
    end
    finish_bench();
  end

  // watchdog
  initial begin
    #60000;
    fail("watchdog: run did not finish in 60 us");
    finish_bench();
  end

endmodule
