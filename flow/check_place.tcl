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
#
# Spare flops (Specification, section Spare cells) take no clock until a fix
# uses them. Their clock, data, scan and reset pins are tied by the group's
# tie cell, so the timer holds them constant and times nothing to them.
# They are listed here by the spare name pattern, pin by pin with the value
# that the tie must give; a spare flop counts as listed when all its pins
# hold, and the count must equal the spare flops in the database. A spare
# endpoint that the timer reports unconstrained fails like any other.
set spare_flop_pins {
  CLK 0 "clock tied low: the flop takes no clock, no power and no tree sink"
  CLK_N 0 "falling-edge flop's clock tied low, as CLK"
  D 0 "data tied low, untimed while the clock is constant"
  SCD 0 "scan data tied low: the flop is on no chain"
  SCE 0 "scan enable tied low, as SCD"
  RESET_B 1 "active-low reset tied high"
}
set spare_flops 0
set spare_listed 0
foreach inst [get_cells -quiet spare_*] {
  set master [get_property $inst ref_name]
  if {![string match *sdfrt* $master]} {
    continue
  }
  incr spare_flops
  set held 1
  foreach {pin value reason} $spare_flop_pins {
    set spare_pin [get_pins -quiet [get_full_name $inst]/$pin]
    if {$spare_pin ne "" && [sta::pin_sim_logic_value $spare_pin] ne $value} {
      puts "spare flop pin [get_full_name $inst]/$pin is not held at $value ($reason)"
      set held 0
    }
  }
  incr spare_listed $held
}
if {$spare_listed != $spare_flops} {
  error "$spare_listed of $spare_flops spare flops are listed with every pin held by its tie"
}
puts "Spare flops: $spare_listed listed by the spare name pattern, of $spare_flops in the database"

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
