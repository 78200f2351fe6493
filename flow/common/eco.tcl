# ============================================================================
# eco.tcl
# Slew, clock slew, setup and hold repair on a routed database
# ============================================================================
#
# Settings (environment):
#   ECO_INPUT          database read, in RESULTS_DIR (default 5_route.odb)
#   ECO_OUTPUT         database written, in RESULTS_DIR (default 5_4_eco.odb)
#   ECO_SDC            the mode's committed SDC
#   ECO_CLOCK_SLEW     ps; clock sinks over it move to a copy of their driver
#                      placed at their centre (unset: no clock change)
#   ECO_REPAIR_DESIGN  1: slew and capacitance repair before timing repair
#   ECO_BLOCK_SLEW     ps; a net from a hardened block's output with a load
#                      over it gets a buffer beside the block's pin
#   ECO_NET_SLEW       ps; a net from a cell with at least four loads, one of
#                      them over it, gives the half of its loads with the
#                      most slew to a buffer at their centre
#   ECO_HOLD_ONLY      1: hold repair alone (a mode whose setup is not
#                      repaired here, such as shift)
#   ECO_REPAIR         0: on global routes, the edits above alone, with no
#                      repair (default 1)
#   ECO_ROUTE          1 (default): detailed route, fill and supplies;
#                      0: the database is written with global routes only,
#                      and a later run of this script routes it
#   ECO_PARASITICS     extracted (default): a routed database, read with
#                      extracted parasitics; global_routing: a database
#                      before detailed routing, read with the estimates of
#                      its global routes and written with global routes
#                      only, whatever ECO_ROUTE says
#
# A run with ECO_ROUTE = 0 leaves the touched nets without wires. The routing
# run takes every signal and clock net without wires, so a chain of runs, one
# a mode, ends in one detailed route. Nets without wires have no extracted
# parasitics in the later run; its report says how many.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL

proc eco_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

# Sequential views from run-time copies with unconditional clock gate arcs
# (open_gates.tcl), where asked (ECO_OPEN_GATES): without them OpenSTA gives
# the gated registers no clock edge while the test enable is held at 1.
if {[eco_env ECO_OPEN_GATES 0]} {
  source [file join [file dirname [file normalize [info script]]] open_gates.tcl]
  set removed [open_gate_corners $::env(OBJECTS_DIR)/eco_liberty]
  if {!$removed} { utl::error FLW 949 "ECO: no sequential view with clock gate conditions among the corners' views" }
  utl::info FLW 950 "ECO: $removed clock gate arc conditions left out of the sequential views read"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set eco_input  [eco_env ECO_INPUT 5_route.odb]
set eco_output [eco_env ECO_OUTPUT 5_4_eco.odb]
set eco_route  [eco_env ECO_ROUTE 1]
set eco_hold_only [eco_env ECO_HOLD_ONLY 0]
set eco_clock_slew [eco_env ECO_CLOCK_SLEW ""]

read_db $::env(RESULTS_DIR)/$eco_input
source $::env(PLATFORM_DIR)/setRC.tcl

# The committed SDC alone: OpenSTA can't replace an input delay that has a
# reference pin, so the stage's written SDC is not read first.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Nets routed by an earlier run's global routes only
# ------------------------------------------------------------------------------
proc routable {net} {
  if {[$net isSpecial]} { return 0 }
  if {[$net getSigType] ni {SIGNAL CLOCK}} { return 0 }
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}
# ------------------------------------------------------------------------------
# Parasitics, each corner
# ------------------------------------------------------------------------------
set eco_parasitics [eco_env ECO_PARASITICS extracted]
if {$eco_parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$eco_parasitics eq "extracted"} {
  set unwired {}
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] eq "NULL"} { dict set unwired [$net getName] $net }
  }
  utl::info FLW 941 "ECO: [dict size $unwired] nets without wires on input (no extracted parasitics)"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/[file rootname $eco_output].spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  utl::error FLW 948 "ECO: ECO_PARASITICS is '$eco_parasitics', not extracted or global_routing"
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# ------------------------------------------------------------------------------
# Connections and places before the repair
# ------------------------------------------------------------------------------
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}

