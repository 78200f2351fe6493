# ==============================================================================
# clock_roots.tcl: port clock branches at the level of the bank gates
# ==============================================================================

# Each port clock pin drives its bank gates and, for the flops that no gate
# clocks, branch buffers of about the gate's delay. A gate so stands in place
# of a buffer stage, and gated and free flops see the same number of stages.
# The free flops are split by location into groups about the size of a bank.
# A root buffer drives the gates and the branch buffers, and the tree
# builder grows one tree on each gate's and branch's net.

source $::env(COMMON_FLOW)/clock_cells.tcl

set block [ord::get_db_block]
set branch_master BUFx2_ASAP7_75t_L
set root_master   BUFx24_ASAP7_75t_L
set branch_size   120
set tree_nets     {}

# Group centres: start from points spread along x, then move each to the
# centroid of its nearest sinks
proc branch_points {iterms count name} {
  set sorted [lsort -real -index 0 [lmap iterm $iterms {inst_centre [$iterm getInst]}]]
  set points {}
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {int(($index + 0.5) * [llength $sorted] / $count)}]
    lappend points ${name}_branch_$index [lindex $sorted $position]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set groups [nearest_groups $iterms $points]
    set points {}
    dict for {point members} $groups {
      lappend points $point [pins_centre $members]
    }
  }
  return $points
}

foreach clock_port {rx_clk tx_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set gates 0
  set free {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # A bank gate drives the root of its tree across the bank, which the
      # wrapper's ICGx1 does about 10 ps slower than an ICGx2.
      if {[regexp {^ICGx1_(ASAP7_75t_\w+)$} $master -> library]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_$library]
      }
      # It moves to the centre of its flops, so that its own output net is
      # short; the root buffer's strong drive takes the longer input.
      set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else { continue }
      }]
      lassign [pins_centre $sinks] x y
      set width [microns [[$inst getMaster] getWidth]]
      $inst setLocation [ord::microns_to_dbu [expr {round(($x - $width / 2) / $::clock_site_width) * $::clock_site_width}]] \
        [ord::microns_to_dbu [expr {floor($y / $::clock_row_height) * $::clock_row_height}]]
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
      incr gates
    } else {
      lappend free $iterm
    }
  }

  set count [expr {max(1, int(round([llength $free] / double($branch_size))))}]
  set points [branch_points $free $count $clock_port]
  dict for {point members} [nearest_groups $free $points] {
    lassign [dict get $points $point] x y
    set buffer [clock_buffer $branch_master $point $x $y $net]
    move_sinks $members [[$buffer findITerm Y] getNet]
    lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
    puts [format "%-18s flops %4d at %7.2f %7.2f" $point [llength $members] $x $y]
  }

  # One root buffer at the centre of the gates and branches drives them all,
  # so that each stands one stage below the pin.
  set heads [$net getITerms]
  lassign [pins_centre $heads] root_x root_y
  set root [clock_buffer $root_master ${clock_port}_root $root_x $root_y $net]
  move_sinks $heads [[$root findITerm Y] getNet]
  puts "$clock_port: $gates bank gates, [llength $free] free flops in $count branches"
}

# Core clock pins
foreach clock_port {core_clk core_gclk} {
  lappend tree_nets [[[$block findBTerm $clock_port] getNet] getName]
}

# Only the listed nets get trees. The tree builder splits the list at
# spaces and reads each name as stored, escaped brackets included, so the
# names go in as one braced word.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets \{[join $tree_nets { }]\}"
