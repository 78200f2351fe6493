# ============================================================================
# tsu_tile.func.sdc
# Tile constraints, functional mode
# ============================================================================

# Times in ps, capacitance in fF. The file is read before and after the clock
# tree (::clock_tree_built set to 1 by the flow and by sign-off).

set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ============================================================================
# Clocks
# ============================================================================

# core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]

# receive clocks, one per port
foreach port_index {0 1 2 3} {
  create_clock -name rx_clk_$port_index -period 1280 [get_ports rx_clk_$port_index]
  set_clock_uncertainty -setup 38.4 [get_clocks rx_clk_$port_index]
}

# transmit clock
create_clock -name tx_clk -period 1280 [get_ports tx_clk]
set_clock_uncertainty -setup 38.4 [get_clocks tx_clk]

# bus clock
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]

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

# Functional mode: scan shift is off, and every clock gate follows its enable.
# The flow leaves scan_en free (TSU_SCAN_EN_FREE), so that shift paths get
# hold repair as well.
if {![info exists ::env(TSU_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Free in the flow, scan enable is a static test input: bounded by the
  # shortest period, without hold checks. The zero input delay only starts
  # its paths.
  set_input_delay 0 -clock core_clk [get_ports scan_en]
  set_max_delay 941 -ignore_clock_latency -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# The tap input registers sit inside the partitions, which the tile reads by
# their timing views, so the tap budgets count from the clock at each
# partition's clock pin, the latest point of the tree that the tile sees.

# north: receive taps
foreach port_index {0 1 2 3} {
  set rx_taps [get_ports [list rx_tap_data_${port_index}[*] rx_tap_sync_${port_index}[*] \
                            rx_tap_valid_$port_index rx_tap_am_$port_index]]
  set rx_clock [list -clock rx_clk_$port_index -reference_pin [get_pins u_port$port_index/rx_clk]]
  set_input_delay {*}$rx_clock -max 510 $rx_taps
  set_input_delay {*}$rx_clock -min 0 $rx_taps
}

# north: transmit taps
foreach port_index {0 1 2 3} {
  set tx_taps [get_ports [list tx_tap_data_${port_index}[*] tx_tap_sync_${port_index}[*] \
                            tx_tap_valid_$port_index tx_tap_am_$port_index]]
  set tx_clock [list -clock tx_clk -reference_pin [get_pins u_port$port_index/tx_clk]]
  set_input_delay {*}$tx_clock -max 510 $tx_taps
  set_input_delay {*}$tx_clock -min 0 $tx_taps
}

# south: rx tag streams
set core_clock [at_mean_arrival core_clk]
set tag_outputs [get_ports {rx_tag_data_*[*] rx_tag_valid_*}]
set_output_delay {*}$core_clock -max 380 $tag_outputs
set_output_delay {*}$core_clock -min 0 $tag_outputs
set tag_ready [get_ports rx_tag_ready_*]
set_input_delay {*}$core_clock -max 380 $tag_ready
set_input_delay {*}$core_clock -min 0 $tag_ready

# west: time-of-day load
set tod_load [get_ports {tod_load_value[*] tod_load_strobe}]
set_input_delay {*}$core_clock -max 520 $tod_load
set_input_delay {*}$core_clock -min 0 $tod_load

# east: AHB-Lite
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                           ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$bus_clock -max 2000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 2000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# ============================================================================
# Scan ports
# ============================================================================

# The chains shift only in shift mode, which times these ports at 2.0 ns.
# Here scan_in still reaches each chain's first scan input and the last flop
# still drives scan_out, so both are bounded by the shortest period from the
# flop's clock pin, without hold checks. The zero port delays only start and
# end their paths.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay 0 -clock core_clk $scan_inputs
set_output_delay 0 -clock core_clk $scan_outputs
set_max_delay 941 -ignore_clock_latency -from $scan_inputs
set_max_delay 941 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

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
# clocks is bounded by the shortest period and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
