# ============================================================================
# balance.tcl
# SRAM clock pins and core clock regions balanced at their taps
# ============================================================================

# Sourced by post_cts.tcl on the built tree with propagated clocks. The taps
# are the core_clk_tap_* buffers of trunk.tcl, and each SRAM names the net it
# left in its tile_clock_net property.

# ORFS sources hooks inside a procedure, and the procedures below read the
# plan and the branch roots, so these go into the global scope.
global plan roots gate_of_tap config_taps
source $::env(TILE_FLOW)/plan.tcl

set block [ord::get_db_block]

# Placement estimates after the tree; global routes when the balancing is
# repeated after global routing (post_global_route.tcl).
proc update_parasitics {} {
  if {[info exists ::balance_parasitics] && $::balance_parasitics eq "global_routing"} {
    # The nets that the chains of a pass split keep no global route until the
    # incremental routing ends. Measured before that, the groups behind the
    # trunk taps that had taken a chain came out 25 ps early to 70 ps late,
    # and the next pass raised the target by 69 ps. So the new cells are
    # legalized and their nets routed before each measurement.
    detailed_placement
    global_route -end_incremental
    global_route -start_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

source $::env(TILE_FLOW)/clock_procs.tcl

# ============================================================================
# Delay chains
# ============================================================================

# Delay is added as a chain of small buffers in front of the loads, about
# 20 ps each at the slow corner; a final SLVT one trims the rest. LVT and SLVT
# chains lose less of their delay at the fast corner than RVT ones, which
# keeps the regions closer there, where the trunk's wires do not speed up.
set ::balance_cells {}

set ::balance_steps {BUFx2_ASAP7_75t_L 20.0 BUFx2_ASAP7_75t_SL 15.0}
set ::balance_tolerance 8.0

proc add_delay {loads delay tag} {
  lassign $::balance_steps coarse_cell coarse_step fine_cell fine_step
  set count [expr {int($delay / $coarse_step)}]
  set cells [lrepeat $count $coarse_cell]
  set rest [expr {$delay - $count * $coarse_step}]
  if {$rest > $fine_step / 2} {
    lappend cells $fine_cell
  } elseif {$rest > $::balance_tolerance && !$count} {
    lappend cells $fine_cell
  }
  if {![llength $cells]} {
    return 0
  }
  puts [format "  %-16s %6.1f ps: %d cells before %s" $tag $delay [llength $cells] \
          [iterm_name [lindex $loads 0]]]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [pin_point $load] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  # Below the partitions' halo, where the strip has rows
  set y [expr {min($sum_y / [llength $loads], $::plan(strip_height) - 2.5)}]
  set location [list [expr {$sum_x / [llength $loads]}] $y]
  set pins [lmap load $loads {sta::find_pin [iterm_name $load]}]
  foreach cell $cells {
    set index [llength $::balance_cells]
    set net_arguments {}
    if {[llength $pins] > 1} {
      set net_arguments [list -net [get_nets -of_objects [lindex $pins 0]]]
    }
    insert_buffer -buffer_cell $cell {*}$net_arguments -load_pins $pins -location $location \
      -buffer_name balance_${tag}_$index -net_name balance_${tag}_${index}_out
    lappend ::balance_cells balance_${tag}_$index
    # A chain's net takes the rule of the trunk net it was split from. Its
    # short nets need no double spacing, which crowded the band over the
    # SRAMs once the configuration stops carried bank gates. The net now
    # driving the loads is the new one, whose name insert_buffer numbers.
    [[lindex $loads 0] getNet] setNonDefaultRule NULL
  }
  return [llength $cells]
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# Each SRAM gets a leaf buffer of its own, beside the leaf buffer of its
# gate's register tree that lies nearest to its clock pin, so that it is
# clocked with the flops it talks to. Its clock pin (25 fF) would slow a
# shared leaf net by some 30 ps.
proc leaf_nets {net} {
  set leaves {}
  set has_sink 0
  foreach load [load_iterms $net] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {$master ne "tsu_port"} {
      set has_sink 1
    }
  }
  if {$has_sink} {
    lappend leaves $net
  }
  return $leaves
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$sram findITerm clk]
  if {[$pin getNet] ne "NULL"} continue
  set inst_name [$sram getName]
  set property [odb::dbStringProperty_find $sram tile_clock_net]
  if {$property eq "NULL"} {
    error "$inst_name: clock pin open and no tile_clock_net property"
  }
  set net_name [$property getValue]
  if {[$block findNet $net_name] eq "NULL"} {
    error "$inst_name: no net $net_name"
  }
  lassign [pin_point $pin] sram_x sram_y
  set best ""
  foreach leaf [leaf_nets [$block findNet $net_name]] {
    set driver [driver_iterm $leaf]
    lassign [iterm_point $driver] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "$inst_name: no leaf net under $net_name"
  }
  set parent $best
  set leaf_driver [[driver_iterm $best] getInst]
  if {[regexp {^(BUF|INV)} [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [[$leaf_driver getMaster] getName]] \
                core_clk_sram_[regsub -all {\W} $inst_name _]]
  $buffer setLocation [ord::microns_to_dbu [plan_snap_near [expr {$sram_x - 4.0}] $plan(site_width)]] \
    [ord::microns_to_dbu [plan_snap_down $sram_y $plan(row_height)]]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block [$buffer getName]_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "%-24s clock from %-32s beside %s" $inst_name [$parent getName] [$leaf_driver getName]]
}
update_parasitics

# ============================================================================
# Regions
# ============================================================================

# Each tap of the trunk feeds up to four branch roots: its gate, its
# partition's free core_clk pin, the root buffer of its free flops
# (core_clk_free_TAP) and the buffer of its bank gates on the free clock
# (core_clk_free_gates_TAP). A gate belongs to the port whose partition core_gclk
# pin it drives; the configuration gate sits at the west tap, and the taps of
# its own trunk (core_clk_config_tap_*) and its bank gates
# (below core_clk_config_gates_*) are balanced among themselves first.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && [regexp {^u_gate_(port[0-3]|cfg)\.} [$inst getName]]} {
    set tap west
    foreach sink [sinks_below [$inst findITerm CLK]] {
      if {[[[$sink getInst] getMaster] getName] eq "tsu_port"} {
        if {[[$sink getMTerm] getName] ne "core_gclk"} {
          error "[$inst getName] drives [iterm_name $sink]"
        }
        foreach bterm [[[[$sink getInst] findITerm rx_clk] getNet] getBTerms] {
          regexp {^rx_clk_([0-3])$} [$bterm getName] -> index
        }
        set tap port$index
      }
    }
    lappend roots($tap) [$inst findITerm CLK]
    set gate_of_tap($tap) $inst
  } elseif {$master eq "tsu_port"} {
    foreach bterm [[[$inst findITerm rx_clk] getNet] getBTerms] {
      regexp {^rx_clk_([0-3])$} [$bterm getName] -> index
    }
    lappend roots(port$index) [$inst findITerm core_clk]
  } elseif {[regexp {^core_clk_free_(west|port[0-3])$} [$inst getName] -> tap]} {
    lappend roots($tap) [$inst findITerm A]
  } elseif {[regexp {^core_clk_free_gates_(west|port[0-3])$} [$inst getName] -> tap]} {
    lappend roots($tap) [$inst findITerm A]
  } elseif {[regexp {^core_clk_config_(tap|gates)_\w+$} [$inst getName]]} {
    lappend config_taps [$inst findITerm A]
  }
}
set taps [lsort [array names roots]]
foreach tap {west port0 port1 port2 port3} {
  if {![info exists gate_of_tap($tap)]} {
    error "no gate found for tap $tap"
  }
}
if {![info exists config_taps]} {
  error "no configuration trunk taps (core_clk_config_tap_*)"
}

