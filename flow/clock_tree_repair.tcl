# Timing repair behind the clock tree

source [file join [file dirname [info script]] pll_clock_chain.tcl]

# The port budgets count from the mean clock arrival at the registers, which
# the constraints only give once the tree stands, so they are read again
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_clock_balance.tcl]

source [file join [file dirname [info script]] tie_padding.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
