# The flow's constraints read again on the netlist as it stands now.
#
# The scan swap replaces every flop by a new instance of the same name, and
# the stitch adds lockup latches. An exception whose points are pins of a
# replaced flop is dropped with that flop, and one on the latches binds only
# once they exist. Read again, every exception binds to the cells that carry
# the names now. An exception that is read twice stays one exception, and
# the clocks, delays and loads are the same values read again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  error "bind_constraints: only for the stages before the clock tree"
}
source $::env(LAYOUT_SDC)