# First pin of a branch on the net it shares with the other branches of its
# tap, above the delay chain that earlier passes put in front of it alone
proc branch_head {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver [driver_iterm $net]
    if {$driver eq "" || ![string match balance_* [[$driver getInst] getName]] ||
        [llength [load_iterms $net]] != 1} {
      return $iterm
    }
    set iterm [[$driver getInst] findITerm A]
  }
}


# ============================================================================
# Balancing
# ============================================================================

# Every group of sinks is brought to one target, the middle arrival of the
# latest group. A delay that all groups of a region need goes in front of its
# tap buffer, one that every group behind its gate needs in front of the
# gate, and the rest in front of each group. Each pass measures afresh, since
# every chain loads its net a little. The target stays unless a group
# overshoots it by more than twice the tolerance.
proc groups_of {tap} {
  upvar #0 gate_of_tap gate_of_tap roots roots config_taps config_taps
  set groups {}
  foreach root $roots($tap) {
    set inst [$root getInst]
    if {[string match core_clk_free_gates_* [$inst getName]]} {
      # Each bank gate on the free clock is a group of its own.
      foreach group [load_iterms [[$inst findITerm Y] getNet]] {
        set ::stop_of($group) [$inst getName]
        set ::free_gate($group) 1
        lappend groups $group
      }
    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
      lappend groups $root
    } elseif {[string match port* $tap]} {
      foreach load [load_iterms [[$inst findITerm GCLK] getNet]] {
        # A chain that earlier passes put in front of the gate buffer
        set driver [$load getInst]
        while {[string match balance_* [$driver getName]]} {
          set driver [[lindex [load_iterms [[$driver findITerm Y] getNet]] 0] getInst]
        }
        if {[string match core_clk_gates_* [$driver getName]]} {
          foreach group [load_iterms [[$driver findITerm Y] getNet]] {
            set ::stop_of($group) [$driver getName]
            lappend groups $group
          }
        } else {
          lappend groups $load
        }
      }
    } else {
      # Each bank gate on a configuration stop is a group of its own, since
      # gates with trees of different depth share one stop buffer.
      foreach config_tap $config_taps {
        set stop [$config_tap getInst]
        if {[string match core_clk_config_gates_* [$stop getName]]} {
          foreach group [load_iterms [[$stop findITerm Y] getNet]] {
            set ::stop_of($group) [$stop getName]
            lappend groups $group
          }
        } else {
          lappend groups $config_tap
        }
      }
    }
  }
  return $groups
}

