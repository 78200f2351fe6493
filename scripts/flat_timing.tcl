# ==============================================================================
# flat_timing.tcl: flat timing of the tile and its partitions
# ==============================================================================

set flat_passed 0
set flat_failed 0

proc flat_item {ok text} {
  global flat_passed flat_failed
  if {$ok} {
    puts "PASS  $text"
    incr flat_passed
  } else {
    puts "FAIL  $text"
    incr flat_failed
  }
}

proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc flat_file {path} {
  if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
    error "cannot read '$path'"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
proc flat_read {} {
  set corner [flat_setting FLAT_CORNER SS]
  set mode   [flat_setting FLAT_MODE func]
  set project [file normalize [file join [file dirname [info script]] ..]]
  set library [file join [flat_setting FLOW_HOME /opt/orfs/flow] platforms asap7 lib NLDM]

  set tile_netlist [flat_file [flat_setting TILE_NETLIST]]
  set port_netlist [flat_file [flat_setting PORT_NETLIST]]
  set tile_spef    [flat_file [flat_setting TILE_SPEF]]
  set port_spefs   [flat_setting PORT_SPEF]
  if {[llength $port_spefs] == 1} { set port_spefs [lrepeat 4 $port_spefs] }
  if {[llength $port_spefs] != 4} { error "PORT_SPEF holds [llength $port_spefs] files, not 1 or 4" }
  foreach spef $port_spefs { flat_file $spef }
  set sdc [flat_file [flat_setting FLAT_SDC [file join $project constraints tsu_tile.$mode.sdc]]]

  # Liberty of the corner
  if {$corner ni {SS FF TT}} { error "FLAT_CORNER must be SS, FF or TT, not '$corner'" }
  suppress_msg 1212 198 1010
  set gate_conditions 0
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set views [lsort [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
      if {![llength $views]} { error "no $group ${vt}VT Liberty at $corner in $library" }
      set view [lindex $views 0]
      if {$group eq "SEQ"} {
        lassign [flat_open_gates $view] view removed
        incr gate_conditions $removed
      }
      read_liberty $view
    }
  }
  # The SRAM has a typical view only, which the SDC derates twice as much.
  read_liberty [flat_file [flat_setting SRAM_LIB $library/fakeram_256x128.lib]]

  # Every cell needs a timing view, because the reader would otherwise take it
  # as an empty box. Physical cells have none.
  set masters {}
  foreach netlist [list $tile_netlist $port_netlist] {
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    foreach {line master} [regexp -all -inline -line {^\s*([A-Za-z_][\w$]*)\s+\S+\s*\(} $text] {
      dict set masters $master 1
    }
  }
  set missing {}
  foreach master [dict keys $masters] {
    if {$master in {module tsu_port} || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {![llength [get_lib_cells -quiet */$master]]} { lappend missing $master }
  }
  if {[llength $missing]} { error "no timing view of [join $missing {, }]" }

  # Netlists: the partition module first, so that the tile's four instances
  # bind to it rather than to a timing view.
  read_verilog $port_netlist
  read_verilog $tile_netlist
  link_design tsu_tile
  set partitions [get_cells -quiet {u_port0 u_port1 u_port2 u_port3}]
  if {[llength $partitions] != 4} { error "the tile netlist has [llength $partitions] partition instances, not 4" }
  foreach partition $partitions {
    if {![get_property $partition is_hierarchical]} {
      error "[get_full_name $partition] is bound to a timing view, not to the partition netlist"
    }
  }

  # Constraints. The tile's SDC names partition pins, which are leaf pins at
  # the tile but module pins here, where no path ends. Exceptions to them are
  # applied through the pin instead.
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command flat_original_$command
    interp alias {} $command {} flat_exception $command
  }
  rename set_input_delay flat_original_set_input_delay
  interp alias {} set_input_delay {} flat_input_delay
  set ::clock_tree_built 1
  set ::flat_through_pins 0
  set ::flat_reference_pins 0
  read_sdc $sdc
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path set_input_delay} {
    interp alias {} $command {}
    rename flat_original_$command $command
  }
  set_propagated_clock [all_clocks]

  # The partition's own SDC bounds every path between its port clocks and the
  # core clock, each a Gray pointer or a FIFO word read under one, by the
  # shortest period without a hold check. Those clocks meet only inside the
  # partitions, so the same bound applies here under the tile's clock names,
  # to paths launched by registers. Paths from the tile's ports keep the
  # tile's own constraints: in shift, the scan inputs are timed against the
  # core clock into chains that shift on the port clocks.
  set crossing_bound 941.0
  set core_clocks [get_clocks -quiet {core_clk gclk_*}]
  set port_clocks [get_clocks -quiet {rx_clk_* tx_clk}]
  set core_registers [all_registers -clock $core_clocks]
  set port_registers [all_registers -clock $port_clocks]
  if {![llength $core_registers] || ![llength $port_registers]} {
    error "no registers on the core clocks or on the port clocks"
  }
  set_max_delay $crossing_bound -ignore_clock_latency -from $port_registers -to $core_clocks
  set_false_path -hold -from $port_registers -to $core_clocks
  set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $port_clocks
  set_false_path -hold -from $core_registers -to $port_clocks

  # Parasitics
  read_spef $tile_spef
  foreach partition {u_port0 u_port1 u_port2 u_port3} spef $port_spefs {
    read_spef -path $partition $spef
  }

  # Every driven net with loads must have parasitics. Unread input ports and
  # unloaded outputs have no wire to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set unannotated {}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    }
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend unannotated $name
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers have no parasitics, such as [lrange $unannotated 0 4]"
  }

  puts "flat: corner $corner, mode $mode, constraints $sdc"
  puts "flat: $gate_conditions conditions of clock gate arcs left out of the Liberty views read"
  puts "flat: netlists $tile_netlist and $port_netlist (u_port0..3)"
  foreach spef [concat [list $tile_spef] $port_spefs] {
    set note [expr {[string match *estimated* [file tail $spef]] ? "estimated from placement, not extracted" : "extracted"}]
    puts "flat: parasitics $spef ($note)"
  }
  puts "flat: $::flat_through_pins exception pins at partition boundaries taken as -through"
  puts "flat: $::flat_reference_pins input delays referred to the first clock pin inside a partition"
  return [list $corner $mode]
}

