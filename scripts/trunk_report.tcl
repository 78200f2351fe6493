# ==============================================================================
# trunk_report.tcl: core clock trunk and port clock targets
# ==============================================================================

set ::flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Targets of the specification (ps, percent)
set core_insertion_limit 595.0
set core_skew_limit      100.0
set port_insertion_limit 350.0
set port_skew_limit       80.0
set gated_share_limit     85.0
set gates {u_gate_port0 u_gate_port1 u_gate_port2 u_gate_port3 u_gate_cfg}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------
# Late and early arrival of the rising edge at each clock pin, with the SDC's
# derates and propagated clocks.
proc arrivals {pins} {
  set result {}
  foreach pin $pins {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    dict set result [get_full_name $pin] [list $late $early]
  }
  return $result
}

# Output pin of the deepest cell that two clock pins share, or {} when they
# share only the clock port.
proc common_point {first second} {
  set shared {}
  set earlier [get_fanin -to [get_pins $first] -flat -only_cells]
  foreach cell [get_fanin -to [get_pins $second] -flat -only_cells] {
    if {[lsearch -exact $earlier $cell] >= 0} { lappend shared $cell }
  }
  set deepest {}
  set deepest_late -1e30
  foreach cell $shared {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set late [get_property $pin arrival_max_rise]
      if {[string is double -strict $late] && $late > $deepest_late} {
        set deepest $pin
        set deepest_late $late
      }
    }
  }
  return $deepest
}

