# Duty-cycle distortion of the pll_clk path to the switch output at one
# corner, for every set of cells that the end stages of the PLL chain and
# the two switch gates could take in place, or for the sets listed in
# SWAP_LIST. The routed wires stay as they are, so the figures hold for the
# wires of this layout, and a layout that took a set would move them by its
# own routing. The database is not written.

foreach lib $::env(SWAP_LIBS) {
  read_liberty $lib
}
read_db $::env(SWAP_DB)
read_spef $::env(SWAP_SPEF)
source $::env(SWAP_SDC)
set sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] .. flow switch_path.tcl]

proc distortion {} {
  set arcs [path_arcs [switch_path pll_clk]]
  if {$arcs eq ""} {
    puts "PLL SWAPS FAIL: no path from pll_clk to the switch output"
    exit 1
  }
  lassign [lindex $arcs end] from to cell rise fall up down
  return [format "%.4f %.4f %+.2f" $up $down [expr {1000 * ($down - $up)}]]
}

# SWAP_SETS: instance=cell,cell,... for each instance that may change
set block [ord::get_db_block]
set instances {}
set choices {}
foreach entry $::env(SWAP_SETS) {
  lassign [split $entry =] name cells
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "PLL SWAPS FAIL: no instance $name"
    exit 1
  }
  $inst setDoNotTouch 0
  lappend instances $inst
  lappend choices [split $cells ,]
}

set stream [open $::env(SWAP_TABLE) w]
set own {}
foreach inst $instances {
  lappend own [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}
puts $stream "layout [join $own " "] [distortion]"

# Every combination, the first instance changing slowest
proc combinations {lists} {
  if {[llength $lists] == 0} {
    return [list {}]
  }
  set result {}
  foreach first [lindex $lists 0] {
    foreach rest [combinations [lrange $lists 1 end]] {
      lappend result [concat [list $first] $rest]
    }
  }
  return $result
}
# SWAP_LIST: one set a line, a cell for each instance in SWAP_SETS order
if {[info exists ::env(SWAP_LIST)]} {
  set sets {}
  set list [open $::env(SWAP_LIST)]
  while {[gets $list line] >= 0} {
    if {[llength $line] != [llength $instances]} {
      puts "PLL SWAPS FAIL: unparsed set: $line"
      exit 1
    }
    lappend sets $line
  }
  close $list
} else {
  set sets [combinations $choices]
}
foreach set $sets {
  foreach inst $instances cell $set {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    if {$master eq "NULL"} {
      puts "PLL SWAPS FAIL: no cell $cell"
      exit 1
    }
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
    }
  }
  puts $stream "set [join $set " "] [distortion]"
}
close $stream
