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
