# Hold repair in scan shift, on that mode's own constraints
#
# The flow's constraints drop the hold check at every synchronizer, as a
# mission crossing needs. In shift the same flops sit on one scan clock,
# behind trees that are balanced only to about 0.2 ns, and sign-off checks
# their hold there too, so the tree's database gets a hold pass in shift.

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

source [file join [file dirname [info script]] tie_padding.tcl]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(STAGE_DB)
