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

# Clock activity at the clock ports and the SRAM clock pins, and the power
# that each SRAM's own view gives, for the SRAM figure of the hand-off table
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set stream [open $report a]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      puts $stream "clock_port [get_full_name $source] [lindex [get_property $source activity] 0]"
    }
  }
}
foreach pin [get_pins -quiet -of_objects $macros -filter "name =~ clk*"] {
  puts $stream "sram_clock [get_full_name $pin] [lindex [get_property $pin activity] 0]"
}
close $stream
if {[llength $macros] > 0} {
  report_power -instances $macros >> $report
}