# Clock gate arcs (flow/common/open_gates.tcl): OpenSTA passes no clock edge
# through a kit clock gate whose test enable is held at 1, so each sequential
# view is read from a run-time copy without the arcs' conditions.
source [file join [file dirname [file normalize [info script]]] .. flow common open_gates.tcl]
proc flat_open_gates {view} {
  set folder [file join [flat_setting FLAT_WORK /tmp] flat_liberty_[pid]]
  set ::flat_liberty_folder $folder
  return [open_gate_view $view $folder]
}

# A reference pin on a partition's clock pin is a module pin here, which has
# no arrival of its own. The first clock pin inside the partition on that net
# stands in for it.
proc flat_input_delay {args} {
  set arguments $args
  set index [lsearch -exact $arguments -reference_pin]
  if {$index >= 0} {
    set pin [get_pins [lindex $arguments [expr {$index + 1}]]]
    if {[get_property $pin is_hierarchical]} {
      set prefix "[get_full_name [get_cells -of_objects $pin]]/"
      set inside {}
      set nets [concat [get_nets -quiet -of_objects $pin] [get_nets -quiet [get_full_name $pin]]]
      foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
        set name [get_full_name $load]
        if {![get_property $load is_hierarchical] && [string first $prefix $name] == 0} { lappend inside $name }
      }
      set inside [lsort -unique $inside]
      if {![llength $inside]} {
        error "[get_full_name $pin] leads to no pin inside its partition"
      }
      lset arguments [expr {$index + 1}] [get_pins [lindex $inside 0]]
      incr ::flat_reference_pins
    }
  }
  uplevel 1 [linsert $arguments 0 flat_original_set_input_delay]
}

