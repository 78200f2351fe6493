# ==============================================================================
# hold_cells.tcl: hold cells sorted by the paths they repair
# ==============================================================================

# Each mode and corner is timed in an openroad session of its own, which this
# script starts on itself with HOLD_LEVEL, HOLD_MODE and HOLD_CORNER set.

set project [file normalize [file join [file dirname [info script]] ..]]
set corners {SS FF}
set modes {func shift}
set unclassified_limit 20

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
# One mode and corner
# ==============================================================================

proc ps {seconds} { expr {$seconds * 1e12} }

proc earliest {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

proc pin_port_name {pin} {
  set name [get_full_name $pin]
  regexp {/([^/]+)$} $name -> name
  return $name
}

proc instance_ref {pin} {
  if {[$pin is_top_level_port]} { return "" }
  get_property [get_cells -of_objects $pin] ref_name
}

# Tap ports are rx_tap_* and tx_tap_* at both levels (rx_tap_data_0[5] at the tile).
proc classify {start end} {
  set tap {^(rx|tx)_tap_}
  set start_name [get_full_name $start]
  set start_ref [instance_ref $start]
  set start_port [$start is_top_level_port]
  set start_register [expr {!$start_port && [get_property $start is_register_clock]}]
  if {[$end is_top_level_port]} {
    if {$start_port && [regexp $tap $start_name]} { return tap }
    return other:output_port
  }
  set end_ref [instance_ref $end]
  set end_pin [pin_port_name $end]

  if {$start_port && [regexp $tap $start_name]} { return tap }
  if {$end_ref eq "tsu_port"} {
    if {[regexp $tap $end_pin]} { return tap }
    return partition_input
  }
  if {$end_pin eq "SI"} {
    if {$start_register} { return scan }
    if {$start_port} { return other:scan_port }
  }
  if {$start_ref eq "tsu_port"} { return partition_output }
  if {$start_port} { return top_input }
  if {[string match fakeram* $end_ref]} { return other:sram_input }
  if {[string match ICG* $end_ref]} { return other:clock_gate_enable }
  if {$end_pin in {RESETN SETN}} { return other:reset_removal }
  if {$end_pin eq "D" && $start_register} { return domain }
  return unclassified
}

# Output pin that ends the run of single-load buffers after a hold cell: every
# cell on the run sees the same paths, so the run is timed once.
proc run_end {cell} {
  set pin [get_pins [get_full_name $cell]/Y]
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} break
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects $net]]} break
    set next [get_cells -of_objects $loads]
    if {![regexp {^(BUF|HB[1-4])x} [get_property $next ref_name]]} break
    set pin [get_pins [get_full_name $next]/Y]
  }
  return $pin
}

