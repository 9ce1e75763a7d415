# Timing ECO on the routed design, with extracted parasitics and both
# sign-off corners. It repairs what routing left of setup, hold, slew and
# capacitance misses, routes the changed nets again, and writes the result,
# which may be the design as it came.

set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] tie_padding.tcl]

# One extraction serves both corners: the slow corner's maximum rules,
# so hold at the fast corner is aimed at with a margin for its smaller
# capacitances
set rules $::env(ECO_RULES)
set report [open $::env(ECO_REPORT) w]

proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc summary {stream label} {
  puts $stream $label
  foreach corner {slow fast} {
    puts $stream [format "  %s: setup %.3f ns, hold %.3f ns" $corner [worst $corner max] [worst $corner min]]
  }
}

# Cells before, by name and master
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

extract_parasitics -ext_model_file $rules
summary $report "Before the ECO"

repair_routed_timing -setup_margin 0.0 -hold_margin 0.05 \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -droute_end_iter 64]

extract_parasitics -ext_model_file $rules
summary $report "After the ECO"

# What changed
set added 0
set resized 0
set after {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name $master
  if {![dict exists $before $name]} {
    puts $report "added    $name $master"
    incr added
  } elseif {[dict get $before $name] ne $master} {
    puts $report "resized  $name [dict get $before $name] -> $master"
    incr resized
  }
}
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    puts $report "removed  $name $master"
    incr removed
  }
}
puts $report "ECO: $added cells added, $removed removed, $resized resized"
close $report
puts "ECO: $added cells added, $removed removed, $resized resized"

check_placement -verbose
write_db $::env(ECO_OUT)
