# The router's names for commands that OpenROAD spells otherwise, so that the flow's hooks use
# OpenROAD's. Sourced through PNR_TCL.

if {[info commands all_fanin] eq "" && [info commands get_fanin] ne ""} {
  proc all_fanin {args} {
    get_fanin {*}$args
  }
}
