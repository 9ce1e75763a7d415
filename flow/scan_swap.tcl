# Scan swap: every flop becomes its scan twin, with the same name and nets

set block [ord::get_db_block]
set db [ord::get_db]

# The scan twin has the same pins plus SCD and SCE. The swap keeps the drive
# strength where the kit has it, else takes the nearest one.
proc scan_twin {db master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix kind drive]} {
    return ""
  }
  set candidates {}
  foreach master_drive {1 2 4 8} {
    set twin [$db findMaster "${prefix}s${kind}_${master_drive}"]
    if {$twin ne "NULL"} {
      lappend candidates [list [expr {abs($master_drive - $drive)}] $twin]
    }
  }
  if {[llength $candidates] == 0} {
    return "NULL"
  }
  return [lindex [lsort -integer -index 0 $candidates] 0 1]
}

proc net_of {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_net"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net to drive the scan enables"
}

set swapped 0
set no_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $db $master_name]
  if {$twin eq ""} {
    continue
  }
  if {$twin eq "NULL"} {
    lappend no_twin "[$inst getName] $master_name"
    continue
  }

  # Same name on the new cell, so that register names still match the RTL
  set name [$inst getName]
  $inst rename "${name}_unscanned"
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst

  # Until the chains are stitched each flop shifts its own output
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [net_of $block $scan_flop Q]
  incr swapped
}

puts "Scan swap: $swapped flops swapped, [llength $no_twin] without a scan twin"
foreach entry $no_twin {
  puts "  no scan twin: $entry"
}

# The constraints were read on the flops before the swap: bind them to the
# scan flops that now carry the names
source [file join [file dirname [info script]] bind_constraints.tcl]
