# Scan chains of a database: each scan input reaches its scan output through
# scan flops, lockup latches and the buffers, inverters and delay cells that
# repair put in, and every scan flop lies on exactly one chain

read_db $::env(CHAIN_DB)
set block [ord::get_db_block]
set chain_count $::env(CHAIN_COUNT)

# Next scan element behind a net, through single-input repair cells
proc next_element {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list latch $inst]
      }
      if {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {none {}}
}

set failures 0
set stitched {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set flops 0
  set latches 0
  set end none
  set last_flop ""
  while {$net ne "NULL"} {
    lassign [next_element $net] kind element
    if {$kind eq "flop" || $kind eq "latch"} {
      if {$kind eq "flop"} {
        incr flops
        lappend stitched [$element getName]
        set last_flop [$element getName]
      } else {
        incr latches
      }
      set net [[$element findITerm Q] getNet]
      continue
    }
    set end $element
    break
  }
  lappend lengths $flops
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL  chain $chain: $flops flops, then no way on to scan_out\[$chain\]"
    incr failures
  } elseif {[regexp {\.stages\\?\[0\\?\]} $last_flop]} {
    puts "FAIL  chain $chain: ends on the synchronizer stage $last_flop"
    incr failures
  } else {
    puts "PASS  chain $chain: $flops flops and $latches lockup latches to $end"
  }
}

# Spare flops (spare_*) stay off the chains until a fix uses them, and then
# count among the stitched flops; the spare check holds them to that
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set spares_stitched [llength [lsearch -all -glob $stitched spare_*]]
incr scan_flops $spares_stitched
puts "spare flops: [expr {$spare_flops - $spares_stitched}] off the chains, $spares_stitched on them"
if {[info exists ::env(CHAIN_MEMBERS)]} {
  set out [open $::env(CHAIN_MEMBERS) w]
  puts $out [join $stitched "\n"]
  close $out
}
set unique [llength [lsort -unique $stitched]]
if {$unique != $scan_flops || [llength $stitched] != $unique} {
  puts "FAIL  chains hold $unique of $scan_flops scan flops, [expr {[llength $stitched] - $unique}] of them twice"
  incr failures
} else {
  puts "PASS  chains hold all $scan_flops scan flops, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] a chain"
}
if {$failures > 0} {
  error "$failures scan chain checks failed"
}
