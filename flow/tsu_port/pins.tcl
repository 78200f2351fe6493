# ==============================================================================
# pins.tcl: tsu_port pins by edge and group
# ==============================================================================

# ORFS sources this inside a procedure, so the shared values live in a namespace.
namespace eval port_pins {
  variable block      [ord::get_db_block]
  variable die_width  [ord::dbu_to_microns [[$block getDieArea] dx]]
  variable die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

  # Every signal pin is on M5, centred on an M5 track.
  variable pin_layer    M5
  variable track_offset 0.012
  variable track_pitch  0.048
  variable pin_size     {0.024 0.240}
}

# Ports of one group, bus bits in index order.
proc port_pins::ports_like {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  set keyed [lmap name $found {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} { list $base $index $name } else { list $name -1 $name }
  }]
  set ordered [lsort -integer -index 1 $keyed]
  set ordered [lsort -index 0 $ordered]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Spreads the pins evenly over [from, to] um on one edge, one track apart at least.
proc port_pins::place_row {names edge from to} {
  variable pin_layer
  variable track_offset
  variable track_pitch
  variable pin_size
  variable die_height
  set count [llength $names]
  if {!$count} { return }
  set first_track [expr {int(ceil(($from - $track_offset) / $track_pitch))}]
  set last_track  [expr {int(floor(($to - $track_offset) / $track_pitch))}]
  set step [expr {double($last_track - $first_track) / $count}]
  if {$step < 1.0} {
    utl::error FLW 901 "[llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set depth [lindex $pin_size 1]
  set y [expr {$edge eq "north" ? $die_height - $depth / 2 : $depth / 2}]
  set index 0
  foreach name $names {
    set track [expr {$first_track + int(floor(($index + 0.5) * $step))}]
    set x [expr {$track_offset + $track * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# A tap word, column by column with each column's sync header beside its data,
# and the clock, reset and word flags between columns 1 and 2.
proc port_pins::tap_order {prefix} {
  set names {}
  for {set column 0} {$column < 4} {incr column} {
    if {$column == 2} {
      lappend names ${prefix}_tap_valid ${prefix}_tap_am ${prefix}_rst_n ${prefix}_clk
    }
    lappend names "${prefix}_tap_sync\[[expr {2 * $column}]\]" "${prefix}_tap_sync\[[expr {2 * $column + 1}]\]"
    for {set bit [expr {64 * $column}]} {$bit < 64 * ($column + 1)} {incr bit} {
      lappend names "${prefix}_tap_data\[$bit\]"
    }
  }
  return $names
}

namespace eval port_pins {

  # ------------------------------------------------------------------------------
  # North edge: receive taps over the west half, transmit taps over the east half
  # ------------------------------------------------------------------------------
  set half [expr {$die_width / 2.0}]
  set edge_gap 1.0
  set centre_gap 1.0

  place_row [tap_order rx] north $edge_gap [expr {$half - $centre_gap}]
  place_row [tap_order tx] north [expr {$half + $centre_gap}] [expr {$die_width - $edge_gap}]

  # ------------------------------------------------------------------------------
  # South edge: rx tags, core, configuration, time of day and scan, tx records
  # ------------------------------------------------------------------------------
  set rx_tags [ports_like {rx_tag_data* rx_tag_valid rx_tag_ready}]
  set tx_recs [ports_like {tx_rec_data* tx_rec_valid tx_rec_ready}]

  # Receive configuration on the west side of the middle, transmit on the east,
  # with the clocks, time of day and shared fields in the centre and the scan
  # ports beside them.
  set rx_cfg  [ports_like {cfg_rx_*}]
  set tx_cfg  [ports_like {cfg_tx_*}]
  set scan_west {}
  set scan_east {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    if {$chain < 8} { lappend scan_west {*}$pair } else { lappend scan_east {*}$pair }
  }
  set centre [concat [ports_like {tod_phase_* tod_rx_* tod_tx_*}] {scan_en core_rst_n core_gate_en core_clk core_gclk} \
    [ports_like {tod_valid tod_value*}]]
  set middle [concat $rx_cfg $scan_west $centre $scan_east $tx_cfg]

  set tag_share 0.26
  place_row $rx_tags south $edge_gap [expr {$tag_share * $die_width}]
  place_row $middle  south [expr {$tag_share * $die_width + $edge_gap}] \
    [expr {(1.0 - $tag_share) * $die_width - $edge_gap}]
  place_row $tx_recs south [expr {(1.0 - $tag_share) * $die_width}] [expr {$die_width - $edge_gap}]

  # ------------------------------------------------------------------------------
  # Every signal port placed
  # ------------------------------------------------------------------------------
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM}} { lappend unplaced [$bterm getName] }
  }
  if {[llength $unplaced]} {
    utl::error FLW 902 "ports without a place: [lrange $unplaced 0 9]"
  }
}
