# Release 2.2.1: the duty-cycle ECO on the routed layout of release 2.2
include = ["signoff/gps_correlator.limits.toml", "signoff/gps_correlator_design.toml", "signoff/gps_correlator_goals.toml"]
design = "design.json"

# The flow's build folder, which make signoff passes as -D build=...
[vars]
build = "build"

# The release's netlist, unchanged in logic, and the layout that the ECO
# made of the release's
[files]
synth = "$build/synth/gps_correlator.v"
def = "$build/duty_cycle/final/gps_correlator.def"
gds = "$build/duty_cycle/final/gps_correlator.gds"

# Everything but the nine resized cells of the PLL path stands as in
# release 2.2
[frozen]
start = "$build/final/gps_correlator.def"
keep = ["logic", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "pll_chain_0",
  "pll_chain_1",
  "pll_chain_2",
  "pll_chain_4",
  "pll_chain_6",
  "pll_chain_8",
  "pll_chain_9",
  "pll_chain_11",
  "u_clock_switch.u_combine",
]
reason = "the ECO gives eight stages of the PLL chain and the switch's combining gate new sizes; the combining gate, which had no room at its place for nand3_4, moves 2.3 um west within its row"

# The ECO's own targets: the nine cells of its table are resized, none is
# added or removed, and only the combining gate moves
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 9

[[goal]]
figure = "cells_moved"
max = 1
