# One hop of each spare gate at the full reach, at the slow corner: delay
# from the gate's input to the far pin, slew there, and the load against the
# gate's Liberty limit. HOP_VERILOG and HOP_SPEF come from
# scripts/spare_hop.py; the input slew is HOP_INPUT_SLEW ns. The flops are
# timed from their clock pins, which take an ideal clock.

foreach lib $::env(HOP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOP_VERILOG)
link_design hop
read_spef $::env(HOP_SPEF)
create_clock -name hop -period 20 [get_ports {in_sdfrtp_1 in_sdfrtn_1}]
set_input_delay 0 -clock hop [get_ports -quiet {in_* tie}]
set_output_delay 0 -clock hop [all_outputs]
set_input_transition $::env(HOP_INPUT_SLEW) [all_inputs]
set out [open $::env(HOP_REPORT) w]
puts $out "cell\tdelay_ns\tfar_slew_ns\tload_ff"
foreach driver [get_cells d_*] {
  set cell [string range [get_full_name $driver] 2 end]
  set load_pin [get_pins l_${cell}/A]
  # A falling-edge flop launches at the clock's half period
  set edge [expr {[string match sdfrtn* $cell] ? 10.0 : 0.0}]
  set arrival [expr {[get_property $load_pin arrival_max] - $edge}]
  set slew [get_property $load_pin slew_max]
  set load [get_property [get_nets w_${cell}] capacitance]
  if {$arrival eq "" || $load eq "" || $arrival > 1e10} {
    error "hop of $cell not measured: arrival '$arrival', load '$load'"
  }
  puts $out [format "%s\t%.4f\t%.4f\t%.2f" $cell $arrival $slew [expr {$load * 1000}]]
}
close $out
