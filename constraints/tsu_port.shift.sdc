# ==============================================================================
# tsu_port.shift.sdc: port partition, scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 5000.0

create_clock -name rx_clk    -period $shift_period [get_ports rx_clk]
create_clock -name tx_clk    -period $shift_period [get_ports tx_clk]
create_clock -name core_clk  -period $shift_period [get_ports core_clk]
create_clock -name core_gclk -period $shift_period [get_ports core_gclk]

# Generated clocks behind the clock gates (a gate's test enable is held at 1)
source [file join [file dirname [info script]] clock_gates.tcl]

set_clock_uncertainty -setup 150.0 [all_clocks]
set_clock_uncertainty -hold  8.0   [all_clocks]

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
# Scan enable is held high: every scan flop shifts.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each scan port is timed against the clock of its chain's end flop.
source [file join [file dirname [info script]] scan_ports.tcl]

foreach port [get_ports {scan_in[*]}] {
  set edge [at_mean_arrival [scan_port_clock $port core_clk]]
  set_input_delay {*}$edge -max 2000.0 $port
  set_input_delay {*}$edge -min 0.0    $port
}
foreach port [get_ports {scan_out[*]}] {
  set edge [at_mean_arrival [scan_port_clock $port core_clk]]
  set_output_delay {*}$edge -max 2000.0 $port
  set_output_delay {*}$edge -min 0.0    $port
}

# ------------------------------------------------------------------------------
# Receive and transmit taps
# ------------------------------------------------------------------------------
set rx_taps [get_ports {rx_tap_data[*] rx_tap_sync[*] rx_tap_valid rx_tap_am}]
set rx_edge [at_mean_arrival rx_clk]
set_input_delay {*}$rx_edge -max 540.0 $rx_taps
set_input_delay {*}$rx_edge -min 0.0   $rx_taps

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
set_output_delay {*}$gclk_edge -max 470.5 $tx_recs
set_output_delay {*}$gclk_edge -min 0.0   $tx_recs
set_input_delay  {*}$gclk_edge -max 470.5 [get_ports tx_rec_ready]
set_input_delay  {*}$gclk_edge -min 0.0   [get_ports tx_rec_ready]

set clk_edge [at_mean_arrival core_clk]
set_output_delay {*}$clk_edge -max 470.5 [get_ports core_gate_en]
set_output_delay {*}$clk_edge -min 0.0   [get_ports core_gate_en]

# ------------------------------------------------------------------------------
# Asynchronous inputs
# ------------------------------------------------------------------------------
set crossing_bound 941.0

# Configuration, time of day and raw resets are asynchronous to the port
# clocks here too: bounded by the functional core period, without hold checks,
# with the tile's half of the bound as the input delay, as in the functional
# mode.
set async_inputs [get_ports {cfg_* tod_value[*] tod_valid tod_phase_* tod_*_step tod_*_toggle
                             rx_rst_n tx_rst_n core_rst_n}]
set_input_delay {*}$clk_edge -max [expr {$crossing_bound / 2}] $async_inputs
set_input_delay {*}$clk_edge -min 0.0                          $async_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Reload acknowledges, as in the functional mode
set ack_outputs [get_ports {tod_rx_ack tod_tx_ack}]
set_output_delay {*}[at_mean_arrival rx_clk] -max [expr {$crossing_bound / 2}] [get_ports tod_rx_ack]
set_output_delay {*}[at_mean_arrival rx_clk] -min 0.0                          [get_ports tod_rx_ack]
set_output_delay {*}[at_mean_arrival tx_clk] -max [expr {$crossing_bound / 2}] [get_ports tod_tx_ack]
set_output_delay {*}[at_mean_arrival tx_clk] -min 0.0                          [get_ports tod_tx_ack]
set_max_delay $crossing_bound -ignore_clock_latency -to $ack_outputs
set_false_path -hold -to $ack_outputs

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
set core_clocks [get_clocks {core_clk core_gclk}]

# No chain crosses a domain. The functional crossings (FIFO Gray pointers and
# words, pointer synchronizers) keep the bound of the functional mode, without
# hold checks, because the tester's clocks are not balanced between domains.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to $core_clocks
set_false_path -hold -from [get_clocks rx_clk] -to $core_clocks

# Transmit FIFO write side to core, as for receive.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tx_clk] -to $core_clocks
set_false_path -hold -from [get_clocks tx_clk] -to $core_clocks

# Core to both FIFO write sides: Gray read pointers into their synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_clocks -to [get_clocks {rx_clk tx_clk}]
set_false_path -hold -from $core_clocks -to [get_clocks {rx_clk tx_clk}]
