# ==============================================================================
# clock_cells.tcl: clock buffers and nets placed by script
# ==============================================================================

# Placement grid: site width and row height
set ::clock_site_width 0.054
set ::clock_row_height 0.27

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Centre of the cells that some pins belong to
proc pins_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# New clock cell, placed near a point and legalized later
proc trunk_cell {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set x [expr {round(($x - [microns [$master getWidth]] / 2) / $::clock_site_width) * $::clock_site_width}]
  set y [expr {floor($y / $::clock_row_height + 1e-6) * $::clock_row_height}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Buffer from one clock net to a new one, NAME_out: a net may not share its
# name with an instance in the netlist.
proc clock_buffer {master_name name x y input} {
  set buffer [trunk_cell $master_name $name $x $y]
  set net [clock_net ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Sinks to the nearest of some points: {point_name {x y} ...} -> dict of lists
proc nearest_groups {iterms points} {
  set groups {}
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set nearest ""
    foreach {name point} $points {
      lassign $point point_x point_y
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $name
        set nearest_distance $distance
      }
    }
    dict lappend groups $nearest $iterm
  }
  return $groups
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Sinks split into groups of equal size by location: halved at the median
# of the wider side until no group has more than size sinks, nor spans more
# than max_span um on either side.
proc split_even {iterms size {max_span 1e9}} {
  if {[llength $iterms] < 2} { return [list $iterms] }
  set placed [lmap iterm $iterms { concat [inst_centre [$iterm getInst]] [list $iterm] }]
  set xs [lmap item $placed { lindex $item 0 }]
  set ys [lmap item $placed { lindex $item 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $size && max($wide, $high) <= $max_span} { return [list $iterms] }
  set sorted [lsort -real -index [expr {$wide >= $high ? 0 : 1}] $placed]
  set half [expr {[llength $sorted] / 2}]
  set lower [lmap item [lrange $sorted 0 [expr {$half - 1}]] { lindex $item 2 }]
  set upper [lmap item [lrange $sorted $half end] { lindex $item 2 }]
  return [concat [split_even $lower $size $max_span] [split_even $upper $size $max_span]]
}

# Leaf buffers on a gate's or branch's net: its sinks split by location into
# groups of equal size, at most ::leaf_size and at most max_span um across,
# one ::leaf_master buffer at each group's centre, named PREFIX_leaf_N with N
# counted in ::leaf_count.
proc add_leaves {net prefix {max_span 1e9}} {
  set sinks [lmap iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else { continue }
  }]
  set groups [split_even $sinks $::leaf_size $max_span]
  foreach members $groups {
    lassign [pins_centre $members] x y
    set leaf [clock_buffer $::leaf_master ${prefix}_leaf_$::leaf_count $x $y $net]
    move_sinks $members [[$leaf findITerm Y] getNet]
    incr ::leaf_count
  }
  return [llength $groups]
}
