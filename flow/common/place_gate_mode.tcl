# ==============================================================================
# place_gate_mode.tcl: one SDC read afresh on the placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# One corner is enough to match names and find unconstrained endpoints.
unset -nocomplain ::env(CORNERS)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACE_GATE_DB)

# The sign-off modes hold scan_en themselves.
unset -nocomplain ::env(TSU_SCAN_EN_FREE)

# ------------------------------------------------------------------------------
# Lookups that match nothing
# ------------------------------------------------------------------------------
namespace eval place_gate { variable unmatched {} }

# Each pattern of a lookup is tried on its own, so one misspelt name in a list
# is found even when the others match.
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $lookups {
  rename ::$command ::place_gate::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::place_gate::COMMAND -quiet {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args} {
      set options {}
      set patterns {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-filter"} {
          lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {![llength [::place_gate::COMMAND -quiet {*}$options $pattern]]} {
          lappend ::place_gate::unmatched "COMMAND $pattern"
        }
      }
    }
    return $found
  }]
}

read_sdc $::env(PLACE_GATE_SDC)

foreach command $lookups {
  rename ::$command {}
  rename ::place_gate::$command ::$command
}

# ------------------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------------------
set mode [file tail $::env(PLACE_GATE_SDC)]
set findings 0
foreach lookup $::place_gate::unmatched {
  puts "PLACE_GATE: $mode: '$lookup' matches nothing"
  incr findings
}

# no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks
foreach error [sta::check_timing_cmd 0 0 0 1 1 1 1] {
  puts "PLACE_GATE: $mode: [lindex $error 0] [lrange $error 1 10]"
  incr findings
}

if {$findings} { exit 1 }
puts "place gate: $mode clean"
