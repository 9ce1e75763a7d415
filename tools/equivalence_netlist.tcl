# Placed netlist, and the copy of it that the equivalence check reads

read_db $::env(PLACE_DB)
write_verilog $::env(PLACED_NETLIST)

# The scan chains drive scan_out in the layout, while the RTL ties it low, so
# the check leaves these ports out of both designs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Cells with supply pins alone (taps, fill, decaps)
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(CHECK_NETLIST)
