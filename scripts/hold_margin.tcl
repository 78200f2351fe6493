# ==============================================================================
# hold_margin.tcl: hold lost between repair estimate and sign-off
# ==============================================================================

# Each view is timed in an openroad or sta session of its own, which this
# script starts on itself with HOLD_VIEW, HOLD_MODE and HOLD_CORNER set. The
# driver then joins the endpoint slacks of each repair view with sign-off's.

set project [file normalize [file join [file dirname [info script]] ..]]
set margin 15.0
set protected_band 20.0
set corner_names {SS slow FF fast}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc readable {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "cannot read '$path'" }
  return $path
}

# ==============================================================================
# Endpoints of one session
# ==============================================================================

proc instance_ref {pin} {
  if {[$pin is_top_level_port]} { return "" }
  get_property [get_cells -of_objects $pin] ref_name
}

proc classify {start end} {
  set tap {^(rx|tx)_tap_}
  set end_name [get_full_name $end]
  set end_pin [lindex [split $end_name /] end]
  set start_port [$start is_top_level_port]
  # The start of a path with propagated clocks is the register's output pin.
  set start_register 0
  if {!$start_port} {
    foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
      if {[get_property $pin is_register_clock]} { set start_register 1 }
    }
  }
  if {$start_port && [regexp $tap [get_full_name $start]]} { return tap }
  if {[$end is_top_level_port]} { return other }
  if {[instance_ref $end] eq "tsu_port"} {
    return [expr {[regexp $tap $end_pin] ? "tap" : "other"}]
  }
  if {$end_pin eq "SI" && $start_register} { return scan }
  if {$end_pin eq "D" && $start_register} { return domain }
  return other
}

# Worst hold slack of every checked endpoint, in ps, with its class. An
# endpoint captured in several path groups keeps its worst.
proc write_endpoints {path scenes {prefix ""}} {
  set options {}
  if {[llength $scenes]} { set options [list -scenes $scenes] }
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 1e6 {*}$options]
  set rows {}
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if {$prefix ne "" && [string first $prefix $name] != 0} continue
    set slack [get_property $end slack]
    if {[dict exists $rows $name] && [lindex [dict get $rows $name] 0] <= $slack} continue
    set start [get_property $end startpoint]
    dict set rows $name [list $slack [classify $start $pin] [get_full_name $start]]
  }
  if {![dict size $rows]} { error "no hold-checked endpoint found for $path" }
  set channel [open $path w]
  puts $channel "# endpoint slack_ps class start"
  dict for {name row} $rows {
    lassign $row slack class start
    if {$prefix ne ""} { set name [string range $name [string length $prefix] end] }
    puts $channel [join [list $name [format %.2f $slack] $class $start] \t]
  }
  close $channel
  puts "endpoints: [dict size $rows] written to $path"
}

# Hold cells and the pins their chain ends on, so that endpoints repaired
# again after a repair view can be told apart.
proc write_hold_cells {path} {
  set channel [open $path w]
  foreach cell [get_cells -quiet {hold* tap_delay_*}] {
    set pin [get_pins [get_full_name $cell]/Y]
    for {set depth 0} {$depth < 64} {incr depth} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] != 1} break
      set next [get_cells -of_objects $loads]
      if {![regexp {^(BUF|HB[1-4])x} [get_property $next ref_name]]} break
      set pin [get_pins [get_full_name $next]/Y]
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    set ports [get_ports -quiet -of_objects [get_nets -quiet -of_objects $pin]]
    puts $channel [join [concat [list [get_full_name $cell]] [lmap load [concat $loads $ports] {get_full_name $load}]] \t]
  }
  close $channel
}

# ==============================================================================
# Views
# ==============================================================================

