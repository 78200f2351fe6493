# ============================================================================
# tap_delay.tcl
# Hold delay cells in front of the partitions' tap pins
# ============================================================================

# Sourced by post_cts.tcl once the tree is balanced and the SDC read again.
# The tap budgets count from the clock at the partition pin, while the tap
# input registers are clocked about 100 ps later inside the partition. Every
# tap pin therefore needs about 60 ps more delay at the fast corner than its
# port buffer gives. Hold repair would build that from its one hold buffer in
# long chains, so each pin gets HB4 delay cells here, placed in the band above
# its partition, and repair only trims what is left.

global plan
source $::env(TILE_FLOW)/plan.tcl

set block [ord::get_db_block]
set tap_cell    HB4xp67_ASAP7_75t_R
set tap_step    36.0
# Tap paths lost at most 5.1 ps between the flow's estimate and sign-off in
# release 1.0 (runs/hold_margin_1.0.txt), so the chains are built to 6 ps
# and not to the repair margin.
set tap_target  6.0
set band_y      [expr {$plan(strip_height) + $plan(partition_height) + $plan(tap_band) / 2}]

# Tap pins of the four partitions
set tap_pins {}
foreach partition [get_cells -filter "ref_name == tsu_port" *] {
  foreach pattern {rx_tap_* tx_tap_*} {
    lappend tap_pins {*}[get_pins [get_full_name $partition]/$pattern]
  }
}
if {[llength $tap_pins] != 2128} {
  error "found [llength $tap_pins] tap pins on the partitions, not 2128"
}

set inserted 0
for {set pass 1} {$pass <= 3} {incr pass} {
  estimate_parasitics -placement
  set short {}
  foreach pin $tap_pins {
    set slack [get_property $pin slack_min]
    if {$slack < $tap_target} {
      lappend short $pin [expr {int(ceil(($tap_target - $slack) / $tap_step))}]
    }
  }
  set added 0
  foreach {pin count} $short {
    regexp {^([^/]+)/(.+)$} [get_full_name $pin] -> inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $tap_cell -load_pins [list $pin] -location [list $x $band_y] \
        -buffer_name tap_delay_$inserted -net_name tap_delay_${inserted}_out
      incr inserted
      incr added
    }
  }
  puts [format "tap delay pass %d: %d pins short of %.0f ps, %d cells added" \
          $pass [expr {[llength $short] / 2}] $tap_target $added]
  if {!$added} break
}
puts "tap delay: $inserted cells in all"
set_dont_touch [get_cells tap_delay_*]
