# Scan stitching by location into 16 chains, after a first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# Clock root and edge of a flop: the clock is traced back through buffers,
# inverters and clock gates to the domain mux, the clock switch or a port.
proc clock_tree {iterm} {
  set inverted [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?inv} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?buf|__clkdlybuf} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  return [list none $inverted]
}

proc input_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_net"]
    $iterm connect $net
  }
  return $net
}

# Cells that drove a scan output before stitching, back to the tie cell
proc remove_unloaded_drivers {net} {
  while {$net ni {"" NULL} && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [lindex $inputs 0]
  }
}

# Scan flops in one order: falling-edge flops first, so that no rising-edge
# flop feeds a falling-edge one and shares a shift cycle with it, then by
# clock tree, and in each group a serpentine over rows of flops. The rising
# flops start on the tree where the falling ones end, so that every change
# of tree goes through a lockup latch, which the mission modes bound as a
# crossing.
set flops {}
set tree_order {}
set falling_trees {}
foreach inst [$block getInsts] {
  if {![regexp {__s(e)?df} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  lassign [clock_tree $clock_pin] tree falling
  if {$tree ni $tree_order} {
    lappend tree_order $tree
  }
  if {$falling && $tree ni $falling_trees} {
    lappend falling_trees $tree
  }
  set location [$inst getLocation]
  lappend flops [list $inst $tree $falling [lindex $location 0] [lindex $location 1]]
}

set band [expr {50.0 * [$block getDbUnitsPerMicron]}]
set falling_trees [lsort $falling_trees]
set rising_trees [lsort $tree_order]
if {[llength $falling_trees] > 0} {
  set last [lindex $falling_trees end]
  set rising_trees [linsert [lsearch -all -inline -not -exact $rising_trees $last] 0 $last]
}
set ordered {}
foreach falling {1 0} trees [list $falling_trees $rising_trees] {
  foreach tree $trees {
    set group {}
    foreach flop $flops {
      if {[lindex $flop 1] eq $tree && [lindex $flop 2] == $falling} {
        set row [expr {int([lindex $flop 4] / $band)}]
        set along [expr {$row % 2 ? -[lindex $flop 3] : [lindex $flop 3]}]
        lappend group [list $row $along $flop]
      }
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
      lappend ordered [lindex $entry 2]
    }
  }
}

# A synchronizer's stages stay together and in order, so that every stage
# but the last feeds only the next one, on its scan path too. The database
# escapes the brackets of bus indices.
proc sync_stage {name} {
  if {[regexp {^(.*\.stages)\\?\[([0-9]+)\\?\]} $name -> prefix index]} {
    return [list $prefix $index]
  }
  return {}
}

array set stage_flops {}
foreach flop $ordered {
  set stage [sync_stage [[lindex $flop 0] getName]]
  if {$stage ne ""} {
    set stage_flops([lindex $stage 0],[lindex $stage 1]) $flop
  }
}
set regrouped {}
array set emitted {}
foreach flop $ordered {
  set stage [sync_stage [[lindex $flop 0] getName]]
  if {$stage eq ""} {
    lappend regrouped $flop
    continue
  }
  set prefix [lindex $stage 0]
  if {[info exists emitted($prefix)]} {
    continue
  }
  set emitted($prefix) 1
  for {set index 0} {[info exists stage_flops($prefix,$index)]} {incr index} {
    lappend regrouped $stage_flops($prefix,$index)
  }
}
set ordered $regrouped

# True where a flop is a synchronizer stage that another stage follows. The
# flow sources this script inside a procedure, so the table of stages is
# the caller's, not a global one.
proc stage_has_successor {flop} {
  upvar 1 stage_flops stage_flops
  set stage [sync_stage [[lindex $flop 0] getName]]
  if {$stage eq ""} {
    return 0
  }
  return [info exists stage_flops([lindex $stage 0],[expr {[lindex $stage 1] + 1}])]
}

# Chains of nearly equal length, never cut inside a synchronizer
set total [llength $ordered]
set bounds {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  if {$last < $first} {
    set last $first
  }
  while {$last < $total - 1 && [stage_has_successor [lindex $ordered $last]]} {
    incr last
  }
  lappend bounds [list $first $last]
  set first [expr {$last + 1}]
}

set lockups 0
set scan_enable [[$block findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [lindex $bounds $chain] first last
  set members [lrange $ordered $first $last]

  set source [input_net $block "scan_in\[$chain\]"]
  set previous {}
  foreach flop $members {
    lassign $flop inst tree falling
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect

    # Lockup latch where the chain changes clock tree between flops of one
    # edge, clocked by the launching flop and open in the half cycle after
    # its edge. A falling edge feeding a rising one already has half a cycle.
    # The latch follows the launcher's own clock pin, which sits behind an
    # inverter on a falling-edge flop that has no CLK_N.
    if {$previous ne "" && [lindex $previous 1] ne $tree && [lindex $previous 2] == $falling} {
      set launcher [lindex $previous 0]
      set clock_pin [$launcher findITerm CLK_N]
      set pin_falling [expr {$clock_pin ne "NULL"}]
      if {!$pin_falling} {
        set clock_pin [$launcher findITerm CLK]
      }
      set latch_master [$db findMaster [expr {$pin_falling ? "sky130_fd_sc_hd__dlxtp_1" : "sky130_fd_sc_hd__dlxtn_1"}]]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $source
      [$latch findITerm [expr {$pin_falling ? "GATE" : "GATE_N"}]] connect [$clock_pin getNet]
      set source [output_net $block $latch Q]
      $latch setLocation {*}[$launcher getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }

    $scan_data connect $source
    if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
      [$inst findITerm SCE] connect $scan_enable
    }
    set source [output_net $block $inst Q]
    set previous $flop
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_unloaded_drivers $old_net
  $scan_out connect $source
}

puts "Scan stitch: $total flops in $chain_count chains, $lockups lockup latches, clock trees [lsort $tree_order]"
