# A database's instances as a table, for the spare check and the base
# record: the die, every instance's name, master, origin, orientation,
# placement status, dont_touch and box, and every pin of the spare cells
# (spare_*) with its net and that net's other pins

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set out [open $::env(DUMP_OUT).part w]
puts $out [join [list D [$block getDbUnitsPerMicron] [$core xMin] [$core yMin] [$core xMax] [$core yMax]] "\t"]
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  puts $out [join [list I $name [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus] \
    [expr {[$inst isDoNotTouch] ? 1 : 0}] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [expr {[$master isBlock] ? 1 : 0}]] "\t"]
  if {[string match spare_* $name]} {
    lappend spares $inst
  }
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set terms {}
    set net_name -
    if {$net ne "NULL"} {
      set net_name [$net getName]
      foreach other [$net getITerms] {
        lappend terms "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
      foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
      }
    }
    puts $out [join [list P [$inst getName] [$mterm getName] [$mterm getIoType] $net_name [join $terms " "]] "\t"]
  }
}
close $out
file rename -force $::env(DUMP_OUT).part $::env(DUMP_OUT)
puts "dump: [llength [$block getInsts]] instances, [llength $spares] spares"
