# Pins at the places of release 1.2.1, which the chip was floorplanned with.
# Every signal pin gets its recorded shape before the pin placer runs, so
# the placer finds no pin left to place.

proc pin_box {name layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "frozen pins: the design has no port $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
}

source [file join [file dirname [info script]] frozen_pins_table.tcl]

# A port without a recorded place would be placed freely
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ne "POWER" && $type ne "GROUND" && [$bterm getFirstPinPlacementStatus] ne "FIRM"} {
    error "frozen pins: port [$bterm getName] has no recorded place"
  }
}
