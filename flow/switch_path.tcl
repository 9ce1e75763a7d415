# The clock switch's path from a clock pin to its output, arc by arc, on
# the timer of the session that sources this file

# Pins from a port to a pin, through combinational cells only
proc path_from_port {port pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    set source [get_ports -quiet -of_objects [get_nets -of_objects $pin]]
    if {[get_full_name $source] eq $port} {
      return [list $source $pin]
    }
    return {}
  }
  set cell [get_cells -of_objects $driver]
  if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    return {}
  }
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set path [path_from_port $port $input]
    if {$path ne ""} {
      return [concat $path [list $driver $pin]]
    }
  }
  return {}
}

# The path from a port through the combining gate to its output, or an
# empty list when there is none
proc switch_path {port} {
  set combine [get_cells u_clock_switch.u_combine]
  foreach input [get_pins -of_objects $combine -filter "direction == input"] {
    set path [path_from_port $port $input]
    if {$path ne ""} {
      return [concat $path [get_pins -of_objects $combine -filter "direction == output"]]
    }
  }
  return {}
}

# Every arc of a path as {from to cell rise fall up down}: the arc's rise and
# fall delay, and the arrival of the port's rising (up) and falling (down)
# edge after it. The difference of the two arrivals at the end is the
# duty-cycle distortion of the path. Delays are rounded to 0.1 ps, as the
# SDF gives them to the simulation.
proc path_arcs {path} {
  set arcs {}
  set up 0.0
  set down 0.0
  set up_sense rise
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set edge [get_timing_edges -from $from -to $to]
    set rise [format %.4f [get_property $edge delay_max_rise]]
    set fall [format %.4f [get_property $edge delay_max_fall]]
    if {[get_property $edge sense] eq "negative_unate"} {
      set up_sense [expr {$up_sense eq "rise" ? "fall" : "rise"}]
    }
    if {$up_sense eq "rise"} {
      set up [expr {$up + $rise}]
      set down [expr {$down + $fall}]
    } else {
      set up [expr {$up + $fall}]
      set down [expr {$down + $rise}]
    }
    set cell wire
    set from_name [get_full_name $from]
    set to_name [get_full_name $to]
    if {[string first / $from_name] > 0 && [file dirname $from_name] eq [file dirname $to_name]} {
      set cell [get_property [get_cells -of_objects $to] ref_name]
    }
    lappend arcs [list $from_name $to_name $cell $rise $fall $up $down]
  }
  return $arcs
}
