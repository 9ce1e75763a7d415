# Timing and clock tree of one stage in one mode and corner

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
switch $::env(STAGE_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $::env(STAGE_PARASITICS) }
}

# Slack, repair limits and the worst paths
set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format summary >> $report
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format summary >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report

# Latency of the source's rising clock edge at every register and SRAM
# clock pin, by clock. A flop behind a clock inverter sees that edge fall,
# so each pin takes the earlier of its two arrivals. The lockup latches
# serve only the scan chains and are left out.
# The core clock also counts from the inputs of the clock switch, where its
# insertion delay is budgeted.
set sinks [get_pins -quiet [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]]]
set sinks [lsort -unique $sinks]
array set earliest {}
array set latest {}
array set count {}
foreach pin $sinks {
  if {[string match scan_lockup_* [get_full_name $pin]]} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    if {![info exists count($name)]} {
      set count($name) 0
      set earliest($name) [list $arrival $pin]
      set latest($name) [list $arrival $pin]
    }
    incr count($name)
    if {$arrival < [lindex $earliest($name) 0]} {
      set earliest($name) [list $arrival $pin]
    }
    if {$arrival > [lindex $latest($name) 0]} {
      set latest($name) [list $arrival $pin]
    }
  }
}

set clocks $::env(CLOCK_REPORT)
set stream [open $clocks w]
puts $stream [format "%-14s %6s %9s %9s %9s  %s" clock sinks earliest latest spread "latest sink"]
foreach name [lsort [array names count]] {
  lassign $earliest($name) first
  lassign $latest($name) last pin
  puts $stream [format "%-14s %6d %9.3f %9.3f %9.3f  %s" $name $count($name) $first $last [expr {$last - $first}] [get_full_name $pin]]
}
foreach gate {u_clock_switch.u_pll_gate u_clock_switch.u_fe_gate} {
  set input $gate/C
  set pin [get_pins $input]
  if {[llength [get_property [get_pins -of_objects [get_cells $gate] -filter "direction == output"] clocks]] == 0 || ![info exists latest(core_clk)]} {
    continue
  }
  set start [get_property $pin arrival_max_rise]
  if {$start eq "" || abs($start) > 1e6} {
    continue
  }
  puts $stream [format "core_clk insertion from %s: %.3f to %.3f ns" $input \
    [expr {[lindex $earliest(core_clk) 0] - $start}] [expr {[lindex $latest(core_clk) 0] - $start}]]
}
close $stream