proc time_scene {level mode corner} {
  global project
  set build [setting HOLD_BUILD]
  set out [setting HOLD_OUT]
  set library [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]
  set role [dict get {SS slow FF fast} $corner]

  # Libraries
  suppress_msg 1212 198 1010
  source [file join $project flow common open_gates.tcl]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set view [lindex [lsort [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
      if {$view eq ""} { error "no $group $vt Liberty at $corner in $library" }
      # The tile's sign-off reads the sequential views without the clock
      # gates' arc conditions, because OpenSTA passes no clock edge through a
      # gate whose test enable is held at 1.
      if {$level eq "tsu_tile" && $group eq "SEQ"} {
        set view [lindex [open_gate_view $view [file join $out liberty_$mode$corner]] 0]
      }
      read_liberty $view
    }
  }
  read_liberty [readable $library/fakeram_256x128.lib]
  if {$level eq "tsu_tile"} {
    read_liberty [readable $build/tsu_tile/views/tsu_port_$role.lib]
  }

  # Layout and parasitics
  read_db [readable $build/$level/results/6_final.odb]
  set spef [readable $build/signoff/$level/parasitics/$corner.spef]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # Constraints as the sign-off reads them
  foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  set here [pwd]
  cd $project
  read_sdc [readable $project/constraints/$level.$mode.sdc]
  cd $here
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "scene $level $mode $corner: worst hold slack [format %.1f [ps [sta::worst_slack_cmd min]]] ps"

  # Hold cells: repair_timing's hold buffers and the tile's tap delay cells
  set hold_cells [get_cells -quiet -filter "ref_name =~ BUF*" hold*]
  set tap_cells [get_cells -quiet tap_delay_*]
  if {![llength $hold_cells] && ![llength $tap_cells]} { error "no hold cells found in $level" }
  set kind {}
  foreach cell $hold_cells { dict set kind [get_full_name $cell] hold }
  foreach cell $tap_cells { dict set kind [get_full_name $cell] tap_delay }
  puts "scene $level $mode $corner: [llength $hold_cells] hold buffers, [llength $tap_cells] tap delay cells"

  set listing [open [file join $out $level.$mode.$corner.tsv] w]
  puts $listing "# cell kind slack delay_hold delay_tap slack_without class launch capture start end"
  set timed {}
  set unclassified 0
  foreach cell [concat $hold_cells $tap_cells] {
    set name [get_full_name $cell]
    set key [get_full_name [run_end $cell]]
    if {![dict exists $timed $key]} {
      set ends [find_timing_paths -through [get_pins $key] -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $ends]} {
        dict set timed $key [list - - - - unchecked - - - -]
      } else {
        # Path ends are freed by the next query, so their figures are taken first.
        set end [lindex $ends 0]
        set slack [ps [$end slack]]
        set capture [ps [$end target_clk_delay]]
        set pins [[$end path] pins]
        # With propagated clocks the path runs on through the launching clock
        # tree, so it starts at the first register clock pin before the end.
        set end_pin [lindex $pins 0]
        set start_pin [lindex $pins end]
        foreach pin [lrange $pins 1 end] {
          if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
            set start_pin $pin
            break
          }
        }

        # Delay of every hold cell on the path, input to output
        set delay {hold 0.0 tap_delay 0.0}
        foreach pin $pins {
          set owner [file dirname [get_full_name $pin]]
          if {[pin_port_name $pin] ne "Y" || ![dict exists $kind $owner]} continue
          dict set delay [dict get $kind $owner] [expr {[dict get $delay [dict get $kind $owner]] \
            + [earliest $pin] - [earliest [get_pins $owner/A]]}]
        }
        set without [expr {$slack - [dict get $delay hold] - [dict get $delay tap_delay]}]
        set class [classify $start_pin $end_pin]
        if {$class eq "unclassified"} { incr unclassified }
        set launch [earliest $start_pin]
        dict set timed $key [list [format %.2f $slack] [format %.2f [dict get $delay hold]] \
          [format %.2f [dict get $delay tap_delay]] [format %.2f $without] $class \
          [format %.2f $launch] [format %.2f $capture] [get_full_name $start_pin] [get_full_name $end_pin]]
      }
    }
    puts $listing [join [concat [list $name [dict get $kind $name]] [dict get $timed $key]] \t]
  }
  close $listing
  puts "scene $level $mode $corner: [dict size $timed] runs timed, $unclassified unclassified"
}

# ==============================================================================
# Sessions
# ==============================================================================

proc run_sessions {levels} {
  global modes corners
  set out [setting HOLD_OUT]
  set jobs [setting HOLD_JOBS 3]
  set scenes {}
  foreach level $levels { foreach mode $modes { foreach corner $corners { lappend scenes [list $level $mode $corner] } } }

  # Batches of HOLD_JOBS sessions of one thread each
  while {[llength $scenes]} {
    set batch [lrange $scenes 0 [expr {$jobs - 1}]]
    set scenes [lrange $scenes $jobs end]
    set running {}
    foreach scene $batch {
      lassign $scene level mode corner
      set log [file join $out $level.$mode.$corner.log]
      set command [list env HOLD_LEVEL=$level HOLD_MODE=$mode HOLD_CORNER=$corner \
        openroad -no_splash -no_init -threads 1 -exit [info script] >& $log]
      lappend running $scene [open "|$command" w]
    }
    foreach {scene channel} $running {
      if {[catch { close $channel }]} { error "session [join $scene { }] failed, see its log in $out" }
      puts "session [join $scene { }] done"
    }
  }
}

# ==============================================================================
# Tables
# ==============================================================================

proc read_scene {level mode corner} {
  set path [readable [file join [setting HOLD_OUT] $level.$mode.$corner.tsv]]
  set channel [open $path]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    if {[llength $fields] != 11} { error "$path: unparsed line '$line'" }
    dict set rows [lindex $fields 0] $fields
  }
  close $channel
  if {![dict size $rows]} { error "$path holds no cells" }
  return $rows
}

