# Delays of the routed design at one corner as SDF, and the clock switch's
# stages from each clock pin to its output

foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# Port drivers and loads of every mode. No clock is defined and no case is
# set, so every arc gets a delay and every net the slew of its own driver,
# the clock nets too. Reset arcs are timed as well, so that a simulation
# sees their delays instead of zero.
source $::env(SDF_SDC)
set sta_preset_clear_arcs_enabled 1

write_sdf -divider . -include_typ -digits 4 $::env(SDF_FILE)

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

# Rise and fall delay of every arc, and the arrival of each clock edge at
# the switch output. The difference of the two arrivals is the duty-cycle
# distortion that the switch output sees.
set output [get_pins -of_objects [get_cells u_clock_switch.u_combine] -filter "direction == output"]
set stream [open $::env(SDF_REPORT) w]
puts $stream "Corner: [file rootname [file tail $::env(SDF_FILE)]]"
foreach port {pll_clk fe_clk} {
  set path {}
  foreach input [get_pins -of_objects [get_cells u_clock_switch.u_combine] -filter "direction == input"] {
    set path [path_from_port $port $input]
    if {$path ne ""} {
      break
    }
  }
  if {$path eq ""} {
    puts $stream "$port: no combinational path to [get_full_name $output]"
    close $stream
    exit 1
  }
  lappend path $output
  puts $stream ""
  puts $stream [format "%-48s %-28s %8s %8s %10s %10s" "$port arc" cell "to rise" "to fall" "edge up" "edge down"]
  set up 0.0
  set down 0.0
  set up_sense rise
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set edge [get_timing_edges -from $from -to $to]
    set rise [get_property $edge delay_max_rise]
    set fall [get_property $edge delay_max_fall]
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
    puts $stream [format "%-48s %-28s %8.4f %8.4f %10.4f %10.4f" \
      "$from_name -> $to_name" $cell $rise $fall $up $down]
  }
  puts $stream [format "%s at %s: rising edge %.4f ns, falling edge %.4f ns, high pulse %+.4f ns" \
    $port [get_full_name $output] $up $down [expr {$down - $up}]]
}
close $stream
