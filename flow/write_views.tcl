# Abstract and netlists of the final layout for chip integration

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set top_metal [[ord::get_db_tech] findLayer met5]

# The abstract drops its met5 obstruction so that the chip's grid can reach
# the power pins there. That is only right while met5 holds nothing but the
# grid's straps, each of them a pin shape, so the script stops otherwise.
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $top_metal} {
        lappend pin_boxes [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set layer_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set strays 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
        continue
      }
      set covered 0
      foreach pin $pin_boxes {
        lassign $pin name x0 y0 x1 y1
        if {$name eq [$net getName] && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr strays
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in $layer_steps && [$decoder getLayer] eq $top_metal} {
      incr strays
    }
  }
}
if {$strays > 0 || [llength $pin_boxes] == 0} {
  error "met5 holds $strays shapes outside the [llength $pin_boxes] power pin shapes"
}
puts "met5: [llength $pin_boxes] power pin shapes and nothing else"

# Abstract: every used layer blocked over the whole die, met5 left open.
# The default abstract copies the layout's own shapes instead (20 MB, nearly
# all of them well shapes) and still covers the power pins on met5.
set raw_lef $::env(VIEWS_LEF).raw
write_abstract_lef -bloat_occupied_layers $raw_lef
set source [open $raw_lef]
set target [open $::env(VIEWS_LEF) w]
set section ""
set skipping 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obstruction
  } elseif {$section eq "obstruction" && [regexp {^\s*END\s*$} $line]} {
    set section ""
    set skipping 0
  } elseif {$section eq "obstruction" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "met5"}]
  }
  if {!$skipping} {
    puts $target $line
  }
}
close $source
close $target
file delete $raw_lef

# Netlists: for timing without the fill and tap cells, which have no
# signal pins, and for LVS with every cell and its supplies
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    lappend physical_only [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical_only] $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_POWER_NETLIST)
