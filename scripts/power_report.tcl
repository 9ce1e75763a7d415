# Power of a placed or routed design under the activity of one testbench window

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Wire load from the placement until there are routed parasitics
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

set report $::env(POWER_REPORT)
set stream [open $report w]
puts $stream "activity $::env(POWER_ACTIVITY)"
puts $stream "parasitics $parasitics"
puts $stream "cells [file tail [lindex $::env(POWER_LIBS) 0]]"
close $stream
report_activity_annotation >> $report
report_power >> $report
