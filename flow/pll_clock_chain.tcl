# PLL clock path to the switch gate, built after the clock tree
#
# The tree builder drove the 1.2 mm from the pll_clk pin to the switch gate
# with whatever cells its tree needed, and their rise and fall delays
# differed by up to 57 ps, which narrows one phase of every core_clk pulse.
# Here a chain of inverters, with an even count, equal spacing and equal
# loads, gives both edges the same delay: each pair of stages sees one rising
# and one falling input with the same slews. The chain runs from the pin
# along the south strip, up the nearest channel between the south macros and
# on to the gate. The tree builder never sees it, the other pll_clk sinks keep
# the branch that it built, and the chain's cells and nets are dont_touch.

# Cells and spacing. The inner stages are identical inverters whose input
# matches the gate's clock pin. The end stages and the two switch gates were
# chosen with the timer on the routed design at both corners: the first
# stage takes the pin driver's unequal edges (buf_2 in the constraints), and
# the last stage and the gates take what the chain's edges leave.
set chain_cell sky130_fd_sc_hd__inv_4
set first_cell sky130_fd_sc_hd__inv_1
set last_cell sky130_fd_sc_hd__inv_2
set chain_spacing 121.0
set gate_cell sky130_fd_sc_hd__nand3b_2
set combine_cell sky130_fd_sc_hd__nand3_2
set combine_pin C
set branch_cell sky130_fd_sc_hd__clkbuf_1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gate [$block findInst u_clock_switch.u_pll_gate]
set gate_pin [$gate findITerm C]
set pin_net [$block findNet pll_clk]
set pin_box [[lindex [[$block findBTerm pll_clk] getBPins] 0] getBBox]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Tree cells that served only the gate: once the gate leaves their net,
# each buffer or inverter without a load goes, back towards the pin
$gate_pin disconnect
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match clkbuf_* [$inst getName]] || [$master getType] ne "CORE"} {
      continue
    }
    set net NULL
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
      break
    }
  }
}
puts "PLL chain: $removed tree cells removed from the gate's path"

# Path: into the core from the pin, along the strip to the channel centre,
# up the channel past the south macros, then to the gate
set core [$block getCoreArea]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set gate_box [$gate getBBox]
set gate_x [microns [$gate_box xMin]]
set gate_y [microns [$gate_box yMin]]
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[microns [$box yMax]] < $gate_y} {
      lappend south [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}
set south [lsort -real -index 0 $south]
set channel_x {}
set macro_top 0
set macro_bottom 1e9
foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
  set centre [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
  if {$channel_x eq "" || abs($centre - $pin_x) < abs($channel_x - $pin_x)} {
    set channel_x $centre
  }
}
foreach macro $south {
  set macro_top [expr {max($macro_top, [lindex $macro 3])}]
  set macro_bottom [expr {min($macro_bottom, [lindex $macro 2])}]
}
set strip_y [expr {([microns [$core yMin]] + $macro_bottom) / 2}]
set points [list [list $pin_x [expr {[microns [$core yMin]] + 2}]] \
  [list $pin_x $strip_y] [list $channel_x $strip_y] \
  [list $channel_x [expr {$macro_top + 20}]] [list $channel_x $gate_y] [list $gate_x $gate_y]]

# Stage positions at equal distances along the path, the last stage one
# spacing short of the gate
set length 0.0
foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
  set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {2 * int(ceil($length / $chain_spacing / 2.0))}]
set step [expr {$length / $stages}]
proc point_at {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    if {$distance <= $span || $span == 0} {
      set share [expr {$span == 0 ? 0 : $distance / $span}]
      return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
        [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
    }
    set distance [expr {$distance - $span}]
  }
  return [lindex $points end]
}

set db [ord::get_db]

# A legal site in the row nearest to a point
proc row_site {x y width fixed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    set distance [expr {abs([microns [lindex $origin 1]] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  set column [expr {round(($x * $dbu - $row_x) / double($site))}]

  # Nearest columns first, clear of fixed cells such as taps
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
    set left [expr {$row_x + ($column + $shift) * $site}]
    set right [expr {$left + $width}]
    set clear 1
    foreach box [dict get $fixed $row_y] {
      lassign $box x0 x1
      if {$left < $x1 && $x0 < $right} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $left $row_y [$row getOrient]]
    }
  }
  error "no free site near $x $y"
}

# Fixed cells by row, which the chain's cells must not overlap
set fixed {}
foreach row [$block getRows] {
  dict set fixed [lindex [$row getOrigin] 1] {}
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} {
    set box [$inst getBBox]
    if {[dict exists $fixed [$box yMin]]} {
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

set input_net $pin_net
set ndr [$block findNonDefaultRule CTS_NDR_0]
for {set stage 0} {$stage < $stages} {incr stage} {
  lassign [point_at $points [expr {$stage * $step}]] x y
  set cell [expr {$stage == 0 ? $first_cell : $stage == $stages - 1 ? $last_cell : $chain_cell}]
  set master [$db findMaster $cell]
  lassign [row_site $x $y [$master getWidth] $fixed] site_x site_y orient
  set inst [odb::dbInst_create $block $master pll_chain_$stage]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  set output_net [odb::dbNet_create $block pll_chain_${stage}_net]
  $output_net setSigType CLOCK
  if {$ndr ne "NULL"} {
    $output_net setNonDefaultRule $ndr
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  set input_net $output_net
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  puts [format "PLL chain: stage %d %s at %.2f %.2f" $stage $cell [microns $site_x] [microns $site_y]]
}
$gate_pin connect $input_net
puts [format "PLL chain: %d stages, %.1f um apart, over %.1f um" $stages $step $length]

# The other pll_clk sinks hang on a small buffer beside the pin, so that the
# pin's driver sees a light load and the chain's first stage sharp edges
lassign [row_site $pin_x [expr {[microns [$core yMin]] + 2}] [[[ord::get_db] findMaster $branch_cell] getWidth] $fixed] site_x site_y orient
set branch [odb::dbInst_create $block [[ord::get_db] findMaster $branch_cell] pll_branch]
$branch setOrient $orient
$branch setLocation $site_x $site_y
$branch setPlacementStatus FIRM
set branch_net [odb::dbNet_create $block pll_branch_net]
$branch_net setSigType CLOCK
foreach term [$pin_net getITerms] {
  if {[[$term getInst] getName] ne "pll_chain_0"} {
    $term disconnect
    $term connect $branch_net
  }
}
[$branch findITerm A] connect $pin_net
[$branch findITerm X] connect $branch_net

# Switch cells of the designed path
foreach {name cell} [list u_clock_switch.u_pll_gate $gate_cell u_clock_switch.u_combine $combine_cell] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [[ord::get_db] findMaster $cell]
  }
}
if {$combine_pin ne "C"} {
  set combine [$block findInst u_clock_switch.u_combine]
  set pll_term [$combine findITerm C]
  set other_term [$combine findITerm $combine_pin]
  set pll_net [$pll_term getNet]
  set other_net [$other_term getNet]
  $pll_term disconnect
  $other_term disconnect
  $pll_term connect $other_net
  $other_term connect $pll_net
}

set_dont_touch [get_cells {pll_chain_* pll_branch u_clock_switch.u_pll_gate u_clock_switch.u_combine}]
set_dont_touch [get_nets {pll_clk pll_chain_*}]