proc kit_views {corner level open_gates out} {
  set library [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
  set views {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set view [lindex [lsort [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      if {$view eq ""} { error "no $group $vt Liberty at $corner in $library" }
      if {$open_gates && $group eq "SEQ"} {
        set view [lindex [open_gate_view $view [file join $out liberty_[pid]_$corner]] 0]
      }
      lappend views $view
    }
  }
  lappend views [readable $library/fakeram_256x128.lib]
  if {$level eq "tsu_tile"} {
    lappend views [readable [setting HOLD_BUILD]/tsu_tile/views/tsu_port_[dict get $::corner_names $corner].lib]
  }
  return $views
}

proc read_constraints {level mode} {
  global project
  set here [pwd]
  cd $project
  set ::clock_tree_built 1
  read_sdc [readable $project/constraints/$level.$mode.sdc]
  cd $here
}

# Repair view: the database a repair wrote, its estimate and the functional
# constraints with scan_en free, both corners in one session as the flow has
# them, except where the flow ran one corner alone.
proc flow_view {view mode corners} {
  global project
  set build [setting HOLD_BUILD]
  set out [setting HOLD_OUT]
  lassign [dict get {
    port_cts  {tsu_port 4_cts.odb          placement      M5 0}
    port_grt  {tsu_port 5_1_grt.odb        global_routing -  0}
    tile_cts  {tsu_tile 4_cts.odb          placement      M6 0}
    tile_func {tsu_tile 5_1_3_eco_func.odb global_routing -  1}
    tile_shift_fast {tsu_tile 5_1_4_eco_shift_fast.odb global_routing - 1}
    tile_shift_slow {tsu_tile 5_1_5_eco.odb global_routing - 1}
  } $view] level database parasitics clock_layer open_gates

  suppress_msg 1212 198 1010 1111
  source [file join $project flow common open_gates.tcl]
  define_corners {*}[lmap corner $corners {dict get $::corner_names $corner}]
  foreach corner $corners {
    foreach library [kit_views $corner $level $open_gates $out] {
      read_liberty -corner [dict get $::corner_names $corner] $library
    }
  }
  read_db [readable $build/$level/results/$database]
  source [readable [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/setRC.tcl]
  set ::env(TSU_SCAN_EN_FREE) 1
  read_constraints $level $mode
  set_propagated_clock [all_clocks]
  if {$clock_layer ne "-"} { set_wire_rc -clock -layer $clock_layer }
  estimate_parasitics -$parasitics

  foreach corner $corners {
    set scene [dict get $::corner_names $corner]
    puts "view $view $mode $corner: worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps (all corners)"
    write_endpoints [file join $out $view.$mode.$corner.tsv] $scene
  }
  write_hold_cells [file join $out $view.cells.txt]
  file delete -force {*}[glob -nocomplain [file join $out liberty_[pid]_*]]
}

# Sign-off view: final database, extracted parasitics, one mode and corner.
proc signoff_view {level mode corner} {
  global project
  set build [setting HOLD_BUILD]
  set out [setting HOLD_OUT]
  set role [dict get $::corner_names $corner]

  suppress_msg 1212 198 1010 1111
  source [file join $project flow common open_gates.tcl]
  foreach library [kit_views $corner $level [expr {$level eq "tsu_tile"}] $out] { read_liberty $library }
  read_db [readable $build/signoff/$level/layout/final.odb]
  set spef [readable $build/signoff/$level/parasitics/$corner.spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] { set ::env($name) $value }
  read_constraints $level $mode
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "view ${level}_signoff $mode $corner: worst hold slack [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  write_endpoints [file join $out ${level}_signoff.$mode.$corner.tsv] {}
  if {$mode eq "func" && $corner eq "FF"} { write_hold_cells [file join $out ${level}_signoff.cells.txt] }
  file delete -force {*}[glob -nocomplain [file join $out liberty_[pid]_*]]
}

# Flat view: both netlists under the tile's constraints as the project's flat
# timing check reads them, with sign-off's extraction at both levels so that
# only the flat analysis differs from the partition's own sign-off.
proc flat_view {mode corner} {
  global project
  set build [setting HOLD_BUILD]
  set out [setting HOLD_OUT]
  set ::env(TILE_NETLIST) [readable $build/checks/tsu_tile/final.v]
  set ::env(PORT_NETLIST) [readable $build/checks/tsu_port/final.v]
  set ::env(TILE_SPEF) [readable $build/signoff/tsu_tile/parasitics/$corner.spef]
  set ::env(PORT_SPEF) [readable $build/signoff/tsu_port/parasitics/$corner.spef]
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_MODE) $mode
  set ::env(FLAT_WORK) $out
  set ::flat_read_only 1
  source [file join $project scripts flat_timing.tcl]
  flat_read
  foreach partition {u_port0 u_port1 u_port2 u_port3} {
    write_endpoints [file join $out flat_$partition.$mode.$corner.tsv] {} $partition/
  }
  file delete -force $::flat_liberty_folder
}

# ==============================================================================
# Sessions
# ==============================================================================

proc sessions {} {
  set list {}
  lappend list {openroad port_cts func {SS FF}}
  lappend list {openroad port_grt func {SS FF}}
  foreach level {tsu_port tsu_tile} {
    foreach mode {func shift} { foreach corner {SS FF} { lappend list [list openroad ${level}_signoff $mode $corner] } }
  }
  lappend list {openroad tile_cts func {SS FF}}
  lappend list {openroad tile_func func {SS FF}}
  lappend list {openroad tile_shift_fast shift FF}
  lappend list {openroad tile_shift_slow shift SS}
  foreach mode {func shift} { foreach corner {SS FF} { lappend list [list sta flat $mode $corner] } }
  return $list
}

proc run_sessions {} {
  set out [setting HOLD_OUT]
  set jobs [setting HOLD_JOBS 3]
  set waiting [sessions]
  set running {}
  while {[llength $waiting] || [dict size $running]} {
    while {[llength $waiting] && [dict size $running] < $jobs} {
      set session [lindex $waiting 0]
      set waiting [lrange $waiting 1 end]
      lassign $session tool view mode corners
      set log [file join $out $view.$mode.[join $corners _].log]
      if {[setting HOLD_ONLY all] ne "all" && $view ni [setting HOLD_ONLY]} continue
      set command [list env HOLD_VIEW=$view HOLD_MODE=$mode HOLD_CORNERS=$corners \
        $tool -no_splash -no_init -exit [info script] >& $log]
      if {$tool eq "openroad"} { set command [linsert $command end-3 -threads 1] }
      dict set running [open "|$command" w] $session
      puts "session [join $session { }] started"
    }
    if {![dict size $running]} break
    after 5000
    dict for {channel session} $running {
      # A finished session stays a zombie until its channel is closed.
      set stat [file join /proc [lindex [pid $channel] 0] stat]
      if {[file exists $stat] && [lindex [split [exec cat $stat]] 2] ne "Z"} continue
      if {[catch {close $channel} error]} { error "session [join $session { }] failed, see its log in $out" }
      dict unset running $channel
      puts "session [join $session { }] done"
    }
  }
}

# ==============================================================================
# Tables
# ==============================================================================

proc read_endpoints {name} {
  set path [readable [file join [setting HOLD_OUT] $name.tsv]]
  set channel [open $path]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 1]]} {
      error "$path: unparsed line '$line'"
    }
    dict set rows [lindex $fields 0] [lrange $fields 1 2]
  }
  close $channel
  if {![dict size $rows]} { error "$path holds no endpoints" }
  return $rows
}

