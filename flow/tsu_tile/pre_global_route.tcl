# ============================================================================
# pre_global_route.tcl
# Trunk and long clock nets held to M6 and M7
# ============================================================================

# The global router puts every clock net that drives no register on the
# clock layers, and chooses among them freely. Left on M4 to M7, trunk stages
# ran on M4 at 20 ohm/um, and a trunk stage took up to 80 ps. Held to M6 and
# M7 with every tree net, the short tree nets at the gates made detours of two
# to three times their span. So the clock layers become M6 and M7, and for
# global routing only the trunk nets (rule core_clk_trunk), the nets from the
# stop buffers to their bank gates and the port clock trees keep the clock
# type. The other core clock tree nets route as signals
# on M2 to M7. post_global_route.tcl gives them the clock type back.

global tile_tree_signal_nets

# A clock net that drives no flop, SRAM or partition pin (only buffers and
# gates) and whose pins span at least min_span um (half perimeter)
proc clock_net_long_upper {net min_span} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]]} {
      return 0
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2 || [llength [$net getBTerms]]} {
    return 0
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[ord::dbu_to_microns $span] >= $min_span}]
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

set tile_tree_signal_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "core_clk_trunk"} continue
  if {[regexp {rx_clk|tx_clk|hclk} [$net getName]]} continue
  # The nets from a stop buffer to its bank gates span up to 140 um: routed
  # as signals, such a net took 58 ps from its buffer to a gate.
  if {[regexp {^core_clk_(config_gates|gates|free_gates)_\w+_out$} [$net getName]]} continue
  # So do the other nets above the leaves that span 20 um or more (a bank
  # gate's net to its leaves, the upper levels of the free flops' trees).
  # The leaf nets, which reach the flops, route as signals.
  if {[clock_net_long_upper $net 20.0]} continue
  $net setSigType SIGNAL
  lappend tile_tree_signal_nets [$net getName]
}
puts "clock nets routed as signals: [llength $tile_tree_signal_nets]"
