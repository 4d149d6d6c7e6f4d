# =============================================================================
# net_layers.tcl: routing layers of single nets
# =============================================================================

# The open tool's global router has a clock layer range but no range of a
# single net. The layout tool takes one with its own command.
proc keep_nets_on_layers {nets low high} {
  set_net_routing -layers $low-$high [get_nets [lmap net $nets {$net getName}]]
}
