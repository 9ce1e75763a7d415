# Supply check: every supply pin on its net, and each net one connected grid

set block [ord::get_db_block]
set open_pins {}
set placed_cells 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![$inst isBlock]} {
    incr placed_cells
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "[llength $open_pins] supply pins are unconnected, such as [lrange $open_pins 0 4]"
}

# Before placement only the grid and the macros can be judged
set stage_option [expr {$placed_cells > 0 ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  check_power_grid -net $net {*}$stage_option
}
