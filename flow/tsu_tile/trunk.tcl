# ============================================================================
# trunk.tcl
# Core clock trunk, regional taps and tree roots
# ============================================================================

# ORFS sources hooks inside a procedure, and the procedures below read the
# plan, so it goes into the global scope.
global plan
source $::env(TILE_FLOW)/plan.tcl

set block [ord::get_db_block]

# Clock wires are estimated on M5, between the leaves on the lower layers and
# the trunk on the upper ones.
set_wire_rc -clock -layer M5

source $::env(COMMON_FLOW)/clock_cells.tcl

# ============================================================================
# Keep-out
# ============================================================================

# The blockages that clock_sites.tcl left along the trunk path are hard, so
# they are removed before the trunk buffers go in.
set keep_out [list \
  [list $plan(trunk_x0) $plan(core_y0) $plan(trunk_x1) $plan(trunk_y1)] \
  [list $plan(trunk_x1) $plan(trunk_y0) $plan(core_x1) $plan(trunk_y1)]]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach area $keep_out {
    lassign [lmap value $area {ord::microns_to_dbu $value}] x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbBlockage_destroy $blockage
      incr removed
      break
    }
  }
}
if {!$removed} {
  error "no trunk keep-out found"
}
puts "trunk keep-out: $removed blockages removed, [llength [$block getBlockages]] left"

# ============================================================================
# SRAM clock pins
# ============================================================================

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops that they talk to. Their clock pins are taken off
# here and joined to the register tree of their gate after the tree is built.
# The net each one leaves is kept as a property of the instance.
set set_aside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  odb::dbStringProperty_create $inst tile_clock_net [[$pin getNet] getName]
  $pin disconnect
  incr set_aside
}
puts "SRAM clock pins set aside: $set_aside"

# ============================================================================
# Core clock sinks
# ============================================================================

set core_net [[$block findBTerm core_clk] getNet]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tsu_port"} continue
  foreach bterm [[[$inst findITerm rx_clk] getNet] getBTerms] {
    if {[regexp {^rx_clk_([0-3])$} [$bterm getName] -> index]} {
      set partition($index) $inst
    }
  }
}
if {[array size partition] != 4} {
  error "found [array size partition] partitions on rx_clk ports, not 4"
}

# Bank gates stand at the centre of the cells they clock. Global placement
# left some of them up to 70 um from their flops (pulled by the enable
# logic), the tree stage later moved them beside their flops, and a gate
# assigned to a stop by its placed site then hung 100 um from that stop: on
# the global routes its bank was 60 ps late, and the balancing raised every
# other group to it. Placed here first, a gate joins the stop nearest to its
# bank. The legalization of the trunk's cells below settles them on sites.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[regexp {^u_gate_(port[0-3]|cfg)\.} [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "bank gate [$inst getName] clocks nothing"
  }
  lassign [pins_centre $loads] x y
  set master [$inst getMaster]
  set x [expr {round(($x - [microns [$master getWidth]] / 2) / $::clock_site_width) * $::clock_site_width}]
  set y [expr {floor($y / $::clock_row_height + 1e-6) * $::clock_row_height}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  incr moved_gates
}
puts "bank gates placed at their banks' centres: $moved_gates"

# Taps: one at the west end for the configuration gate and the master time
# of day, and one at each port gate
set taps {west port0 port1 port2 port3}
set tap_point(west) [list [expr {$plan(trunk_x1) + 1.0}] $plan(trunk_y0)]
set free_sinks {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set tap ""
    foreach index {0 1 2 3} {
      if {[[$inst findITerm GCLK] getNet] eq [[$partition($index) findITerm core_gclk] getNet]} {
        set tap port$index
      }
    }
    if {$tap eq "" && [string match u_gate_cfg.* [$inst getName]]} {
      set config_gate $inst
    } elseif {$tap eq ""} {
      # A bank gate on the free clock is a sink of its tap like a flop.
      lappend free_sinks $iterm
    } else {
      set gate($tap) $inst
      lassign [inst_centre $inst] x y
      set tap_point($tap) [list $x $plan(trunk_y0)]
    }
  } elseif {$master eq "tsu_port"} {
    continue
  } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
    lappend free_sinks $iterm
  } else {
    error "core_clk drives [$inst getName]/[[$iterm getMTerm] getName], which is no clock sink"
  }
}
foreach tap [lrange $taps 1 end] {
  if {![info exists gate($tap)]} {
    error "no regional gate found for tap $tap"
  }
}
if {![info exists config_gate]} {
  error "no configuration gate found"
}
lassign [inst_centre $config_gate] x y
if {abs($x - [lindex $tap_point(west) 0]) > 20.0} {
  error "the configuration gate stands at x = $x um, away from the west tap"
}
set gate(west) $config_gate