proc read_cells {name} {
  set path [readable [file join [setting HOLD_OUT] $name.cells.txt]]
  set channel [open $path]
  set cells {}
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set fields [split $line \t]
    dict set cells [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel
  return $cells
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  lindex $sorted [expr {max($index, 0)}]
}

# Loss is the repair view's slack minus sign-off's, so a positive loss is
# hold that sign-off does not see. Protected endpoints are those that the
# repair view put within the band above the margin.
proc compare {report title reference_rows rows skipped} {
  global margin protected_band
  set losses {}
  set protected {}
  foreach {name row} $rows {
    if {[dict exists $skipped $name] || ![dict exists $reference_rows $name]} continue
    lassign $row slack
    lassign [dict get $reference_rows $name] reference class
    set loss [expr {$slack - $reference}]
    dict lappend losses $class $loss
    if {$slack < $margin + $protected_band} { dict lappend protected $class $loss }
  }
  set table {}
  foreach class {scan tap domain other} {
    if {![dict exists $losses $class]} continue
    set values [dict get $losses $class]
    set near [expr {[dict exists $protected $class] ? [dict get $protected $class] : {}}]
    set worst_near [expr {[llength $near] ? [tcl::mathfunc::max {*}$near] : "-"}]
    set cover [expr {[llength $near] ? max(0, int(ceil($worst_near))) : "-"}]
    puts $report [format "%-8s %-7s %8d %8.1f %8.1f %8.1f %9d %10s %8s" $class {*}$title [llength $values] \
      [tcl::mathfunc::max {*}$values] [percentile $values 0.99] [percentile $values 0.5] [llength $near] \
      [expr {$worst_near eq "-" ? "-" : [format %.1f $worst_near]}] $cover]
    dict set table $class $worst_near
  }
  return $table
}

proc table_header {report} {
  puts $report [format "%-8s %-7s %8s %8s %8s %8s %9s %10s %8s" class scene ends worst p99 median protected "worst prot" margin]
}

# Endpoints behind hold cells that the flow added after the repair view.
proc regrown {view signoff} {
  set before [read_cells $view]
  set after [read_cells $signoff]
  set skipped {}
  set added 0
  dict for {cell loads} $after {
    if {[dict exists $before $cell]} continue
    incr added
    foreach load $loads { dict set skipped $load 1 }
  }
  return [list $added $skipped]
}

# Cells each chain needs at a margin, from the hold_cells.tcl tables: a
# chain whose path without it has slack w at its worst scene needs
# ceil((margin - w) / step) of its cells, where step is its mean cell delay.
proc chains {level} {
  set chains {}
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set path [readable [file join [setting HOLD_CELLS] $level.$mode.$corner.tsv]]
      set channel [open $path]
      foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 11} { error "$path: unparsed line '$line'" }
        lassign $fields cell kind slack hold tap without class launch capture start end
        if {$without eq "-"} continue
        set key [list $kind $end $start]
        if {[dict exists $chains $key $cell] && [lindex [dict get $chains $key $cell] 0] <= $without} continue
        dict set chains $key $cell [list $without [expr {$hold + $tap}] $class]
      }
      close $channel
    }
  }
  return $chains
}

