# Power of every instance of a routed design under one testbench window, with
# the group that the power analysis puts it in

foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# The analysis takes the root of every constrained clock at its constrained
# rate, whatever the activity file shows, so a clock that the window stops
# is removed here and its tree takes the file's activity. Case analysis on
# its port would crash the analysis.
set stopped {}
if {[info exists ::env(POWER_STOPPED_CLOCKS)]} {
  set stopped $::env(POWER_STOPPED_CLOCKS)
}
foreach clock $stopped {
  delete_clock [get_clocks $clock]
}

set report $::env(POWER_REPORT)
set stream [open $report w]
puts $stream "activity $::env(POWER_ACTIVITY)"
puts $stream "parasitics $::env(POWER_SPEF)"
puts $stream "constraints $::env(POWER_SDC)"
puts $stream "cells [file tail [lindex $::env(POWER_LIBS) 0]]"
foreach clock $stopped {
  puts $stream "stopped_clock $clock"
}
close $stream
report_activity_annotation >> $report
report_power -digits 6 >> $report

# Toggle rate at each clock port, where a stopped clock shows as zero
set stream [open $report a]
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      puts $stream "clock_port [get_full_name $source] [lindex [get_property $source activity] 0]"
    }
  }
}
close $stream

# Group totals as the analysis sums them: total, sequential, combinational,
# clock, macro and pad, each as internal, switching, leakage and total in W
set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
set design [sta::design_power $scene]
set stream [open $::env(POWER_GROUPS) w]
foreach group $groups {
  puts $stream [join [concat $group [lrange $design 0 3]] "\t"]
  set design [lrange $design 4 end]
}
close $stream

# Kind of each library cell. A cell with a register clock pin holds
# sequentials. The output pins decide the clock group per instance.
proc cell_kind {cell} {
  global kinds outputs
  set name [get_name $cell]
  if {[info exists kinds($name)]} {
    return $kinds($name)
  }
  set outputs($name) {}
  set kind combinational
  if {[get_property $cell is_memory] || [string match sky130_sram_* $name]} {
    set kind macro
  }
  foreach port [get_lib_pins -quiet -of_objects $cell] {
    set direction [get_property $port direction]
    if {$direction in {output tristate bidirect}} {
      lappend outputs($name) [get_name $port]
    }
    if {$kind eq "combinational" && [get_property $port is_register_clock]} {
      set kind sequential
    }
  }
  set kinds($name) $kind
  return $kind
}

# The clock group takes an instance whose every output is in the clock
# network, as the analysis does, so a cell without outputs falls in it too.
# Instances without a library cell are left out, as the analysis leaves
# them out.
set stream [open $::env(POWER_INSTANCES) w]
set cells {}
puts $stream [join {instance cell kind internal switching leakage total} "\t"]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set kind [cell_kind $cell]
  set name [get_name $cell]
  dict set cells $name $kinds($name)
  if {$kind ne "macro"} {
    set clock 1
    foreach port $outputs($name) {
      set pin [$inst find_pin $port]
      if {$pin eq "NULL" || ![sta::is_clock $pin]} {
        set clock 0
        break
      }
    }
    if {$clock} {
      set kind clock
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $stream [join [list [get_full_name $inst] $name $kind $internal $switching $leakage $total] "\t"]
}
close $stream

# Output pins of each library cell, for the connectivity of the netlist
set stream [open $::env(POWER_CELLS) w]
dict for {name kind} $cells {
  puts $stream [join [list $name $kind [join $outputs($name) ,]] "\t"]
}
close $stream