# Free flops join the nearest tap.
set points {}
foreach tap $taps {
  lappend points $tap $tap_point($tap)
}
set free_flops [nearest_groups $free_sinks $points]

# ============================================================================
# Trunk
# ============================================================================

# The trunk rises along the west end of the strip and runs east in the band
# over the SRAMs, with a stop at each port gate, about 125 um apart. Each stop
# drives the next one and the buffer of its tap; the corner stop feeds the
# west tap.
set trunk_master     BUFx16f_ASAP7_75t_L
set tap_master       BUFx8_ASAP7_75t_L
set gate_master      BUFx12f_ASAP7_75t_L
set partition_master BUFx8_ASAP7_75t_L
set root_master      BUFx4_ASAP7_75t_L
set gate_net_master  BUFx16f_ASAP7_75t_L
set feed_master      BUFx24_ASAP7_75t_L

set column_x [expr {($plan(trunk_x0) + $plan(trunk_x1)) / 2}]
set band_y   $plan(trunk_y0)
set stops [list \
  [list root   $column_x $plan(core_y0) {}] \
  [list corner $column_x $band_y        {west}]]
foreach index {0 1 2 3} {
  lappend stops [list port$index [expr {[lindex $tap_point(port$index) 0] - 3.0}] $band_y [list port$index]]
}

set ::tile_trunk_nets [list [$core_net getName]]
set ::tile_trunk_cells {}
set upstream $core_net
foreach stop $stops {
  lassign $stop name x y fed
  set buffer [clock_buffer $trunk_master core_clk_trunk_$name $x $y $upstream]
  set upstream [[$buffer findITerm Y] getNet]
  lappend ::tile_trunk_nets [$upstream getName]
  lappend ::tile_trunk_cells [$buffer getName]
  set stop_x($name) $x
  foreach tap $fed {
    set tap_stop($tap) $upstream
  }
}

# ============================================================================
# Taps
# ============================================================================

# A tap buffer keeps the loads of its tap off the trunk: the gate, the
# partition's free core_clk pin and the root buffer of the free flops nearby.
# These are the points where the balancing after the tree adds delay.
#
# A gate's output goes to buffers beside it at once, since the gate itself
# would be far too slow on any long net. The wrapper's ICGx1 (RVT) took 69 ps
# at SS to drive the three buffers behind a port gate (global route
# estimate); an ICGx5 in LVT, the clock buffers' flavour, takes about 40 ps
# there (Liberty tables), and every group behind a regional gate, the latest
# of the tile, comes that much earlier. Behind a port gate one drives the
# gate's own net, where the tree of its tile flops and its SRAM grows, and one
# drives the partition's core_gclk pin alone, because the flops behind that
# pin sit below the partition's own tree.
set ::tile_tree_nets {}
set placed_cells {}
foreach tap $taps {
  lassign $tap_point($tap) x y
  set buffer [clock_buffer $tap_master core_clk_tap_$tap [expr {$x - 1.5}] [expr {$y + $plan(row_height)}] $tap_stop($tap)]
  set tap_net [[$buffer findITerm Y] getNet]
  lappend placed_cells [$buffer getName]

  set icg $gate($tap)
  $icg swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  set label [expr {$tap eq "west" ? "config" : $tap}]
  [$icg findITerm CLK] disconnect
  [$icg findITerm CLK] connect $tap_net
  set gated_net($tap) [[$icg findITerm GCLK] getNet]
  set icg_net [clock_net core_clk_gated_$label]
  [$icg findITerm GCLK] disconnect
  [$icg findITerm GCLK] connect $icg_net
  lassign [inst_centre $icg] x y
  set driver [trunk_cell $gate_master core_clk_gate_$label [expr {$x + 2.0}] $y]
  [$driver findITerm A] connect $icg_net
  [$driver findITerm Y] connect $gated_net($tap)
  lappend placed_cells [$driver getName]

  if {[regexp {^port([0-3])$} $tap -> index]} {
    # Bank gates below the port gate hang on a buffer of their own, beside
    # the gate's tree rather than at its leaves, as at the configuration stops.
    set bank_sinks {}
    foreach iterm [$gated_net($tap) getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend bank_sinks $iterm
      }
    }
    if {[llength $bank_sinks]} {
      set driver [clock_buffer $gate_net_master core_clk_gates_$tap [expr {$x + 4.0}] $y $icg_net]
      move_sinks $bank_sinks [[$driver findITerm Y] getNet]
      lappend placed_cells [$driver getName]
    }
    lappend ::tile_tree_nets [$gated_net($tap) getName]
    set partition_pin [$partition($index) findITerm core_clk]
    $partition_pin disconnect
    $partition_pin connect $tap_net
    set driver [clock_buffer $partition_master core_clk_partition_$tap [expr {$x - 2.0}] $y $icg_net]
    set partition_pin [$partition($index) findITerm core_gclk]
    $partition_pin disconnect
    $partition_pin connect [[$driver findITerm Y] getNet]
    lappend placed_cells [$driver getName]
  }

  set count 0
  set flops {}
  set free_gates {}
  if {[dict exists $free_flops $tap]} {
    foreach iterm [dict get $free_flops $tap] {
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_gates $iterm
      } else {
        lappend flops $iterm
      }
    }
  }
  if {[llength $flops]} {
    set count [llength $flops]
    lassign [pins_centre $flops] x y
    set root [clock_buffer $root_master core_clk_free_$tap $x $y $tap_net]
    move_sinks $flops [[$root findITerm Y] getNet]
    lappend placed_cells [$root getName]
    lappend ::tile_tree_nets [[[$root findITerm Y] getNet] getName]
  }
  # Bank gates on the free clock hang on a buffer of their own with no tree
  # above them, as at the configuration stops. Below the free flops' tree,
  # the lost counters of port 2 were clocked up to 150 ps after the rest of
  # their group (global route estimate).
  if {[llength $free_gates]} {
    lassign [pins_centre $free_gates] x y
    set driver [clock_buffer $gate_net_master core_clk_free_gates_$tap $x $y $tap_net]
    move_sinks $free_gates [[$driver findITerm Y] getNet]
    lappend placed_cells [$driver getName]
  }
  puts [format "tap %-6s gate %-26s partition pins %-3s free flops %5d free bank gates %2d" $tap [$icg getName] \
          [expr {[string match port* $tap] ? "yes" : "no"}] $count [llength $free_gates]]
}

