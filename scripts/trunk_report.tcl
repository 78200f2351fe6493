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
set skew_spare_limit       5.0
set gates {u_gate_port0 u_gate_port1 u_gate_port2 u_gate_port3 u_gate_cfg}
set regions {west port0 port1 port2 port3}

# A built tree leaves no more clock pins than this on one net.
set leaf_fanout_limit 200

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

# Clock pins that share one net: a clock without a tree leaves thousands.
proc check_tree {clock pins} {
  set counts {}
  foreach pin $pins {
    dict incr counts [get_full_name [get_nets -of_objects $pin]]
  }
  set widest 0
  set widest_net ""
  dict for {net count} $counts {
    if {$count > $widest} {
      set widest $count
      set widest_net $net
    }
  }
  if {$widest > $::leaf_fanout_limit} {
    error "$clock has no built tree: $widest clock pins on net $widest_net"
  }
}

# Output pin of the deepest cell that two clock pins share, or {} when they
# share only the clock port. Each pin's path is kept once it is traced.
proc cached_path {name} {
  global clock_paths
  if {![info exists clock_paths($name)]} {
    set clock_paths($name) [lmap step [clock_path [get_pins $name]] {
      list [get_full_name [lindex $step 0]] [lindex $step 1]
    }]
  }
  return $clock_paths($name)
}

# The set of cells on each pin's path and the credit at each shared pin are
# kept once found: the pair search asks for them millions of times.
proc path_cells {name} {
  global path_cell_sets
  if {![info exists path_cell_sets($name)]} {
    set cells {}
    foreach step [cached_path $name] {
      dict set cells [lindex $step 0] 1
    }
    set path_cell_sets($name) $cells
  }
  return $path_cell_sets($name)
}

proc common_point {first second} {
  set upper [path_cells $second]
  foreach step [cached_path $first] {
    if {[dict exists $upper [lindex $step 0]]} { return [lindex $step 1] }
  }
  return {}
}

