# ============================================================================
# tsu_tile.shift.sdc
# Tile constraints, scan shift mode
# ============================================================================

# Times in ps, capacitance in fF. The file is read before and after the clock
# tree (::clock_tree_built set to 1 by the flow and by sign-off).

set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

# Every clock pin runs at the shift rate.
set clock_ports {core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk hclk}
foreach clock_port $clock_ports {
  create_clock -name $clock_port -period 5000 [get_ports $clock_port]
}

# Generated clocks behind the clock gates (a gate's test enable is held at 1)
source [file join [file dirname [info script]] clock_gates.tcl]

set_clock_uncertainty -setup 150 [all_clocks]

set_clock_uncertainty -hold 8 [all_clocks]

if {$clock_tree_ready} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Mode
# ============================================================================

# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Scan ports
# ============================================================================

source /opt/signoff/sdc.tcl

# Each chain holds one clock domain, and every clock has the same waveform in
# this mode. The top's own chains, 64 to 79, are timed at both ends against
# the clock of the flop they reach, since the stitching orders the bus
# clock's chain among the core clock's by place. A partition's chains are
# out of sight behind its timing view: their scan inputs are timed against
# the core clock, and each scan output against the clock of its own chain,
# in partition N chains 16N to 16N+7 on rx_clk_N, 16N+8 on the core clock and
# 16N+9 to 16N+15 on tx_clk, as the partition's stitching assigns them.
# Against the core clock, the receive chains' outputs missed hold by the core
# tree's latency.
source [file join [file dirname [info script]] scan_ports.tcl]
set core_clock [at_mean_arrival core_clk]
set transmit_clock [at_mean_arrival tx_clk]
foreach port_index {0 1 2 3} {
  set receive_clock($port_index) [at_mean_arrival rx_clk_$port_index]
}
for {set chain 0} {$chain < 80} {incr chain} {
  set port_index [expr {$chain / 16}]
  set position [expr {$chain % 16}]
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set input_clock $core_clock
  if {$chain >= 64} {
    set input_clock [at_mean_arrival [scan_port_clock $scan_input core_clk]]
    set output_clock [at_mean_arrival [scan_port_clock $scan_output core_clk]]
  } elseif {$position == 8} {
    set output_clock $core_clock
  } elseif {$position < 8} {
    set output_clock $receive_clock($port_index)
  } else {
    set output_clock $transmit_clock
  }
  set_input_delay {*}$input_clock -max 2000 $scan_input
  set_input_delay {*}$input_clock -min 0 $scan_input
  set_output_delay {*}$output_clock -max 2000 $scan_output
  set_output_delay {*}$output_clock -min 0 $scan_output
}

# ============================================================================
# Functional ports
# ============================================================================

# The functional ports carry no data while the chains shift, so they have no
# budget in this mode. They are bounded by the shortest functional period and
# have no hold check. The zero port delays only start and end their paths.
set functional_inputs [get_ports {rx_tap_data_*[*] rx_tap_sync_*[*] rx_tap_valid_* rx_tap_am_*
                                  tx_tap_data_*[*] tx_tap_sync_*[*] tx_tap_valid_* tx_tap_am_*
                                  rx_tag_ready_* tod_load_value[*] tod_load_strobe
                                  ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
                                  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set functional_outputs [get_ports {rx_tag_data_*[*] rx_tag_valid_* ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay 0 -clock core_clk $functional_inputs
set_output_delay 0 -clock core_clk $functional_outputs
set_max_delay 941 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 941 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

set partitions [get_cells * -filter "ref_name == tsu_port"]
proc partition_pins {partitions names} {
  set pins {}
  foreach partition $partitions {
    foreach name $names {
      lappend pins {*}[get_pins -quiet [get_full_name $partition]/$name]
    }
  }
  return $pins
}

# Raw resets are asserted asynchronously and released through a reset
# synchronizer in each domain, so they are bounded by the shortest period and
# have no hold check. The zero input delay only starts their paths.
set raw_resets [get_ports {core_rst_n hresetn rx_rst_n_* tx_rst_n}]
set_input_delay 0 -clock core_clk $raw_resets
set_max_delay 941 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# The 941 ps bound of each asynchronous partition input is shared between the
# levels. The partition's constraints take half of it (470.5 ps) as the input
# delay of the pin, so its timing view carries the partition's part as the
# setup arc of that pin. The bound below, arc included, leaves the tile the
# other half from its own flop or port to the partition pin.

# Inside the partitions the raw resets reach their own reset and peer
# synchronizers, bounded and without hold check as above.
set partition_resets [partition_pins $partitions {rx_rst_n tx_rst_n core_rst_n}]
set_max_delay 941 -ignore_clock_latency -to $partition_resets
set_false_path -hold -to $partition_resets

# A direction takes its configuration only while its synchronized enable is
# high, when software leaves it unchanged, so each configuration pin is
# bounded by the shortest period and has no hold check. Every configuration
# output of tsu_regs comes straight from a flop, so the tile's half is
# buffers and wire.
set partition_config [partition_pins $partitions {cfg_*}]
set_max_delay 941 -ignore_clock_latency -to $partition_config
set_false_path -hold -to $partition_config

# The time-of-day value, its phase bound and shift, valid and each
# direction's step are held 16 core cycles around each change of that
# direction's toggle, which the direction synchronizes before use. A
# direction whose clock restarts may take them while they change, and the
# further reload replaces what it took. They are bounded by the shortest
# period and have no hold check. All come from flops of the master at the
# west end.
set partition_tod [partition_pins $partitions {tod_value[*] tod_valid tod_phase_* tod_*_step tod_*_toggle}]
set_max_delay 941 -ignore_clock_latency -to $partition_tod
set_false_path -hold -to $partition_tod

# Each direction returns its toggle from a port clock flop into a two-stage
# synchronizer of the master, bounded and without hold check like the pins
# above. The partition's view carries its half as the pin's arc.
set partition_ack [partition_pins $partitions {tod_rx_ack tod_tx_ack}]
set_max_delay 941 -ignore_clock_latency -through $partition_ack
set_false_path -hold -through $partition_ack

# The bus bridge carries each access across a four-phase level handshake whose
# request and acknowledge are synchronized on the far side, and the data it
# holds is stable until the handshake completes. Every path between the two
# clocks, the gate outputs' clocks included, is bounded by the shortest
# functional period and has no hold check.
set core_clocks [get_clocks {core_clk gclk_*}]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to $core_clocks
set_max_delay 941 -ignore_clock_latency -from $core_clocks -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to $core_clocks
set_false_path -hold -from $core_clocks -to [get_clocks hclk]