if {[llength [$core_net getITerms]] != 1} {
  error "core_clk still drives [expr {[llength [$core_net getITerms]] - 1}] pins besides the trunk"
}

# ============================================================================
# Configuration trunk
# ============================================================================

# The configuration flops spread over the whole strip, beside the partitions
# they configure, so the gate's buffer drives a gated trunk of its own, one
# row above the core clock trunk, with a stop beside each port stop and one
# at the east end. Each stop drives the next one and a tap buffer whose net
# takes the configuration flops nearest to it, and the tree builder grows a
# tree on each of these nets.
set config_net $gated_net(west)
set config_sinks [lmap iterm [$config_net getITerms] {
  if {[$iterm isInputSignal]} { set iterm } else { continue }
}]
set config_y [expr {$band_y + 2 * $plan(row_height)}]
set config_stops {}
foreach index {0 1 2 3} {
  lappend config_stops port$index $stop_x(port$index)
}
lappend config_stops east [expr {$plan(core_x1) - 8.0}]

lassign [inst_centre [$block findInst core_clk_gate_config]] gate_x gate_y
set points [list west [list $gate_x $config_y]]
foreach {name x} $config_stops {
  lappend points $name [list $x $config_y]
}
set config_groups [nearest_groups $config_sinks $points]

# Stops east of the last one with flops are left out.
while {![dict exists $config_groups [lindex $points end-1]]} {
  set points [lrange $points 0 end-2]
}
set upstream $config_net
lappend ::tile_trunk_nets [$config_net getName]
foreach {name point} $points {
  lassign $point x y
  if {$name ne "west"} {
    set buffer [clock_buffer $trunk_master core_clk_config_trunk_$name $x $y $upstream]
    set upstream [[$buffer findITerm Y] getNet]
    lappend ::tile_trunk_nets [$upstream getName]
    lappend ::tile_trunk_cells [$buffer getName]
  }
  if {![dict exists $config_groups $name]} continue
  set flops {}
  set gates {}
  foreach iterm [dict get $config_groups $name] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend flops $iterm
    }
  }
  if {[llength $flops]} {
    set buffer [clock_buffer $tap_master core_clk_config_tap_$name $x [expr {$y + $plan(row_height)}] $upstream]
    move_sinks $flops [[$buffer findITerm Y] getNet]
    lappend placed_cells [$buffer getName]
    lappend ::tile_tree_nets [[[$buffer findITerm Y] getNet] getName]
  }
  # Bank gates hang on a buffer of their own with no tree above them, so a
  # gate takes the place of the tree's levels and its own delay does not add
  # to the configuration flops' latency.
  if {[llength $gates]} {
    set buffer [clock_buffer $gate_net_master core_clk_config_gates_$name $x [expr {$y + 2 * $plan(row_height)}] $upstream]
    move_sinks $gates [[$buffer findITerm Y] getNet]
    lappend placed_cells [$buffer getName]
  }
  puts [format "configuration stop %-6s flops %5d bank gates %3d" $name [llength $flops] [llength $gates]]
}

