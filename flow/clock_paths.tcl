# Clock paths of chosen core_clk sinks, stage by stage from the switch input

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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_pin $::env(CLOCK_START)

proc arrival {pin edge} {
  return [get_property [get_pins $pin] arrival_max_$edge]
}

proc other_edge {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# Inverting clock cells of the kit: inverters, and the buffer-inverter
proc inverting {ref} {
  return [expr {[string match *inv* $ref] && ![string match *bufbuf* $ref]}]
}

# Half the perimeter of a net's pins, in um, and whether it is routed
proc net_length {name} {
  set net [$::block findNet $name]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}]
}

# The input of a cell that carries the clock: the clock-carrying input with
# the latest rising arrival
proc clock_input {cell} {
  if {[get_full_name $cell] eq [string range $::start_pin 0 [string last / $::start_pin]-1]} {
    return [get_pins $::start_pin]
  }
  set best ""
  set best_arrival -1e9
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      continue
    }
    if {$arrival > $best_arrival} {
      set best $pin
      set best_arrival $arrival
    }
  }
  return $best
}

# Stages from the switch input to a sink, for the edge that leaves the
# switch input rising
proc trace {sink} {
  return [trace_from $sink rise]
}

proc trace_from {sink edge} {
  set stages {}
  set pin [get_pins $sink]
  while {1} {
    set name [get_full_name $pin]
    if {$name eq $::start_pin} {
      break
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set input [clock_input $cell]
    if {$input eq ""} {
      break
    }
    set ref [get_property $cell ref_name]
    set in_edge [expr {[inverting $ref] ? [other_edge $edge] : $edge}]
    set net_name [get_full_name $net]
    set fanout [llength [get_pins -of_objects $net -filter "direction == input"]]
    set out_arrival [get_property $driver arrival_max_$edge]
    set wire [expr {[arrival $name $edge] - $out_arrival}]
    set gate [expr {$out_arrival - [get_property $input arrival_max_$in_edge]}]
    set slew [get_property $driver slew_max_$edge]
    lappend stages [list [get_full_name $cell] $ref $fanout [net_length $net_name] $gate $wire $slew $out_arrival $edge]
    set pin $input
    set edge $in_edge
  }
  return [list $edge [lreverse $stages]]
}

# Earliest and latest core_clk register, as in the stage reports
set earliest ""
set latest ""
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match scan_lockup_* $name] || "core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival $name]
  }
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival $name]
  }
}

set report [open $::env(CLOCK_PATHS) w]
set origin [arrival $start_pin rise]
foreach sink [concat [list [lindex $latest 1] [lindex $earliest 1]] $::env(CLOCK_SINKS)] {
  set pins [get_pins -quiet $sink]
  if {[llength $pins] == 0} {
    puts $report "no pin $sink"
    continue
  }
  lassign [trace $sink] start_edge stages
  set sink_edge [expr {[llength $stages] ? [lindex $stages end 8] : "rise"}]
  if {$start_edge ne "rise"} {
    set sink_edge [other_edge $sink_edge]
    lassign [trace_from $sink $sink_edge] start_edge stages
  }
  set total [expr {[arrival $sink $sink_edge] - $origin}]
  puts $report [format "\n%s (%s): %.3f ns from %s" $sink $sink_edge $total $start_pin]
  puts $report [format "  %-52s %-12s %6s %8s %7s %7s %6s %7s" instance cell fanout wire_um cell_ns wire_ns slew arrival]
  # The switch's own gate passes the enables' data arrivals too, so its
  # delay is given together with the next stage's, from the start pin
  if {[llength $stages] > 1 && [lindex $stages 0 0] eq [string range $start_pin 0 [string last / $start_pin]-1]} {
    lassign [lindex $stages 0] first_cell first_ref
    set second [lindex $stages 1]
    lset second 0 "$first_cell > [lindex $second 0]"
    lset second 1 "[string map {sky130_fd_sc_hd__ ""} $first_ref] > [string map {sky130_fd_sc_hd__ ""} [lindex $second 1]]"
    lset second 4 [expr {[lindex $second 7] - $origin}]
    set stages [concat [list $second] [lrange $stages 2 end]]
  }
  foreach stage $stages {
    lassign $stage cell ref fanout length gate wire slew out_arrival
    puts $report [format "  %-52s %-12s %6d %8.0f %7.3f %7.3f %6.3f %7.3f" $cell [string map {sky130_fd_sc_hd__ ""} $ref] $fanout $length $gate $wire $slew [expr {$out_arrival - $origin}]]
  }
}
close $report
