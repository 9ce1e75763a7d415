# Release 1.2: the saturation flags, an ECO on the routed layout of release 1.1
include = ["signoff/gps_correlator.limits.toml", "signoff/gps_correlator_design.toml"]
design = "$build/saturation/design.json"

# The flow's build folder, which make signoff passes as -D build=...
[vars]
build = "build"

# The patched RTL as synthesized by the release's script, and the layout
# that the ECO made of the release's
[files]
synth = "$build/saturation/synth/gps_correlator.v"
def = "$build/saturation/final/gps_correlator.def"
gds = "$build/saturation/final/gps_correlator.gds"

# Everything but the new cells, the new clock sinks and the gates that the
# patch replaces stands as in release 1.1
[frozen]
start = "$build/final/gps_correlator.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "eco_sat_*",
  "*.clip$*",
  "*stage5_power_clip$*",
  "*coherent_hold$*",
  "*status_coherent_saturation$*",
  "*status_noncoherent_saturation$*",
  "_040541_",
  "_040542_",
  "_041456_",
  "_041457_",
  "_041458_",
  "_041459_",
  "_041460_",
]
reason = "eco_sat_* are the gates copied from the patch's cones and the new leaf buffers of the clock tree (eco_sat_clock_*); the clip, stage-5 clip, coherent-hold and flag registers are the patch's thirteen new registers, which are the clock tree's new sinks; _040541_, _040542_ and _041456_ to _041460_ are the release's gates of the bank gate's enable and of the two STATUS queue bits, which the patch replaces and the cone analysis lists as dead"

# The ECO's own targets, set before its first layout from the cut cones
# (see the run record of the ECO)

# The cut cones add 150 cells (137 gates and 13 registers), the clock
# about one leaf buffer for each group of new registers, and the timing ECO
# a few buffers: 300 is the plan's limit
[[goal]]
figure = "cells_added"
max = 300

# Start cells stay where they are
[[goal]]
figure = "cells_moved"
max = 0

# Only the seven gates that the patch replaces are removed: the old logic
# of the two STATUS queue bits and of the bank gate's enable
[[goal]]
figure = "cells_removed"
max = 7

# Setup at ss in high_rate, the binding mode, no more than 20 ps below
# release 1.1 (+0.87 ns)
[[goal]]
figure = "setup_slack_ns"
min = 0.85

# Hold met in every mode
[[goal]]
figure = "hold_slack_ns"
min = 0.0