set before_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
}

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock sinks over the slew limit
# ------------------------------------------------------------------------------
# A leaf net that reaches a few far sinks over a long low-metal wire gives
# them a slow clock edge. Those sinks move to a copy of the leaf's buffer
# placed at their centre, fed from the buffer's own input net: the far wire
# is cut and the sinks keep about the same insertion delay. The repair below
# sees the three changed nets without parasitics (the resizer's estimates
# can't be mixed with the extracted ones while the global route is
# incremental, EST-0104), so their clock arrivals read a few ps early until
# the final stage extracts them.
proc eco_split_clock_leaves {limit_ps} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $limit_ps} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
  }
  set count 0
  dict for {name sinks} $leaves {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { utl::error FLW 942 "ECO: clock net $name has no cell driver" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs [lmap mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { set mterm } else continue
    }]
    if {[llength $inputs] != 1} { utl::error FLW 943 "ECO: clock driver [$inst getName] of $name is not a buffer" }
    set in_mterm [lindex $inputs 0]
    set in_net [[$inst findITerm [$in_mterm getName]] getNet]
    set out_name [[$driver getMTerm] getName]

    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] sx sy
      incr x $sx
      incr y $sy
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]

    set copy_name "eco_clk_split_${count}"
    set copy [odb::dbInst_create $block $master $copy_name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set copy_net [odb::dbNet_create $block "${copy_name}_net"]
    $copy_net setSigType CLOCK
    [$copy findITerm [$in_mterm getName]] connect $in_net
    [$copy findITerm $out_name] connect $copy_net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $copy_net
    }
    utl::info FLW 944 "ECO: [llength $sinks] sinks of $name moved to $copy_name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
    incr count
  }
  utl::info FLW 945 "ECO: $count clock nets split at [expr {$limit_ps}] ps"
}

if {$eco_clock_slew ne ""} {
  eco_split_clock_leaves $eco_clock_slew
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
set_dont_use $::env(DONT_USE_CELLS)
if {[eco_env ECO_REPAIR_DESIGN 0] && $eco_parasitics eq "extracted"} {
  repair_design_helper
}

# repair_design leaves a net alone when a hardened block's output pin drives
# it (on the tile, one 100 um net from a partition output kept 344 ps of slew
# at its load against 320 ps). Where a load of such a net has more slew than
# ECO_BLOCK_SLEW (ps), a buffer beside the block's pin takes every load.
proc eco_buffer_block_outputs {limit_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set worst 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set slew [get_property $load slew_max]
        if {$slew > $worst} { set worst $slew }
      }
      if {$worst <= $limit_ps} continue
      if {[llength [$net getBTerms]]} {
        utl::warn FLW 962 "ECO: net [$net getName] from [$inst getName] ([format %.1f $worst] ps) also drives a port and is left as it is"
        continue
      }
      set name "eco_block_buffer_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set box [$iterm getBBox]
      $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $buffer setPlacementStatus PLACED
      set out_net [odb::dbNet_create $block "${name}_out"]
      $out_net setSigType SIGNAL
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        $load disconnect
        $load connect $out_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      utl::info FLW 963 "ECO: [$net getName] from [get_full_name $pin] ([format %.1f $worst] ps at a load) buffered by $name"
      incr count
    }
  }
  utl::info FLW 964 "ECO: $count block output nets buffered over $limit_ps ps"
}