proc needed {without delay cells margin} {
  if {$without >= $margin} { return 0 }
  set step [expr {$delay / $cells}]
  if {$step <= 0} { return $cells }
  return [expr {min($cells, int(ceil(($margin - $without) / $step)))}]
}

proc cell_savings {report margins} {
  global margin
  puts $report "== Hold cells at the covering margin (hold_cells.tcl tables in [setting HOLD_CELLS])"
  puts $report [format "%-9s %-10s %-8s %7s %8s %7s %9s %8s" level kind class margin cells "at 15" "at cover" saved]
  foreach level {tsu_port tsu_tile} {
    set counts {}
    dict for {key cells} [chains $level] {
      set kind [lindex $key 0]
      set worst {}
      dict for {cell row} $cells { if {![llength $worst] || [lindex $row 0] < [lindex $worst 0]} { set worst $row } }
      lassign $worst without delay class
      if {$class ni {scan tap domain}} { set class other }
      if {![dict exists $margins $level $class]} continue
      set cover [dict get $margins $level $class]
      set count [dict size $cells]
      if {![dict exists $counts [list $kind $class $cover]]} { dict set counts [list $kind $class $cover] {0 0 0} }
      lassign [dict get $counts [list $kind $class $cover]] total base reduced
      dict set counts [list $kind $class $cover] [list [expr {$total + $count}] \
        [expr {$base + [needed $without $delay $count $margin]}] [expr {$reduced + [needed $without $delay $count $cover]}]]
    }
    foreach key [lsort [dict keys $counts]] {
      lassign $key kind class cover
      lassign [dict get $counts $key] total base reduced
      puts $report [format "%-9s %-10s %-8s %7s %8d %7d %9d %8d" $level $kind $class $cover $total $base $reduced [expr {$base - $reduced}]]
    }
  }
}

proc keep_worst {variable view class value} {
  upvar 1 $variable needs
  if {$value eq "-"} return
  if {![dict exists $needs $view $class] || [dict get $needs $view $class] < $value} { dict set needs $view $class $value }
}

proc worst_of {needs view class} {
  expr {[dict exists $needs $view $class] ? [dict get $needs $view $class] : "-"}
}