# Insertion and skew of a group of clock pins. Skew is the latest late arrival
# less the earliest early arrival, less the derate difference on the clock
# path that those two pins share.
proc group_figures {group} {
  set count [dict size $group]
  set latest_pin {}
  set earliest_pin {}
  set latest -1e30
  set earliest 1e30
  set shortest 1e30
  set sum 0.0
  dict for {pin times} $group {
    lassign $times late early
    set sum [expr {$sum + $late}]
    if {$late > $latest} { set latest $late; set latest_pin $pin }
    if {$early < $earliest} { set earliest $early; set earliest_pin $pin }
    if {$late < $shortest} { set shortest $late }
  }
  set credit 0.0
  set common [common_point $latest_pin $earliest_pin]
  if {$common ne ""} {
    set credit [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
  }
  dict create count $count late_min $shortest late_max $latest mean [expr {$sum / $count}] \
    early_min $earliest skew [expr {$latest - $earliest - $credit}] credit $credit \
    latest_pin $latest_pin earliest_pin $earliest_pin
}

proc figures_row {name figures} {
  puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" $name [dict get $figures count] \
    [dict get $figures early_min] [dict get $figures late_min] [dict get $figures late_max] \
    [dict get $figures mean] [dict get $figures skew]]
}

proc figures_header {} {
  puts [format "%-22s %6s %9s %9s %9s %9s %9s" region sinks "min early" "min late" "max late" "mean late" skew]
}

proc level_of {pin} {
  if {[regexp {^(u_port[0-3])/} $pin -> partition]} { return $partition }
  return top
}

proc subset {group names} {
  set result {}
  foreach name $names { dict set result $name [dict get $group $name] }
  return $result
}

if {[catch {
  lassign [flat_read] corner mode
  if {$corner ne "SS" || $mode ne "func"} {
    puts "trunk report: the targets are set at SS in func mode; this run is $corner $mode"
  }

  # ----------------------------------------------------------------------------
  # Core clock regions
  # ----------------------------------------------------------------------------
  set core_pins [all_registers -clock core_clk -clock_pins]
  if {![llength $core_pins]} { error "no register is clocked by core_clk" }
  set core [arrivals $core_pins]
  set srams {}
  foreach pin $core_pins {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams [get_full_name $pin]
    }
  }

  set icgs [get_cells -hierarchical * -filter "ref_name =~ ICG*"]
  set regions {}
  set gate_cells {}
  foreach gate $gates {
    set found {}
    foreach cell $icgs {
      if {[regexp "^$gate\[./\]" [get_full_name $cell]]} { lappend found $cell }
    }
    if {[llength $found] != 1} { error "[llength $found] ICG cells found for $gate, not 1" }
    set cell [lindex $found 0]
    dict set gate_cells $gate $cell
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set behind {}
    foreach pin [get_fanout -from $output -flat -endpoints_only] {
      set name [get_full_name $pin]
      if {[dict exists $core $name]} { lappend behind $name }
    }
    dict set regions $gate $behind
  }

  set gated {}
  dict for {gate names} $regions {
    foreach name $names { dict set gated $name $gate }
  }
  set free {}
  dict for {name times} $core {
    if {![dict exists $gated $name]} { lappend free $name }
  }
  dict set regions free $free

  puts ""
  puts "Core clock latency by region ($corner, from the core_clk pin, ps)"
  figures_header
  dict for {region names} $regions {
    set label [expr {$region eq "free" ? "free clock" : "behind $region"}]
    if {[llength $names]} {
      figures_row $label [group_figures [subset $core $names]]
    } else {
      puts [format "%-22s %6d" $label 0]
    }
  }
  foreach level {top u_port0 u_port1 u_port2 u_port3} {
    set names [lsearch -all -inline -regexp [dict keys $core] [expr {$level eq "top" ? {^[^/]*$} : "^$level/"}]]
    if {[llength $names]} { figures_row "level $level" [group_figures [subset $core $names]] }
  }
  set all_core [group_figures $core]
  figures_row "all core_clk sinks" $all_core
  puts [format "skew pair: late %s, early %s, shared-path credit %.1f ps" \
    [dict get $all_core latest_pin] [dict get $all_core earliest_pin] [dict get $all_core credit]]

  flat_item [expr {[dict get $all_core late_max] <= $core_insertion_limit}] \
    [format "core_clk insertion %.1f ps (max late, %d flops and %d SRAMs; limit %.0f)" \
      [dict get $all_core late_max] [expr {[dict size $core] - [llength $srams]}] [llength $srams] $core_insertion_limit]
  flat_item [expr {[dict get $all_core skew] <= $core_skew_limit}] \
    [format "core_clk skew %.1f ps over the top and all partitions (limit %.0f)" [dict get $all_core skew] $core_skew_limit]

  # ----------------------------------------------------------------------------
  # Gates
  # ----------------------------------------------------------------------------
  set flops [expr {[dict size $core] - [llength $srams]}]
  set gated_flops 0
  dict for {name gate} $gated {
    if {$name ni $srams} { incr gated_flops }
  }
  set share [expr {100.0 * $gated_flops / $flops}]
  set units {}
  foreach name $free {
    regexp {^(?:(u_port[0-3])/)?([^./]+)} $name -> partition unit
    dict incr units [string trimleft "$partition/$unit" /]
  }
  set listing {}
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
    lappend listing "$unit $count"
  }
  puts "free clock flops by unit: [join [lrange $listing 0 11] {, }]"
  flat_item [expr {$share >= $gated_share_limit}] \
    [format "gated share %.1f%% (%d of %d core_clk flops behind the five gates; limit %.0f%%)" \
      $share $gated_flops $flops $gated_share_limit]

  puts ""
  puts "Gate enables (setup at the gate, against its own clock arrival)"
  dict for {gate cell} $gate_cells {
    set master [get_property $cell ref_name]
    set region_srams 0
    foreach name [dict get $regions $gate] {
      if {$name in $srams} { incr region_srams }
    }
    set region_flops [expr {[llength [dict get $regions $gate]] - $region_srams}]
    flat_item [expr {[string match ICGx1_ASAP7_75t_* $master] && $region_flops > 0}] \
      "$gate is [get_full_name $cell] ($master), clocking $region_flops flops and $region_srams SRAMs"
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
    if {![llength $paths]} {
      flat_item 0 "$gate enable [get_full_name $enable] has no timed path"
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    flat_item [expr {$slack >= 0}] [format "%s enable setup slack %.1f ps (gate clock arrival %.1f ps)" \
      $gate $slack [get_property $clock_pin arrival_max_rise]]
  }

  # ----------------------------------------------------------------------------
  # Port clocks
  # ----------------------------------------------------------------------------
  puts ""
  puts "Port clock latency by partition ($corner, from the tile pins, ps)"
  figures_header
  foreach clock {rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 tx_clk} {
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} { error "no register is clocked by $clock" }
    set group [arrivals $pins]
    set by_level {}
    dict for {name times} $group { dict lappend by_level [level_of $name] $name }
    foreach level [lsort [dict keys $by_level]] {
      set figures [group_figures [subset $group [dict get $by_level $level]]]
      figures_row "$clock $level" $figures
      flat_item [expr {[dict get $figures late_max] <= $port_insertion_limit}] \
        [format "%s insertion in %s %.1f ps (limit %.0f)" $clock $level [dict get $figures late_max] $port_insertion_limit]
      flat_item [expr {[dict get $figures skew] <= $port_skew_limit}] \
        [format "%s skew in %s %.1f ps (limit %.0f)" $clock $level [dict get $figures skew] $port_skew_limit]
    }
  }
} error]} {
  flat_item 0 "trunk report could not run: $error"
}

puts "trunk report: $flat_passed passed, $flat_failed failed"
exit [expr {$flat_failed ? 1 : 0}]