proc summarize {levels} {
  global modes corners unclassified_limit
  set report [open [file join [setting HOLD_OUT] hold_cells.txt] w]
  set unclassified {}
  set taps {}

  foreach level $levels {
    set scenes {}
    foreach mode $modes { foreach corner $corners { dict set scenes "$mode $corner" [read_scene $level $mode $corner] } }
    set names [dict keys [dict get $scenes "func SS"]]
    dict for {scene rows} $scenes {
      if {[dict size $rows] != [llength $names]} { error "$level $scene lists [dict size $rows] cells, not [llength $names]" }
    }

    # Each cell goes to the scene where its path fails worst without the
    # chain, or to the margin rows when it fails in none.
    set counts {}
    set histogram {}
    foreach name $names {
      set worst {}
      set failing {}
      dict for {scene rows} $scenes {
        set fields [dict get $rows $name]
        set without [lindex $fields 5]
        if {$without eq "-"} continue
        if {$without < 0} { lappend failing $scene }
        if {![llength $worst] || $without < [lindex $worst 1]} { set worst [list $scene $without $fields] }
      }
      set kind [lindex [dict get [dict get $scenes "func SS"] $name] 1]
      if {![llength $worst]} {
        dict incr counts [list $kind unchecked - -]
        continue
      }
      lassign $worst scene without fields
      set class [lindex $fields 6]
      if {$class eq "unclassified"} { lappend unclassified "$level $name [lindex $fields 9] -> [lindex $fields 10]" }
      set state [expr {[llength $failing] ? "fails in [join $failing {, }]" : "within margin"}]
      dict incr counts [list $kind $class $scene $state]

      # Clock arrival difference, capture minus launch, at the worst scene
      if {$class eq "scan"} {
        set bin [expr {int(floor(([lindex $fields 8] - [lindex $fields 7]) / 10.0)) * 10}]
        dict incr histogram $bin
      }
      if {$class eq "tap"} {
        set pin [expr {$level eq "tsu_port" ? [lindex $fields 9] : [lindex $fields 10]}]
        dict set taps $level $pin [list $scene [lindex $fields 2] [lindex $fields 3] [lindex $fields 4] \
          [lindex $fields 5] [lindex $fields 7] [lindex $fields 8]]
      }
    }

    puts $report "== $level: cells by the path they repair (worst scene, slack without the chain)"
    puts $report [format "%-10s %-20s %-6s %-6s %6s  %s" kind class mode corner cells state]
    foreach key [lsort [dict keys $counts]] {
      lassign $key kind class scene state
      lassign [concat $scene -] mode corner
      puts $report [format "%-10s %-20s %-6s %-6s %6d  %s" $kind $class $mode $corner [dict get $counts $key] $state]
    }
    if {[dict size $histogram]} {
      puts $report "\n== $level: scan inputs, capture minus launch clock arrival at the worst scene (ps)"
      foreach bin [lsort -integer [dict keys $histogram]] {
        puts $report [format "%5d to %5d %6d" $bin [expr {$bin + 10}] [dict get $histogram $bin]]
      }
    }
    puts $report ""
  }

  # Tap pins: per level, the delay built, the slack left and the clock arrivals
  dict for {level pins} $taps {
    set sums {}
    dict for {pin values} $pins {
      lassign $values scene slack hold tap without launch capture
      foreach {field value} [list slack $slack hold $hold tap $tap without $without launch $launch capture $capture] {
        dict lappend sums $field $value
      }
    }
    puts $report "== $level: tap pins with a hold cell ([dict size $pins]), mean over pins (ps)"
    dict for {field values} $sums {
      set total 0.0
      foreach value $values { set total [expr {$total + $value}] }
      puts $report [format "%-10s %8.1f  (min %.1f, max %.1f)" $field [expr {$total / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $report ""
  }
  close $report

  if {[llength $unclassified] > $unclassified_limit} {
    error "[llength $unclassified] cells with an unclassified path, over $unclassified_limit, such as\n[join [lrange $unclassified 0 9] \n]"
  }
  puts "hold cells: [llength $unclassified] unclassified (limit $unclassified_limit)"
}

# ==============================================================================
# Main
# ==============================================================================

if {[info exists ::env(HOLD_MODE)]} {
  time_scene [setting HOLD_LEVEL] [setting HOLD_MODE] [setting HOLD_CORNER]
} else {
  set levels [setting HOLD_LEVELS "tsu_port tsu_tile"]
  set build [setting HOLD_BUILD]
  foreach level $levels {
    readable $build/$level/results/6_final.odb
    foreach corner $corners { readable $build/signoff/$level/parasitics/$corner.spef }
  }
  file mkdir [setting HOLD_OUT]
  run_sessions $levels
  summarize $levels
  puts "hold cells: [file join [setting HOLD_OUT] hold_cells.txt]"
}
