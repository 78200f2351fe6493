# ==============================================================================
# tsu_port.func.sdc: port partition, functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set rx_period   1280.0
set tx_period   1280.0
set core_period 941.0

create_clock -name rx_clk    -period $rx_period   [get_ports rx_clk]
create_clock -name tx_clk    -period $tx_period   [get_ports tx_clk]
create_clock -name core_clk  -period $core_period [get_ports core_clk]

# core_gclk is the tile's gated copy of core_clk, with the same waveform, so
# paths between the two are timed as synchronous.
create_clock -name core_gclk -period $core_period [get_ports core_gclk]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
foreach {clock period} [list rx_clk $rx_period tx_clk $tx_period core_clk $core_period core_gclk $core_period] {
  set_clock_uncertainty -setup [expr {ceil($period * 0.3) / 10.0}] [get_clocks $clock]
  set_clock_uncertainty -hold  8.0 [get_clocks $clock]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Scan enable is held low in this mode. The flow leaves it free so that the
# shift paths get hold repair as well.
if {![info exists ::env(TSU_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Free in the flow, scan enable is a static test input: bounded by the
  # shortest period, without hold checks. The zero input delay only starts
  # its paths.
  set_input_delay 0.0 -clock core_clk [get_ports scan_en]
  set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Receive taps
# ------------------------------------------------------------------------------
set rx_taps [get_ports {rx_tap_data[*] rx_tap_sync[*] rx_tap_valid rx_tap_am}]
set rx_edge [at_mean_arrival rx_clk]
set_input_delay {*}$rx_edge -max 540.0 $rx_taps
set_input_delay {*}$rx_edge -min 0.0   $rx_taps

# ------------------------------------------------------------------------------
# Transmit taps
# ------------------------------------------------------------------------------
set tx_taps [get_ports {tx_tap_data[*] tx_tap_sync[*] tx_tap_valid tx_tap_am}]
set tx_edge [at_mean_arrival tx_clk]
set_input_delay {*}$tx_edge -max 540.0 $tx_taps
set_input_delay {*}$tx_edge -min 0.0   $tx_taps

# ------------------------------------------------------------------------------
# Core side
# ------------------------------------------------------------------------------
set gclk_edge [at_mean_arrival core_gclk]

set rx_tags [get_ports {rx_tag_data[*] rx_tag_valid}]
set_output_delay {*}$gclk_edge -max 500.0 $rx_tags
set_output_delay {*}$gclk_edge -min 0.0   $rx_tags
set_input_delay  {*}$gclk_edge -max 500.0 [get_ports rx_tag_ready]
# The tile drives rx_tag_ready from its own input port through two buffers,
# so it reaches the partition about as early as the clock reaches the
# core_gclk pin, not the partition's mean arrival: 17 ps after the pin and
# about 55 ps before the mean arrival (71.9 ps) at FF on the first gated
# tile's global routes. With a minimum of 0 the view asked 47 ps of hold
# at the pin, and the tile could not add it without a setup miss (32.5 ps
# of setup slack at SS on the same wire). The minimum here is 70 ps before
# the mean arrival, so the delay goes inside, on the short paths only.
set_input_delay  {*}$gclk_edge -min -70.0 [get_ports rx_tag_ready]

set tx_recs [get_ports {tx_rec_data[*] tx_rec_valid}]
set_output_delay {*}$gclk_edge -max [expr {$core_period / 2}] $tx_recs
set_output_delay {*}$gclk_edge -min 0.0                       $tx_recs
set_input_delay  {*}$gclk_edge -max [expr {$core_period / 2}] [get_ports tx_rec_ready]
set_input_delay  {*}$gclk_edge -min 0.0                       [get_ports tx_rec_ready]

# The gate enable crosses the strip to the port gate, which sits ahead of the
# regional tree, so it gets half the period.
set clk_edge [at_mean_arrival core_clk]
set_output_delay {*}$clk_edge -max [expr {$core_period / 2}] [get_ports core_gate_en]
set_output_delay {*}$clk_edge -min 0.0                       [get_ports core_gate_en]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
set crossing_bound $core_period

# A direction takes its configuration only while its synchronized enable is
# high, when software leaves it unchanged. The time of day, its phase bound
# and shift, valid and step are held 16 core cycles around each change of the
# direction's toggle and captured on the synchronized toggle. A direction
# whose clock restarts may take them while they change, and the further
# reload replaces what it took. The raw resets enter reset synchronizers. So
# each is bounded by the shortest period and has no hold check. The bound is
# shared with the tile: the tile's half (the partition's port budget) stands
# as the input delay, so the partition's own half is what the bound leaves.
set async_inputs [get_ports {cfg_* tod_value[*] tod_valid tod_phase_* tod_*_step tod_*_toggle
                             rx_rst_n tx_rst_n core_rst_n}]
set async_share [expr {$core_period / 2}]
set_input_delay {*}$clk_edge -max $async_share $async_inputs
set_input_delay {*}$clk_edge -min 0.0          $async_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Each direction returns its toggle from a flop of its port clock into a
# synchronizer of the master, with the same shared bound and no hold check.
set_output_delay {*}$rx_edge -max $async_share [get_ports tod_rx_ack]
set_output_delay {*}$rx_edge -min 0.0          [get_ports tod_rx_ack]
set_output_delay {*}$tx_edge -max $async_share [get_ports tod_tx_ack]
set_output_delay {*}$tx_edge -min 0.0          [get_ports tod_tx_ack]
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports {tod_rx_ack tod_tx_ack}]
set_false_path -hold -to [get_ports {tod_rx_ack tod_tx_ack}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
set core_clocks [get_clocks {core_clk core_gclk}]

# Receive FIFO write side to core: Gray write pointer into its three-stage
# synchronizer and the FIFO words, read only under that pointer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to $core_clocks
set_false_path -hold -from [get_clocks rx_clk] -to $core_clocks

# Transmit FIFO write side to core, as for receive.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to $core_clocks
set_false_path -hold -from [get_clocks tx_clk] -to $core_clocks

# Core to both FIFO write sides: Gray read pointers into their three-stage
# synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to [get_clocks {rx_clk tx_clk}]
set_false_path -hold -from $core_clocks -to [get_clocks {rx_clk tx_clk}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------
# Each chain holds the flops of one clock domain, so each scan port is timed
# against the clock of the flop at its end of the chain, with half the core
# period as its budget. A port that reaches no flop yet (an unstitched netlist)
# is given core_clk.
proc scan_port_clock {port} {
  if {[get_property $port direction] eq "input"} {
    set flops [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set flops [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
      if {![get_property $pin is_register_clock]} continue
      foreach clock [get_property $pin clocks] { return [get_name $clock] }
    }
  }
  return core_clk
}

foreach port [get_ports {scan_in[*]}] {
  set edge [at_mean_arrival [scan_port_clock $port]]
  set_input_delay {*}$edge -max [expr {$core_period / 2}] $port
  set_input_delay {*}$edge -min 0.0                       $port
}
foreach port [get_ports {scan_out[*]}] {
  set edge [at_mean_arrival [scan_port_clock $port]]
  set_output_delay {*}$edge -max [expr {$core_period / 2}] $port
  set_output_delay {*}$edge -min 0.0                       $port
}