# Bank gates, below a regional gate or on the free clock, drive leaf buffers
# of at most 32 flops each (groups of equal size, at their flops' centre, at
# most 15 um across),
# as in the partition: gate, leaf, flop. The tree builder grew two buffer
# levels below each gate (a root and clusters of 16), with dummy loads to
# even them out, and the groups behind two gates set the balancing target.
# The gate is an ICGx5 in LVT, which drives its leaves about 20 ps faster
# than an ICGx2 in RVT (Liberty tables, SS).
set ::leaf_master BUFx12_ASAP7_75t_L
set ::leaf_size   32
set ::leaf_count  0
# A leaf spans at most 15 um. The FIFO storage flops stand in columns along
# the SRAMs' edges: leaves of 32 there spanned 25 um, and on the global
# routes, where leaf nets route as signals, one data gate's flops spread
# over 60 ps.
set ::leaf_span   15.0
set bank_gates 0
set bank_leaves 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master]} continue
  if {[regexp {^u_gate_(port[0-3]|cfg)\.} [$inst getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  incr bank_leaves [add_leaves [[$inst findITerm GCLK] getNet] core_clk_bank $::leaf_span]
  incr bank_gates
}
puts "bank gates: $bank_gates, leaf buffers below them: $bank_leaves"

# ============================================================================
# Port clocks
# ============================================================================

# The receive and bus clocks get ordinary trees from their pins. The
# transmit clock feeds only the partitions' tx_clk pins. It gets a placed,
# balanced feed: a root buffer midway between the two pairs of partitions
# drives one buffer between the pins of each pair, which drives those two
# pins. A root with a buffer beside each pin put up to 198 um of wire on one
# net (70 fF) and had port 3's pin at 135 ps at SS, 40 ps after port 1's.
foreach name {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 hclk} {
  lappend ::tile_tree_nets [[[$block findBTerm $name] getNet] getName]
}
set tx_net [[$block findBTerm tx_clk] getNet]
set tx_pins {}
foreach iterm [$tx_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne "tsu_port"} {
    error "tx_clk drives [[$iterm getInst] getName], which is no partition"
  }
  set box [$iterm getBBox]
  lappend tx_pins [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
}
set tx_pins [lsort -real -index 0 $tx_pins]
set feed_y [expr {$plan(core_y1) - 2 * $plan(row_height)}]
set pair_x {}
foreach {first second} $tx_pins side {west east} {
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
  lappend pair_x $side $x [list [lindex $first 1] [lindex $second 1]]
}
set root_x [expr {([lindex $pair_x 1] + [lindex $pair_x 4]) / 2}]
set feed_root [clock_buffer $feed_master tx_clk_feed_root $root_x $feed_y $tx_net]
lappend placed_cells [$feed_root getName]
foreach {side x pins} $pair_x {
  set buffer [clock_buffer $feed_master tx_clk_feed_$side $x $feed_y [[$feed_root findITerm Y] getNet]]
  move_sinks $pins [[$buffer findITerm Y] getNet]
  lappend placed_cells [$buffer getName]
}

# ============================================================================
# Placement of the trunk
# ============================================================================

detailed_placement
foreach name [concat $::tile_trunk_cells $placed_cells] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lassign [inst_centre $inst] x y
  puts [format "%-26s %-22s at %8.3f %8.3f" $name [[$inst getMaster] getName] $x $y]
}

# ============================================================================
# Trunk routing rule
# ============================================================================

# Double spacing on every layer, at the minimum width. M6 and M7 allow only
# the widths of their width table (0.032, 0.160, ...), and the deck bars even
# multiples of the minimum width, so a double width is no legal choice there.
# The wide step would also leave the trunk faster than every estimate before
# extraction, which the balancing of the taps relies on.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [microns [$layer getWidth]]
  lappend spacings $layer_name [expr {2 * [microns [$layer getSpacing]]}]
}
create_ndr -name core_clk_trunk -width $widths -spacing $spacings
foreach name $::tile_trunk_nets {
  assign_ndr -ndr core_clk_trunk -net $name
}
set_dont_touch [get_cells $::tile_trunk_cells]

# ============================================================================
# Tree builder arguments
# ============================================================================

# Only the listed nets get trees, so the trunk is left as placed.
# The tree builder splits the list at spaces and reads each name as stored,
# escaped brackets included, so the names go in as one braced word. The
# trees get no non-default rule: with a tree under every bank gate, their
# double-spaced root nets crowded the band over the SRAMs, and global
# routing did not converge.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -apply_ndr none -clk_nets \{[join $::tile_tree_nets { }]\}"
puts "tree roots: $::tile_tree_nets"
