# Cells between the points of the crossing exceptions and the logic they
# meet: for each end pin, the buffers, inverters and delay cells that drive
# it back to the first other cell; for each start port, those that it drives
# up to the first other cells

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set repeater {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)}

proc repeater_cell {inst} {
  return [regexp $::repeater [[$inst getMaster] getName]]
}

proc cell_line {inst} {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  return "[$inst getName] [$master getName] [format %.3f $area]"
}

set report [open $::env(EXCEPTION_CELLS) w]
set points [open $::env(EXCEPTION_POINTS)]
while {[gets $points line] >= 0} {
  lassign $line group side kind name
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "exception cells: no port $name"
    }
    set nets [list [$bterm getNet]]
  } else {
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "exception cells: no instance $inst_name"
    }
    set nets [list [[$inst findITerm $pin_name] getNet]]
  }
  set cells {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$side eq "end" || ($kind eq "port" && [$bterm getIoType] eq "OUTPUT")} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [repeater_cell [$driver getInst]]} {
        lappend cells [cell_line [$driver getInst]]
        lappend nets [[[$driver getInst] findITerm A] getNet]
      }
    } else {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [repeater_cell $inst]} {
          lappend cells [cell_line $inst]
          foreach output {X Y} {
            set out [$inst findITerm $output]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
  }
  puts $report [join [list $group $side $kind $name [join $cells ";"]] "\t"]
}
close $points
close $report
