# ==============================================================================
# clocked_registers.tcl: a clock at every register in one mode
# ==============================================================================

# One level's netlist and its own constraints, with the kit's Liberty as it
# stands: a clock that no generated clock carries past a clock gate leaves
# the registers behind it untimed, which sign-off does not report.

set passed 0
set failed 0

proc item {ok text} {
  global passed failed
  if {$ok} {
    puts "PASS  $text"
    incr passed
  } else {
    puts "FAIL  $text"
    incr failed
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "cannot read '$path'" }
  return $path
}

if {[catch {
  set level   [setting CLOCKED_LEVEL]
  set mode    [setting CLOCKED_MODE]
  set netlist [readable [setting CLOCKED_NETLIST]]
  set sdc     [readable [setting CLOCKED_SDC]]
  set library [file join [setting FLOW_HOME] platforms asap7 lib NLDM]

  # Slow corner views
  suppress_msg 1212 198 1010
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set views [lsort [glob -nocomplain $library/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]]
      if {![llength $views]} { error "no $group ${vt}VT Liberty at SS in $library" }
      read_liberty [lindex $views 0]
    }
  }
  read_liberty [readable $library/fakeram_256x128.lib]
  if {$level eq "tsu_tile"} {
    read_liberty [readable [setting CLOCKED_PORT_VIEW]]
  }

  read_verilog $netlist
  link_design $level
  set ::clock_tree_built 1
  read_sdc $sdc

  # Register clock pins and their clock arrivals. Behind a gate that passes
  # no edge, a pin still lists its clock but has no arrival (-INF).
  set pins [all_registers -clock_pins]
  if {![llength $pins]} { error "no register clock pin in $netlist" }
  set unclocked {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![llength [get_property $pin clocks]] || ![string is double -strict $arrival]
        || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
    }
  }
  set count [llength $pins]
  if {[llength $unclocked]} {
    item 0 [format "%s %s: %d of %d register clock pins have no clock arrival, such as %s" \
      $level $mode [llength $unclocked] $count [join [lrange $unclocked 0 4] {, }]]
  } else {
    item 1 [format "%s %s: every one of %d register clock pins has a clock arrival" $level $mode $count]
  }
} error]} {
  item 0 "clocked registers could not run: $error"
}

puts "clocked registers: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