proc shared_credit {first second} {
  global credit_at
  set common [common_point $first $second]
  if {$common eq ""} { return 0.0 }
  set key [get_full_name $common]
  if {![info exists credit_at($key)]} {
    set credit_at($key) [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
  }
  return $credit_at($key)
}

# Insertion and skew of a group of clock pins. Skew is the largest, over
# pairs of pins, of one pin's late arrival less the other's early arrival,
# less the derate difference on the clock path that the two share. The
# credit is never negative, so only pairs whose plain difference exceeds the
# best skew found so far are traced; the search is exact.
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
  set lates {}
  set earlies {}
  dict for {pin times} $group {
    lappend lates [list $pin [lindex $times 0]]
    lappend earlies [list $pin [lindex $times 1]]
  }
  set lates [lsort -real -decreasing -index 1 $lates]
  set earlies [lsort -real -increasing -index 1 $earlies]
  set skew -1e30
  set skew_late {}
  set skew_early {}
  set credit 0.0
  foreach late_entry $lates {
    lassign $late_entry late_pin late
    if {$late - $earliest <= $skew} break
    foreach early_entry $earlies {
      lassign $early_entry early_pin early
      if {$late - $early <= $skew} break
      if {$early_pin eq $late_pin} continue
      set pair_credit [shared_credit $late_pin $early_pin]
      if {$late - $early - $pair_credit > $skew} {
        set skew [expr {$late - $early - $pair_credit}]
        set skew_late $late_pin
        set skew_early $early_pin
        set credit $pair_credit
      }
    }
  }
  if {$skew_late eq ""} {
    # A group of one pin
    set skew 0.0
    set skew_late $latest_pin
    set skew_early $earliest_pin
  }
  dict create count $count late_min $shortest late_max $latest mean [expr {$sum / $count}] \
    early_min $earliest skew $skew credit $credit \
    latest_pin $skew_late earliest_pin $skew_early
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
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end

  # ----------------------------------------------------------------------------
  # Core clock sinks by tap and by gate
  # ----------------------------------------------------------------------------
  # Every flop and SRAM on core_clk lies below one tap buffer of the trunk
  # (core_clk_tap_REGION), and a gated one also below one ICG cell. The
  # configuration flops lie below the west tap and one stop of the gated
  # configuration trunk (core_clk_config_tap_STOP).
  set core_pins [all_registers -clock core_clk -clock_pins]
  if {![llength $core_pins]} { error "no register is clocked by core_clk" }
  check_tree core_clk $core_pins
  set core [arrivals $core_pins]
  set srams {}
  set tap_of {}
  set gate_of {}
  set bank_of {}
  set double_gated {}
  set config_stop_of {}
  set regional_pattern "^([join $gates |])\[./\]"
  foreach pin $core_pins {
    set name [get_full_name $pin]
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend srams $name
    }
    set taps {}
    set icgs {}
    foreach step [clock_path $pin] {
      set cell [lindex $step 0]
      set cell_name [get_full_name $cell]
      if {[regexp {^core_clk_tap_(\w+)$} $cell_name -> region]} { lappend taps $region }
      if {[regexp {^core_clk_config_tap_(\w+)$} $cell_name -> stop]} { dict lappend config_stop_of $stop $name }
      if {[string match ICG* [get_property $cell ref_name]]} { lappend icgs $cell_name }
    }
    if {[llength $taps] != 1} {
      error "$name lies below [llength $taps] trunk taps, not 1"
    }
    # The path runs from the pin upwards, so a regional gate comes last. A
    # bank gate may sit below it or on the free clock, never two of them.
    set regional [lsearch -all -inline -regexp $icgs $regional_pattern]
    set banks [lsearch -all -inline -not -regexp $icgs $regional_pattern]
    if {[llength $regional] > 1 || [llength $banks] > 1} {
      error "$name lies below [llength $icgs] clock gates: [join $icgs {, }]"
    }
    dict lappend tap_of [lindex $taps 0] $name
    if {[llength $regional]} { dict lappend gate_of [lindex $regional 0] $name }
    if {[llength $banks]} { dict lappend bank_of [lindex $banks 0] $name }
    if {[llength $icgs] == 2} { lappend double_gated $name }
  }

  puts ""
  puts "Core clock latency by trunk region ($corner, from the core_clk pin, ps)"
  figures_header
  foreach region $regions {
    if {![dict exists $tap_of $region]} {
      if {$region ne "west"} { error "no core_clk sink below tap $region" }
      continue
    }
    figures_row "region $region" [group_figures [subset $core [dict get $tap_of $region]]]
  }
  foreach region [dict keys $tap_of] {
    if {$region ni $regions} { error "core_clk sinks below an unknown tap core_clk_tap_$region" }
  }
  foreach stop [lsort [dict keys $config_stop_of]] {
    figures_row "config stop $stop" [group_figures [subset $core [dict get $config_stop_of $stop]]]
  }
  foreach level {top u_port0 u_port1 u_port2 u_port3} {
    set names [lsearch -all -inline -regexp [dict keys $core] [expr {$level eq "top" ? {^[^/]*$} : "^$level/"}]]
    if {[llength $names]} { figures_row "level $level" [group_figures [subset $core $names]] }
  }
  # The four SRAMs together, then each alone (its clock pin's arrival)
  if {[llength $srams] != 4} { error "[llength $srams] SRAM clock pins on core_clk, not 4" }
  figures_row "SRAMs" [group_figures [subset $core $srams]]
  foreach name [lsort $srams] {
    regexp {^([^/.]+)} $name -> sram
    figures_row "SRAM $sram" [group_figures [subset $core [list $name]]]
  }
  set all_core [group_figures $core]
  figures_row "all core_clk sinks" $all_core
  puts [format "skew pair: late %s, early %s, shared-path credit %.1f ps" \
    [dict get $all_core latest_pin] [dict get $all_core earliest_pin] [dict get $all_core credit]]

  flat_item [expr {[dict get $all_core late_max] <= $core_insertion_limit}] \
    [format "core_clk insertion %.1f ps (max late, %d flops and %d SRAMs; limit %.0f)" \
      [dict get $all_core late_max] [expr {[dict size $core] - [llength $srams]}] [llength $srams] $core_insertion_limit]
  if {[llength $double_gated]} {
    figures_row "behind two gates" [group_figures [subset $core $double_gated]]
  }
  flat_item [expr {[dict get $all_core skew] <= $core_skew_limit}] \
    [format "core_clk skew %.1f ps over the top and all partitions (limit %.0f)" [dict get $all_core skew] $core_skew_limit]
  # A reroute of the tile moves the skew by a few picoseconds.
  set spare [expr {$core_skew_limit - [dict get $all_core skew]}]
  flat_item [expr {$spare >= $skew_spare_limit}] \
    [format "core_clk skew spare %.1f ps (at least %.0f)" $spare $skew_spare_limit]

  # ----------------------------------------------------------------------------
  # Gates
  # ----------------------------------------------------------------------------
  set gate_cells {}
  foreach gate $gates {
    set found {}
    foreach cell [dict keys $gate_of] {
      if {[regexp "^$gate\[./\]" $cell]} { lappend found $cell }
    }
    foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
      set cell_name [get_full_name $cell]
      if {[regexp "^$gate\[./\]" $cell_name] && $cell_name ni $found} { lappend found $cell_name }
    }
    if {[llength $found] != 1} { error "[llength $found] ICG cells found for $gate, not 1" }
    dict set gate_cells $gate [lindex $found 0]
  }
  dict for {cell names} $gate_of {
    if {$cell ni [dict values $gate_cells]} { error "core_clk sinks behind $cell, an unknown regional gate" }
  }

  set flops [expr {[dict size $core] - [llength $srams]}]
  set gated_flops 0
  dict for {cell names} $gate_of {
    foreach name $names {
      if {$name ni $srams} { incr gated_flops }
    }
  }
  set share [expr {100.0 * $gated_flops / $flops}]
  set gated {}
  dict for {cell names} $gate_of {
    foreach name $names { dict set gated $name $cell }
  }
  set units {}
  dict for {name times} $core {
    if {[dict exists $gated $name]} continue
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
  dict for {gate cell_name} $gate_cells {
    set cell [get_cells $cell_name]
    set master [get_property $cell ref_name]
    set behind [expr {[dict exists $gate_of $cell_name] ? [dict get $gate_of $cell_name] : {}}]
    set region_srams 0
    foreach name $behind {
      if {$name in $srams} { incr region_srams }
    }
    set region_flops [expr {[llength $behind] - $region_srams}]
    if {$region_flops} {
      figures_row "behind $gate" [group_figures [subset $core $behind]]
    }
    flat_item [expr {[string match ICGx*_ASAP7_75t_* $master] && $region_flops > 0}] \
      "$gate is $cell_name ($master), clocking $region_flops flops and $region_srams SRAMs"
    set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
    set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
    if {![llength $paths]} {
      flat_item 0 "$gate enable [get_full_name $enable] has no timed path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    flat_item [expr {$slack >= 0}] [format "%s enable setup slack %.1f ps from %s (gate clock arrival %.1f ps)" \
      $gate $slack [get_full_name [get_property $path startpoint]] [get_property $clock_pin arrival_max_rise]]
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
    check_tree $clock $pins
    set group [arrivals $pins]
    foreach pin $pins {
      set icgs {}
      foreach step [clock_path $pin] {
        set cell [lindex $step 0]
        if {[string match ICG* [get_property $cell ref_name]]} { lappend icgs [get_full_name $cell] }
      }
      if {[llength $icgs] > 1} {
        error "[get_full_name $pin] lies below [llength $icgs] clock gates: [join $icgs {, }]"
      }
      if {[llength $icgs]} { dict lappend bank_of [lindex $icgs 0] [get_full_name $pin] }
    }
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

  # ----------------------------------------------------------------------------
  # Bank gates by class
  # ----------------------------------------------------------------------------
  # Every other ICG cell gates one bank of registers. A class is the gate's
  # instance path with the partition and the indices left out.
  set class_of {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ ICG*"] {
    set cell_name [get_full_name $cell]
    if {[regexp $regional_pattern $cell_name]} continue
    regsub {^u_port[0-3]/} $cell_name {u_port*/} class
    regsub -all {\[[0-9]+\]} $class {[*]} class
    regsub {\.u_icg$} $class {} class
    dict lappend class_of $class $cell_name
  }
  puts ""
  puts "Bank gates by class (enable setup at the gate, against its own clock arrival, ps)"
  puts [format "%-52s %5s %6s %9s %9s %9s" class gates flops "clock min" "clock max" "enable"]
  set bank_gates 0
  foreach class [lsort [dict keys $class_of]] {
    set flops 0
    set empty 0
    set untimed 0
    set worst 1e30
    set worst_from ""
    set clock_min 1e30
    set clock_max -1e30
    foreach cell_name [dict get $class_of $class] {
      set cell [get_cells $cell_name]
      if {[dict exists $bank_of $cell_name]} {
        incr flops [llength [dict get $bank_of $cell_name]]
      } else {
        incr empty
      }
      set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set arrival [get_property $clock_pin arrival_max_rise]
      set clock_min [expr {min($clock_min, $arrival)}]
      set clock_max [expr {max($clock_max, $arrival)}]
      set enable [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
      set paths [find_timing_paths -path_delay max -to $enable -group_path_count 1]
      if {![llength $paths]} {
        incr untimed
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {$slack < $worst} {
        set worst $slack
        set worst_from [get_full_name [get_property [lindex $paths 0] startpoint]]
      }
    }
    set count [llength [dict get $class_of $class]]
    incr bank_gates $count
    puts [format "%-52s %5d %6d %9.1f %9.1f %9.1f" $class $count $flops $clock_min $clock_max $worst]
    flat_item [expr {$empty == 0 && $untimed == 0 && $worst >= 0}] \
      [format "%s: %d gates, %d flops, worst enable setup slack %.1f ps from %s (%d gates without flops, %d untimed)" \
        $class $count $flops $worst $worst_from $empty $untimed]
  }
  puts "bank gates: $bank_gates in [dict size $class_of] classes"
} error]} {
  flat_item 0 "trunk report could not run: $error"
}

puts "trunk report: $flat_passed passed, $flat_failed failed"
exit [expr {$flat_failed ? 1 : 0}]
