# The router's names for commands that OpenROAD spells otherwise, so that the flow's hooks use
# OpenROAD's, and the router's own checks under names of ours. Sourced through PNR_TCL.

if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}
if {[info commands all_fanout] eq "" && [info commands get_fanout] ne ""} {
  proc all_fanout {args} {
    get_fanout {*}$args
  }
}

# Opens, dead ends and loops of the routed wiring, traced by metal alone. OpenROAD has no such
# command. Returns the fault count and lists every fault.
proc count_wiring_faults {} {
  check_wiring -verbose
}

# Keeps the wiring that the router adds to the given nets (database handles) on a range of layers, such
# as M2-M5, as far as it can, while the wire that they already have elsewhere stays. OpenROAD has no
# such command.
proc route_nets_on_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  }
}
