# ============================================================================
# pre_global_route.tcl
# Trunk held to M6 and M7
# ============================================================================

# The global router puts every clock net that drives no register on the
# clock layers, and chooses among them freely. Left on M4 to M7, trunk stages
# ran on M4 at 20 ohm/um, and a trunk stage took up to 80 ps. Held to M6 and
# M7 with every tree net, the short tree nets at the gates made detours of two
# to three times their span. So the clock layers become M6 and M7, and for
# global routing only the trunk nets (rule core_clk_trunk) and the port clock
# trees keep the clock type. The other core clock tree nets route as signals
# on M2 to M7. post_global_route.tcl gives them the clock type back.
global tile_tree_signal_nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

set tile_tree_signal_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "core_clk_trunk"} continue
  if {[regexp {rx_clk|tx_clk|hclk} [$net getName]]} continue
  $net setSigType SIGNAL
  lappend tile_tree_signal_nets [$net getName]
}
puts "clock nets routed as signals: [llength $tile_tree_signal_nets]"
