# Placement checks: supplies, macros and constraints

global_connect
source [file join [file dirname [info script]] check_supplies.tcl]

# Macros stay where the floorplan put them, on the grid, inside the core
# and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every endpoint is constrained. An endpoint that only an unclocked input
# reaches counts when a set_max_delay bounds its paths.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set unconstrained {}
foreach line [split $report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set bounded 0
  foreach path [find_timing_paths -to $pin -path_delay max] {
    if {[$path slack] < 1e30} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] endpoints are unconstrained, such as [lrange $unconstrained 0 4]"
}
