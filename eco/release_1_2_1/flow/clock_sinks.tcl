# Late arrival of the rising clock edge at every register and SRAM clock
# pin, one line a pin, for comparing two layouts

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_PARASITICS)

set macros [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *]
set sinks [lsort -unique [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $macros -filter "name =~ clk*"]]]
if {[llength $sinks] == 0} {
  puts "CLOCK SINKS FAIL: no register or SRAM clock pin"
  exit 1
}

set out [open $::env(CLOCK_SINKS) w]
puts $out "# pin clock late_ns"
foreach pin $sinks {
  set name [string map {\\ ""} [get_full_name $pin]]
  if {[string match scan_lockup_* $name]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {abs($late) > 1e6} {
    continue
  }
  puts $out [format "%s %s %.4f" $name [get_name [lindex $clocks 0]] $late]
}
close $out
