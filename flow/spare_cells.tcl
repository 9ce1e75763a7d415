# Spare cell groups, after global placement and before electrical repair and
# legal placement (Specification, section Spare cells). The groups' places
# come from scripts/spare_plan.py on the placed functional cells; each group
# gets the mix and its own tie cell, every input tied, every output open.
# The combinational spares, the ties and their nets are dont_touch; the
# flops stay free for the clock tree builder, with their clocks tied low.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set work $::env(SPARE_WORK)
file mkdir $work

# The cells as global placement left them: every standard cell but taps and
# spares of an earlier run, if any; the macros, their connected pins and the
# placement blockages
set existing 0
set out [open $work/cells.tsv w]
set macros [open $work/macros.tsv w]
set pins [open $work/macro_pins.tsv w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr existing
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        puts $pins [format "%s\t%.3f\t%.3f" [[$iterm getMTerm] getName] \
          [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
      }
    }
    set box [$inst getBBox]
    puts $macros [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAP_|PHY_)} $name]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s\t%.3f\t%.3f\t%.3f" $name \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {[$box dx] * double([$box dy]) / $dbu / $dbu}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $macros [format "blockage\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
close $macros
close $pins
if {$existing > 0} {
  error "spare cells: $existing spares are in the database already"
}
puts [exec python3 $::env(SPARE_SCRIPT) plan --cells $work/cells.tsv --macros $work/macros.tsv --macro-pins $work/macro_pins.tsv \
  --core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] \
  --netlist $::env(SPARE_NETLIST) --out $work/groups.tsv]

# The mix, as scripts/spare_plan.py names it: name and kit cell of every
# spare of a group, the tie last
proc spare_members {group falling} {
  set members {}
  foreach {name cell} [exec python3 -c "
import sys
sys.path.insert(0, '[file dirname $::env(SPARE_SCRIPT)]')
import spare_plan
for name, cell in spare_plan.spare_names('$group', $falling):
    print(name, cell)
"] {
    lappend members $name $cell
  }
  return $members
}

# Rows and what stands fixed in them: taps and macros. The
# spares are put on free sites at once and locked, so that legal placement
# moves the functional cells around a group rather than splitting it; the
# tie stays movable, for its padding. The flow sources this file inside a
# procedure, so what the procedures here share is global.
set ::spare_rows {}
array set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  lappend segments($y) [list [$box xMin] [$box xMax]]
  set row_site($y) [list [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}
# The floorplan cuts rows at the macros: a row's extent runs over all its
# pieces, and the space between pieces is taken
foreach y [array names segments] {
  set pieces [lsort -integer -index 0 $segments($y)]
  lassign $row_site($y) orient width height
  dict set ::spare_rows $y [list $orient [lindex $pieces 0 0] [lindex $pieces end 1] $width $height]
  set ::spare_taken($y) {}
  for {set i 1} {$i < [llength $pieces]} {incr i} {
    lappend ::spare_taken($y) [list [lindex $pieces [expr {$i - 1}] 1] [lindex $pieces $i 0]]
  }
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_rows]]
set ::spare_row_height [lindex [dict get $::spare_rows [lindex $::spare_row_ys 0]] 4]
proc block_rows {box} {
  foreach y $::spare_row_ys {
    if {$y + $::spare_row_height > [$box yMin] && $y < [$box yMax]} {
      lappend ::spare_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    block_rows [$inst getBBox]
  }
}

# The free site nearest to a point for a cell of a width, in the rows within
# a few rows of it: row y, x and the row's orientation, or {} if none
proc free_site {cx cy width} {
  set row_height $::spare_row_height
  set best {}
  set best_cost 1e18
  foreach y $::spare_row_ys {
    set dy [expr {abs($y + $row_height / 2 - $cy)}]
    if {$dy > 6 * $row_height} {
      continue
    }
    lassign [dict get $::spare_rows $y] orient x0 x1 site
    set edge $x0
    foreach interval [concat [lsort -integer -index 0 $::spare_taken($y)] [list [list $x1 $x1]]] {
      lassign $interval i0 i1
      set g0 [expr {$x0 + (($edge - $x0 + $site - 1) / $site) * $site}]
      set g1 [expr {min($i0, $x1)}]
      if {$g1 - $g0 >= $width} {
        set x [expr {round($cx - $width / 2.0)}]
        set x [expr {$x0 + (($x - $x0) / $site) * $site}]
        set x [expr {max($g0, min($x, $g1 - $width))}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if {$x + $width <= $g1} {
          set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $y $x $orient]
          }
        }
      }
      set edge [expr {max($edge, $i1)}]
    }
  }
  return $best
}

set tied_high {RESET_B}
set groups 0
set cells 0
set area 0
set fd [open $work/groups.tsv]
set lines [split [string trim [read $fd]] "\n"]
close $fd
foreach line $lines {
  lassign [split $line "\t"] group x y falling
  set members [spare_members $group [expr {$falling ? "True" : "False"}]]
  set tie_name [lindex $members end-1]
  set tie [odb::dbInst_create $block [$db findMaster [lindex $members end]] $tie_name]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  set high [odb::dbNet_create $block "spare_${group}_high"]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set insts {}
  foreach {name cell} [lrange $members 0 end-2] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spare cells: no master $cell"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] in $tied_high} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }
    if {![string match {*sdfrt*} $cell]} {
      $inst setDoNotTouch 1
    }
    lappend insts $inst
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  set cx [expr {$x * $dbu}]
  set cy [expr {$y * $dbu}]
  # The widest cells first, each on the free site nearest to the group's
  # place
  set order [lsort -decreasing -integer -index 1 [lmap inst $insts {list $inst [[$inst getMaster] getWidth]}]]
  foreach pair $order {
    lassign $pair inst width
    set site [free_site $cx $cy $width]
    if {$site eq {} || abs([lindex $site 1] + $width / 2.0 - $cx) + abs([lindex $site 0] - $cy) > 60 * $dbu} {
      error "spare cells: no free site for [$inst getName] within 60 um of $x $y"
    }
    lassign $site row_y site_x orient
    $inst setOrient $orient
    $inst setLocation $site_x $row_y
    $inst setPlacementStatus LOCKED
    lappend ::spare_taken($row_y) [list $site_x [expr {$site_x + $width}]]
    incr area [expr {$width * [[$inst getMaster] getHeight]}]
    incr cells
  }
  lassign [free_site $cx $cy [[$tie getMaster] getWidth]] row_y site_x orient
  $tie setOrient $orient
  $tie setLocation $site_x $row_y
  $tie setPlacementStatus PLACED
  incr area [expr {[[$tie getMaster] getWidth] * [[$tie getMaster] getHeight]}]
  incr cells
  incr groups
}
global_connect
puts [format "Spare cells: %d groups, %d cells with their ties, %.1f um2" \
  $groups $cells [expr {$area / double($dbu) / $dbu}]]
