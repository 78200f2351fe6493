# ==============================================================================
# clock_roots.tcl: port clock branches at the level of the bank gates
# ==============================================================================

# Each port clock pin drives its bank gates and, for the flops that no gate
# clocks, branch buffers of a little less than the gate's delay. A gate so stands in place
# of a buffer stage, and gated and free flops see the same number of stages.
# The free flops are split by location into groups about the size of a bank.
# A root buffer drives the gates and the branch buffers, and each gate and
# branch drives leaf buffers of at most 32 flops each (groups of equal size),
# placed at their flops' centre: pin, root, gate or branch, leaf, flop. The tree builder grew two
# buffer levels below each gate instead (a root buffer and up to 16 leaves of
# 8 flops), which put the transmit clock's late end at 248.7 ps at SS inside
# the partition; with the tile's feed of up to 135 ps in front, the far
# partitions' tx_clk insertion would read about 384 ps against the limit of
# 350. The tree builder now builds only the core clocks' trees.

source $::env(COMMON_FLOW)/clock_cells.tcl

set block [ord::get_db_block]
set branch_master BUFx4f_ASAP7_75t_L
set root_master   BUFx24_ASAP7_75t_L
set branch_size   120
set ::leaf_master BUFx12_ASAP7_75t_L
set ::leaf_size   32
set tree_nets     {}
set ::leaf_count  0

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

# split_even and add_leaves: clock_cells.tcl

foreach clock_port {rx_clk tx_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set gates 0
  set free {}
  set head_nets {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      # A bank gate drives the leaf buffers across its bank, about 13 fF: at
      # SS the ICGx5 takes 61 ps with a 47 ps slew there, the wrapper's ICGx1
      # or an ICGx2 73 ps with a 97 ps slew (Liberty tables, 60 ps input
      # slew). The ICGx5's clock pin loads the root no more than the ICGx2's.
      if {[regexp {^ICGx[12]_(ASAP7_75t_\w+)$} $master -> library]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx5_$library]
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
      lappend head_nets [[$inst findITerm GCLK] getNet]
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
    lappend head_nets [[$buffer findITerm Y] getNet]
    puts [format "%-18s flops %4d at %7.2f %7.2f" $point [llength $members] $x $y]
  }

  # Two root buffers, each at the centre of one half of the gates and
  # branches, drive them, so that each stands one stage below the pin. One
  # root for all 33 loads (about 80 fF) gave them a 65 ps slew at SS, which
  # made the gates 80 ps slow.
  set halves [split_even [$net getITerms] [expr {([llength [$net getITerms]] + 1) / 2}]]
  foreach heads $halves side {0 1} {
    lassign [pins_centre $heads] root_x root_y
    set root [clock_buffer $root_master ${clock_port}_root_$side $root_x $root_y $net]
    move_sinks $heads [[$root findITerm Y] getNet]
  }
  set leaves 0
  foreach head $head_nets {
    incr leaves [add_leaves $head $clock_port]
  }
  puts "$clock_port: $gates bank gates, [llength $free] free flops in $count branches, $leaves leaf buffers"
}

# Core clock pins
foreach clock_port {core_clk core_gclk} {
  lappend tree_nets [[[$block findBTerm $clock_port] getNet] getName]
}

# Only the listed nets get trees. The tree builder splits the list at
# spaces and reads each name as stored, escaped brackets included, so the
# names go in as one braced word.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets \{[join $tree_nets { }]\}"