set eco_block_slew [eco_env ECO_BLOCK_SLEW ""]
if {$eco_block_slew ne ""} {
  eco_buffer_block_outputs $eco_block_slew
}
# A net from a cell whose far loads come near the slew limit can pass it once
# the design is routed again: on the tile, a 53-load net from a BUFx10 read
# 309.8 ps at its worst load before the whole-design reroute and 332.5 ps
# after it (fast corner, limit 320 ps), with its driver's own output at 15 ps,
# so the slew was the wire's. repair_design left it, as it reads these nets
# below its limit. Where a load of a net from a cell reads more slew than
# ECO_NET_SLEW (ps, extracted parasitics, worst of the loaded corners), the
# half of its loads with the most slew move to a BUFx6f at their centre, fed
# from the net: each of the two nets then spans about half the wire. Nets
# with fewer than four loads (long point-to-point wires), nets that reach a
# hardened block or a port, clock nets and kept nets are left alone. Nets
# that repair_design changed have no parasitics here and read low slews.
proc eco_split_slow_nets {limit_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
  set candidates {}
  foreach pin [get_pins -hierarchical -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $limit_ps} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set candidates [$net getName] $net }
  }
  set count 0
  dict for {name net} $candidates {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      utl::info FLW 966 "ECO: net $name is left as it is (not a plain signal net)"
      continue
    }
    set driver ""
    set loads {}
    set block_load 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {[[[$iterm getInst] getMaster] isBlock]} { set block_load 1 }
      set pin [sta::find_pin [format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
      lappend loads [list $iterm [get_property $pin slew_max]]
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || $block_load || [llength $loads] < 4} {
      utl::info FLW 966 "ECO: net $name is left as it is ([llength $loads] loads; fewer than four, or a block on the net)"
      continue
    }
    set loads [lsort -real -decreasing -index 1 $loads]
    set moved [lrange $loads 0 [expr {([llength $loads] + 1) / 2 - 1}]]
    set x 0
    set y 0
    foreach load $moved {
      lassign [[[lindex $load 0] getInst] getLocation] lx ly
      incr x $lx
      incr y $ly
    }
    set x [expr {$x / [llength $moved]}]
    set y [expr {$y / [llength $moved]}]
    set buffer_name "eco_net_split_$count"
    set buffer [odb::dbInst_create $block $master $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out_net [odb::dbNet_create $block "${buffer_name}_out"]
    $out_net setSigType SIGNAL
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $out_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    utl::info FLW 967 [format "ECO: %d of %d loads of %s (driver %s, worst %.1f ps, least moved %.1f ps) moved to %s at (%.3f, %.3f) um" \
      [llength $moved] [llength $loads] $name [[$driver getInst] getName] [lindex $moved 0 1] [lindex $moved end 1] \
      $buffer_name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr count
  }
  utl::info FLW 968 "ECO: $count nets split over $limit_ps ps"
}

set eco_net_slew [eco_env ECO_NET_SLEW ""]
if {$eco_net_slew ne ""} {
  eco_split_slow_nets $eco_net_slew
}

# Only new and resized cells move in legalization.
proc legalize_new {before_insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# On global routes the repair runs outside the incremental route, as in the
# flow's global route stage: the edits above get their routes first, and the
# resizer routes its own changes.
# The resizer stops with EST-0104 (inconsistent parasitics state) in a session
# whose netlist was edited above, so on global routes the edits and the
# repair go into runs of their own (ECO_REPAIR 0 for the edits).
if {$eco_parasitics eq "global_routing"} {
  legalize_new $before_insts
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname $eco_output]_edits.rpt
  estimate_parasitics -global_routing
  if {![eco_env ECO_REPAIR 1]} {
    report_worst_slack -max
    report_worst_slack -min
    orfs_write_db $::env(RESULTS_DIR)/$eco_output
    exit
  }
  if {[eco_env ECO_REPAIR_DESIGN 0]} {
    repair_design_helper
  }
}

# A hold miss beyond ECO_HOLD_LIMIT (ps) means the timing is read wrong, not
# that an ECO should repair it: the run stops before adding buffers.
set hold_limit [eco_env ECO_HOLD_LIMIT ""]
if {$hold_limit ne ""} {
  set worst_hold [sta::worst_slack -min]
  if {$worst_hold < -$hold_limit} {
    report_checks -path_delay min -format full_clock_expanded
    utl::error FLW 951 "ECO: worst hold slack [format %.1f $worst_hold] ps is beyond the $hold_limit ps an ECO repairs"
  }
}
if {$eco_hold_only} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}

if {$eco_parasitics eq "global_routing"} {
  global_route -start_incremental
  legalize_new $before_insts
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname $eco_output].rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  orfs_write_db $::env(RESULTS_DIR)/$eco_output
  exit
}

legalize_new $before_insts

# ------------------------------------------------------------------------------
# Wires of the touched nets
# ------------------------------------------------------------------------------
# A net is touched where its pins changed, or where a cell on it was added,
# resized or moved.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
utl::info FLW 940 "ECO: [dict size $touched] nets rerouted"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_[file rootname $eco_output].rpt

if {!$eco_route} {
  orfs_write_db $::env(RESULTS_DIR)/$eco_output
  exit
}

# ------------------------------------------------------------------------------
# Detailed route, fill and supplies
# ------------------------------------------------------------------------------
# Every net without wires must have global routes by now: those of this run
# from the incremental global route, those of earlier runs from theirs.
set unrouted {}
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 946 "ECO: [llength $unrouted] nets have neither wires nor global routes: [lrange $unrouted 0 9]"
}

# Given a routed database, the detailed router did not keep the existing
# wires apart from the nets it routed: on the tile its first pass counted
# 535,495 violations a third of the way through with the design's guides
# kept, and 784,829 half way with the guides of the wired nets cleared. With
# ECO_REROUTE_ALL, every signal and clock wire is removed and the whole
# design is routed again from its global routes, as the route stage does.
if {[eco_env ECO_REROUTE_ALL 0]} {
  set removed 0
  foreach net [$block getNets] {
    if {[routable $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  set unrouted {}
  foreach net [$block getNets] {
    if {[routable $net] && [llength [$net getGuides]] == 0} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} {
    utl::error FLW 953 "ECO: [llength $unrouted] nets have no global routes: [lrange $unrouted 0 9]"
  }
  utl::info FLW 952 "ECO: wires of $removed nets removed; the design is routed again from its global routes"
}

detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $eco_output]_drc.rpt -verbose 1 \
  -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set left {}
foreach net [$block getNets] {
  if {[routable $net] && [$net getWire] eq "NULL"} { lappend left [$net getName] }
}
if {[llength $left]} {
  utl::error FLW 947 "ECO: [llength $left] nets left without wires: [lrange $left 0 9]"
}

orfs_write_db $::env(RESULTS_DIR)/$eco_output