proc summarize {} {
  set out [setting HOLD_OUT]
  set needs {}
  set report [open [file join $out hold_margin.txt] w]

  # Repair views against sign-off
  foreach {level view modes} {
    tsu_port port_cts         {func shift}
    tsu_port port_grt         {func shift}
    tsu_tile tile_cts         {func shift}
    tsu_tile tile_func        {func}
    tsu_tile tile_shift_fast  {shift}
    tsu_tile tile_shift_slow  {shift}
  } {
    lassign [regrown $view ${level}_signoff] added skipped
    puts $report "== $level: $view against sign-off ($added hold cells added later, [dict size $skipped] endpoints behind them left out)"
    table_header $report
    foreach mode $modes {
      foreach corner {SS FF} {
        set repair_mode [expr {[string match tile_shift* $view] ? "shift" : "func"}]
        set name $view.$repair_mode.$corner
        if {![file exists [file join $out $name.tsv]]} continue
        set covers [compare $report [list "$corner $mode"] [read_endpoints ${level}_signoff.$mode.$corner] \
          [read_endpoints $name] $skipped]
        dict for {class cover} $covers { keep_worst needs $view $class $cover }
      }
    }
    puts $report ""
  }

  # Flat tile against the partition alone, each instance
  puts $report "== tsu_port inside the tile: flat timing against the partition's own sign-off"
  table_header $report
  foreach mode {func shift} {
    foreach corner {SS FF} {
      set reference [read_endpoints tsu_port_signoff.$mode.$corner]
      set rows {}
      foreach partition {u_port0 u_port1 u_port2 u_port3} {
        dict for {name row} [read_endpoints flat_$partition.$mode.$corner] {
          if {![dict exists $reference $name]} continue
          if {[dict exists $rows $name] && [lindex [dict get $rows $name] 0] <= [lindex $row 0]} continue
          dict set rows $name $row
        }
      }
      # The partition alone stands as the repair view here, so the loss is its
      # slack minus that of the worst instance in the flat tile.
      set alone {}
      set flat {}
      dict for {name row} $rows {
        set own [dict get $reference $name]
        dict set alone $name $own
        dict set flat $name [list [lindex $row 0] [lindex $own 1]]
      }
      dict for {class cover} [compare $report [list "$corner $mode"] $flat $alone {}] { keep_worst needs flat $class $cover }
    }
  }

  # Margins per class from the last repair before routing at each level. A
  # partition endpoint inside the tile loses both its extraction loss and
  # the flat timing loss, so the two add. Tap inputs are left out of the
  # flat term: flat timing starts them at the tile's ports through the tile's
  # own tap chains, so their difference is the budget split between the
  # levels rather than a loss of the partition's repair.
  set margins {}
  foreach class {scan tap domain other} {
    set port [worst_of $needs port_grt $class]
    set flat [expr {$class eq "tap" ? "-" : [worst_of $needs flat $class]}]
    set flat [expr {$flat eq "-" ? 0 : max(0, $flat)}]
    if {$port ne "-"} { dict set margins tsu_port $class [expr {max(0, int(ceil($port + $flat)))}] }
    set tile "-"
    foreach view {tile_func tile_shift_fast tile_shift_slow} {
      set value [worst_of $needs $view $class]
      if {$value ne "-" && ($tile eq "-" || $value > $tile)} { set tile $value }
    }
    if {$tile ne "-"} { dict set margins tsu_tile $class [expr {max(0, int(ceil($tile)))}] }
  }
  puts $report "== Covering margin per class (ps): tsu_port from port_grt plus flat, tsu_tile from the global route runs"
  dict for {level classes} $margins { dict for {class value} $classes { puts $report [format "%-9s %-8s %4d" $level $class $value] } }
  puts $report ""

  # Hold cells at the covering margins
  if {[setting HOLD_CELLS ""] ne ""} { cell_savings $report $margins }
  close $report
  puts "hold margin: [file join $out hold_margin.txt]"
}

# ==============================================================================
# Main
# ==============================================================================

if {[info exists ::env(HOLD_VIEW)]} {
  set view [setting HOLD_VIEW]
  set mode [setting HOLD_MODE]
  set corners [setting HOLD_CORNERS]
  if {$view eq "flat"} {
    flat_view $mode $corners
  } elseif {[regexp {^(tsu_port|tsu_tile)_signoff$} $view -> level]} {
    signoff_view $level $mode $corners
  } else {
    flow_view $view $mode $corners
  }
} else {
  file mkdir [setting HOLD_OUT]
  if {[setting HOLD_SUMMARY_ONLY 0] ne "1"} { run_sessions }
  summarize
}