# Pins of a group's head and of the gate above it, as the chains stand now
proc gate_heads {tap} {
  upvar #0 gate_of_tap gate_of_tap
  return [list [branch_head [$gate_of_tap($tap) findITerm CLK]]]
}

# The latest groups before any delay is added: the target comes from the
# first of them.
set before {}
foreach tap $taps {
  foreach group [groups_of $tap] {
    lassign [group_times [list $group]] early late mid count
    lappend before [list $mid $early $late $count $tap [iterm_name $group]]
  }
}
puts [format "%-8s %8s %8s %8s %6s  %s" tap middle early late sinks "latest groups before balancing"]
foreach row [lrange [lsort -real -decreasing -index 0 $before] 0 19] {
  lassign $row mid early late count tap name
  puts [format "%-8s %8.1f %8.1f %8.1f %6d  %s" $tap $mid $early $late $count $name]
}
if {[info exists ::balance_report_only] && $::balance_report_only} {
  return
}

set target -1e30
for {set pass 1} {$pass <= 4} {incr pass} {
  foreach tap $taps {
    foreach group [groups_of $tap] {
      set middle($group) [lindex [group_times [list $group]] 2]
      if {($pass == 1 || $middle($group) > $target + 2 * $::balance_tolerance) && $middle($group) > $target} {
        set target $middle($group)
        set target_group [iterm_name $group]
      }
    }
  }
  set added 0
  foreach tap $taps {
    set region_need 1e30
    foreach group [groups_of $tap] {
      set need($group) [expr {$target - $middle($group)}]
      set region_need [expr {min($region_need, $need($group))}]
    }
    if {$region_need > $::balance_tolerance} {
      incr added [add_delay [list [branch_head [[$block findInst core_clk_tap_$tap] findITerm A]]] $region_need ${tap}_region]
    } else {
      set region_need 0.0
    }
    set gate_need 1e30
    set gated {}
    foreach group [groups_of $tap] {
      set need($group) [expr {$need($group) - $region_need}]
      if {[lsearch -exact $roots($tap) $group] < 0 && ![info exists ::free_gate($group)]} {
        lappend gated $group
        set gate_need [expr {min($gate_need, $need($group))}]
      }
    }
    if {[llength $gated] && $gate_need > $::balance_tolerance} {
      incr added [add_delay [gate_heads $tap] $gate_need ${tap}_gate]
    } else {
      set gate_need 0.0
    }
    # Delay that every bank gate on one buffer needs goes in front of that
    # buffer, so that the gates share one chain.
    set stop_need {}
    foreach group [groups_of $tap] {
      if {$group in $gated} {
        set need($group) [expr {$need($group) - $gate_need}]
      }
      if {[info exists ::stop_of($group)]} {
        set stop $::stop_of($group)
        if {![dict exists $stop_need $stop]} { dict set stop_need $stop 1e30 }
        dict set stop_need $stop [expr {min([dict get $stop_need $stop], $need($group))}]
      }
    }
    dict for {stop delay} $stop_need {
      if {$delay > $::balance_tolerance} {
        incr added [add_delay [list [branch_head [[$block findInst $stop] findITerm A]]] $delay ${tap}_stop]
      } else {
        dict set stop_need $stop 0.0
      }
    }
    foreach group [groups_of $tap] {
      if {[info exists ::stop_of($group)]} {
        set need($group) [expr {$need($group) - [dict get $stop_need $::stop_of($group)]}]
      }
      if {$need($group) > $::balance_tolerance} {
        incr added [add_delay [list $group] $need($group) ${tap}_group]
      }
    }
  }
  update_parasitics
  puts [format "balance pass %d: target %.1f ps from %s, %d delay cells added" $pass $target $target_group $added]
  if {!$added} break
}

# ============================================================================
# Result
# ============================================================================

puts [format "%-8s %7s %10s %10s %10s" region sinks "early" "late" "middle"]
foreach tap $taps {
  lassign [group_times [list [[$block findInst core_clk_tap_$tap] findITerm A]]] early late mid count
  puts [format "%-8s %7d %10.1f %10.1f %10.1f" $tap $count $early $late $mid]
}
puts "balance: [llength $::balance_cells] delay cells in all"
