# Clock insertion delay from each clock pin of the block to its register and SRAM clock pins

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(LATENCY_DB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

set mode [file rootname [file tail $::env(MODE_SDC)]]
# The corner is named by the cell library, which is read first
set corner [regsub {^.*__} [file rootname [file tail [lindex $::env(TIMING_LIBS) 0]]] ""]

proc fail {message} {
  puts "CLOCK LATENCY FAIL: $message"
  exit 1
}

# Pin of each clock at the block's edge. A generated clock takes the port
# of the clock that reaches the inputs of its source cell.
proc root_port {clock} {
  set source [lindex [get_property $clock sources] 0]
  if {![get_property $clock is_generated]} {
    return [get_full_name $source]
  }
  set masters {}
  foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
    foreach master [get_property $input clocks] {
      if {![get_property $master is_generated]} {
        lappend masters [get_name $master]
      }
    }
  }
  set masters [lsort -unique $masters]
  if {[llength $masters] != 1} {
    fail "[get_name $clock] has master clocks {$masters} at its source"
  }
  return [get_full_name [lindex [get_property [get_clocks [lindex $masters 0]] sources] 0]]
}

# Sinks: register and SRAM clock pins. The lockup latches serve only the
# scan chains and are left out, as in the skew and insertion check.
set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set sinks [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "name =~ clk*"]]
set sinks [lsort -unique $sinks]
if {[llength $sinks] == 0} {
  fail "no register or SRAM clock pin in $::env(LATENCY_DB)"
}

# Latency of the rising source edge, early and late, kept apart for the
# registers and the SRAM clock pins of each clock. A sink behind a clock
# inverter sees that edge fall, so each takes the earlier of its two arrivals.
# The port budgets count from the mean of early and late arrival over the
# registers, so each group gives its mean too.
array set count {}
array set earliest {}
array set latest {}
array set sum {}
set unclocked 0
foreach pin $sinks {
  set name [get_full_name $pin]
  if {[string match scan_lockup_* $name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  if {[llength $clocks] > 1} {
    fail "$name has clocks [lmap clock $clocks {get_name $clock}], whose arrivals cannot be told apart"
  }
  set clock [get_name [lindex $clocks 0]]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {abs($early) > 1e6 || abs($late) > 1e6} {
    fail "$name has no arrival of $clock"
  }
  if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set group [list $clock srams]
  } else {
    set group [list $clock registers]
  }
  if {![info exists count($group)]} {
    set count($group) 0
    set earliest($group) [list $early $name]
    set latest($group) [list $late $name]
    set sum($group) 0.0
  }
  incr count($group)
  set sum($group) [expr {$sum($group) + ($early + $late) / 2}]
  if {$early < [lindex $earliest($group) 0]} {
    set earliest($group) [list $early $name]
  }
  if {$late > [lindex $latest($group) 0]} {
    set latest($group) [list $late $name]
  }
}

# Every clock of the mode must reach a register
foreach clock [all_clocks] {
  if {![info exists count([list [get_name $clock] registers])]} {
    fail "[get_name $clock] reaches no register in $mode"
  }
}

# One row per clock pin, clock and group of sinks, added to the table
set table $::env(LATENCY_TABLE)
set new [expr {![file exists $table]}]
set stream [open $table a]
if {$new} {
  puts $stream [format "%-9s %-10s %-13s %-9s %-9s %6s %7s %7s %7s  %-s" pin mode corner clock sinks count \
    min_ns max_ns mean_ns "earliest sink / latest sink"]
}
set rows {}
foreach group [array names count] {
  lassign $group clock kind
  lassign $earliest($group) early first
  lassign $latest($group) late last
  set port [root_port [get_clocks $clock]]
  set mean [expr {$sum($group) / $count($group)}]
  lappend rows [list "$port $clock $kind" [format "%-9s %-10s %-13s %-9s %-9s %6d %7.3f %7.3f %7.3f  %s / %s" $port \
    $mode $corner $clock $kind $count($group) $early $late $mean $first $last]]
}
foreach row [lsort -index 0 $rows] {
  puts $stream [lindex $row 1]
}
close $stream
puts "CLOCK LATENCY $mode $corner: [llength $rows] rows, $unclocked sinks without a clock"