# An exception whose -to list holds module pins is applied with -through.
proc flat_exception {command args} {
  set arguments $args
  set index [lsearch -exact $arguments -to]
  if {$index >= 0} {
    set targets [lindex $arguments [expr {$index + 1}]]
    set hierarchical 0
    foreach target $targets {
      if {[catch {get_property $target is_hierarchical} flag] == 0 && $flag} { incr hierarchical }
    }
    if {$hierarchical && $hierarchical == [llength $targets]} {
      lset arguments $index -through
      incr ::flat_through_pins $hierarchical
    }
  }
  # Argument expansion fails here when sta runs this file directly, so the
  # call is built with linsert.
  uplevel 1 [linsert $arguments 0 flat_original_$command]
}

# Clock path of a pin, from the pin up to the clock port: the cells that
# drive it, nearest first, each as {cell output_pin}. The path follows the
# buffer input A and a clock gate's CLK. The trunk report and the tile's
# trim stage (flow/tsu_tile/trim_flat.tcl) use it.
proc clock_path {pin} {
  set path {}
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    set iterator [$pin connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
        set driver $other
        break
      }
    }
    $iterator finish
    if {$driver eq "" || [$driver is_top_level_port]} { return $path }
    set cell [$driver instance]
    lappend path [list $cell $driver]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      set inputs [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    }
    if {[llength $inputs] != 1} {
      error "clock path of [get_full_name $pin] passes [get_full_name $cell], which is no buffer or clock gate"
    }
    set pin [lindex $inputs 0]
  }
  error "clock path of [get_full_name $pin] is deeper than 100 cells"
}

if {[info exists ::flat_read_only] && $::flat_read_only} { return }

proc worst_path {paths} {
  set worst {}
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

# ------------------------------------------------------------------------------
# Slack per clock
# ------------------------------------------------------------------------------
if {[catch {
  lassign [flat_read] corner mode
  set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
  foreach clock $clocks {
    foreach delay {max min} check {setup hold} {
      # One path comes back for each path group that the clock captures in.
      set path [worst_path [find_timing_paths -path_delay $delay -to [get_clocks $clock] -group_path_count 1]]
      if {$path eq ""} {
        puts "note: no $check check is captured by $clock"
        continue
      }
      set slack [get_property $path slack]
      flat_item [expr {$slack >= 0}] [format "%-2s %-5s %-5s %-12s worst slack %9.1f ps at %s" \
        $corner $mode $check $clock $slack [get_full_name [get_property $path endpoint]]]
    }
  }

  # Path delay bounds between clocks and from ports end on no capturing
  # clock, so every endpoint is judged once more.
  foreach delay {max min} check {setup hold} {
    set worst [worst_path [find_timing_paths -path_delay $delay -group_path_count 1]]
    if {$worst eq ""} {
      flat_item 0 "$corner $mode $check: no timed path"
      continue
    }
    flat_item [expr {[get_property $worst slack] >= 0}] [format "%-2s %-5s %-5s %-12s worst slack %9.1f ps at %s" \
      $corner $mode $check "every path" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
  }

  # Worst paths
  puts ""
  puts "Worst setup paths"
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
  puts "Worst hold paths"
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
  report_tns -digits 1
  report_wns -digits 1
} error]} {
  flat_item 0 "flat timing could not run at [flat_setting FLAT_CORNER SS] [flat_setting FLAT_MODE func]: $error"
}

if {[info exists ::flat_liberty_folder]} { file delete -force $::flat_liberty_folder }
puts "flat timing: $flat_passed passed, $flat_failed failed"
exit [expr {$flat_failed ? 1 : 0}]
