# Scan chains of the final database with the functional clock of every flop

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}

# The final stage's chain check walks and judges the chains, and its walk
# through the repair cells is used again below
source $::env(CHAIN_CHECK)
read_sdc $::env(MODE_SDC)

# Clocks of every register by instance, in the mode's own constraints, with
# the falling-edge flops (clock pin CLK_N) told apart
array set clock_of {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set split [string last / $name]
  set instance [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]
  set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  set label [expr {[llength $clocks] ? [join $clocks +] : "no clock"}]
  if {[string range $name [expr {$split + 1}] end] eq "CLK_N"} {
    append label " falling"
  }
  set clock_of($instance) $label
}

set stream [open $::env(CHAIN_TABLE) w]
puts $stream [join {chain scan_in scan_out flops latches domains} "\t"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set flops 0
  set latches 0
  set end none
  array unset domain
  while {$net ne "NULL"} {
    lassign [next_element $net] kind element
    if {$kind eq "port" || $kind eq "none"} {
      set end $element
      break
    }
    if {$kind eq "flop"} {
      incr flops
      set name [string map {\\ {}} [$element getName]]
      if {![info exists clock_of($name)]} {
        puts "SCAN CHAINS FAIL: $name on chain $chain is not a register of the timing graph"
        exit 1
      }
      incr domain($clock_of($name))
    } else {
      incr latches
    }
    set net [[$element findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "SCAN CHAINS FAIL: chain $chain ends at {$end}"
    exit 1
  }
  set domains {}
  foreach name [lsort [array names domain]] {
    lappend domains "$name $domain($name)"
  }
  puts $stream [join [list $chain $scan_in $end $flops $latches [join $domains ", "]] "\t"]
}
close $stream
puts "SCAN CHAINS: $chain_count chains in $::env(CHAIN_TABLE)"
