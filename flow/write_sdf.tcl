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

source [file join [file dirname [info script]] switch_path.tcl]

# Rise and fall delay of every arc, and the arrival of each clock edge at
# the switch output. The difference of the two arrivals is the duty-cycle
# distortion that the switch output sees.
set output [get_pins -of_objects [get_cells u_clock_switch.u_combine] -filter "direction == output"]
set stream [open $::env(SDF_REPORT) w]
puts $stream "Corner: [file rootname [file tail $::env(SDF_FILE)]]"
foreach port {pll_clk fe_clk} {
  set path [switch_path $port]
  if {$path eq ""} {
    puts $stream "$port: no combinational path to [get_full_name $output]"
    close $stream
    exit 1
  }
  puts $stream ""
  puts $stream [format "%-48s %-28s %8s %8s %10s %10s" "$port arc" cell "to rise" "to fall" "edge up" "edge down"]
  foreach arc [path_arcs $path] {
    lassign $arc from_name to_name cell rise fall up down
    puts $stream [format "%-48s %-28s %8.4f %8.4f %10.4f %10.4f" \
      "$from_name -> $to_name" $cell $rise $fall $up $down]
  }
  puts $stream [format "%s at %s: rising edge %.4f ns, falling edge %.4f ns, high pulse %+.4f ns" \
    $port [get_full_name $output] $up $down [expr {$down - $up}]]
}
close $stream
