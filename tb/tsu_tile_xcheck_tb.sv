// ============================================================================
// tsu_tile_xcheck_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module tsu_tile_xcheck_tb;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         hclk = 1'b0;
  logic [3:0]   rx_clk = 4'b0;
  logic         core_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [3:0]   rx_rst_n = 4'b0;
  logic [127:0] rx_tag_data [4];
  logic [3:0]   rx_tag_valid;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [79:0]  scan_out;
  int           failures = 0;
  int           checks = 0;

  // Clocks at the functional periods
  always #0.4705 core_clk = ~core_clk;
  always #0.64   tx_clk = ~tx_clk;
  always #2.0    hclk = ~hclk;
  always #0.641  rx_clk[0] = ~rx_clk[0];
  always #0.639  rx_clk[1] = ~rx_clk[1];
  always #0.642  rx_clk[2] = ~rx_clk[2];
  always #0.638  rx_clk[3] = ~rx_clk[3];

  tsu_tile dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .rx_clk_0        (rx_clk[0]),
    .rx_rst_n_0      (rx_rst_n[0]),
    .rx_tap_data_0   ('0),
    .rx_tap_sync_0   ('0),
    .rx_tap_valid_0  (1'b0),
    .rx_tap_am_0     (1'b0),
    .rx_clk_1        (rx_clk[1]),
    .rx_rst_n_1      (rx_rst_n[1]),
    .rx_tap_data_1   ('0),
    .rx_tap_sync_1   ('0),
    .rx_tap_valid_1  (1'b0),
    .rx_tap_am_1     (1'b0),
    .rx_clk_2        (rx_clk[2]),
    .rx_rst_n_2      (rx_rst_n[2]),
    .rx_tap_data_2   ('0),
    .rx_tap_sync_2   ('0),
    .rx_tap_valid_2  (1'b0),
    .rx_tap_am_2     (1'b0),
    .rx_clk_3        (rx_clk[3]),
    .rx_rst_n_3      (rx_rst_n[3]),
    .rx_tap_data_3   ('0),
    .rx_tap_sync_3   ('0),
    .rx_tap_valid_3  (1'b0),
    .rx_tap_am_3     (1'b0),
    .tx_clk          (tx_clk),
    .tx_rst_n        (tx_rst_n),
    .tx_tap_data_0   ('0),
    .tx_tap_sync_0   ('0),
    .tx_tap_valid_0  (1'b0),
    .tx_tap_am_0     (1'b0),
    .tx_tap_data_1   ('0),
    .tx_tap_sync_1   ('0),
    .tx_tap_valid_1  (1'b0),
    .tx_tap_am_1     (1'b0),
    .tx_tap_data_2   ('0),
    .tx_tap_sync_2   ('0),
    .tx_tap_valid_2  (1'b0),
    .tx_tap_am_2     (1'b0),
    .tx_tap_data_3   ('0),
    .tx_tap_sync_3   ('0),
    .tx_tap_valid_3  (1'b0),
    .tx_tap_am_3     (1'b0),
    .rx_tag_data_0   (rx_tag_data[0]),
    .rx_tag_valid_0  (rx_tag_valid[0]),
    .rx_tag_ready_0  (1'b1),
    .rx_tag_data_1   (rx_tag_data[1]),
    .rx_tag_valid_1  (rx_tag_valid[1]),
    .rx_tag_ready_1  (1'b1),
    .rx_tag_data_2   (rx_tag_data[2]),
    .rx_tag_valid_2  (rx_tag_valid[2]),
    .rx_tag_ready_2  (1'b1),
    .rx_tag_data_3   (rx_tag_data[3]),
    .rx_tag_valid_3  (rx_tag_valid[3]),
    .rx_tag_ready_3  (1'b1),
    .tod_load_value  ('0),
    .tod_load_strobe (1'b0),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (1'b0),
    .ahb_haddr       ('0),
    .ahb_htrans      ('0),
    .ahb_hwrite      (1'b0),
    .ahb_hsize       (3'd2),
    .ahb_hburst      ('0),
    .ahb_hprot       ('0),
    .ahb_hwdata      ('0),
    .ahb_hready      (1'b1),
    .ahb_hrdata      (hrdata),
    .ahb_hreadyout   (hreadyout),
    .ahb_hresp       (hresp),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  // One control output
  task automatic expect_known(input string name, input logic value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      $display("FAIL  %s is %b after reset", name, value);
    end
  endtask

  // Reset, release, settle, check
  initial begin
    #40;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    hresetn = 1'b1;
    rx_rst_n = 4'hf;
    #60;
    for (int port = 0; port < 4; port++) begin
      expect_known($sformatf("rx_tag_valid_%0d", port), rx_tag_valid[port]);
    end
    expect_known("ahb_hreadyout", hreadyout);
    expect_known("ahb_hresp", hresp);
    for (int chain = 0; chain < 80; chain++) begin
      expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    $display("xcheck: %0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

endmodule
