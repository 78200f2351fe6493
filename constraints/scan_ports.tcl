# ============================================================================
# scan_ports.tcl
# Clock of the chain at a scan port
# ============================================================================

# Each chain holds the flops of one clock domain, so a scan port is timed
# against the clock of the flop at its end of the chain. A port that reaches
# no flop (an unstitched netlist, or a chain inside a hardened block) is
# given DEFAULT.
proc scan_port_clock {port default} {
  if {[get_property $port direction] eq "input"} {
    set flops [get_fanout -from $port -endpoints_only -only_cells]
  } else {
    set flops [get_fanin -to $port -startpoints_only -only_cells]
  }
  foreach flop $flops {
    foreach pin [get_pins -of_objects $flop] {
      if {![get_property $pin is_register_clock]} continue
      foreach clock [get_property $pin clocks] { return [get_name $clock] }
    }
  }
  return $default
}
