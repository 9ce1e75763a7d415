# Saturation-flag ECO of release 1.2 on the routed database of release 1.1
#
# The change list names the gates and registers to add, the frozen nets that
# feed them, the register pins to reconnect and the dead gates to remove. The
# start cells never move: the new cells are placed beside the cells that they
# connect to, the new registers hang on clock leaves with arrival margin and
# join the scan chain of a neighbour, and only the changed nets are routed.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set folder $::env(ECO_FOLDER)
set report [open $folder/eco_layout.txt w]
set prefix $::env(ECO_PREFIX)
set margin $::env(ECO_LEAF_MARGIN)

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  puts $::report "ECO FAIL: $text"
  close $::report
  puts "ECO FAIL: $text"
  exit 1
}

# The database keeps the netlist's escapes in some names and not in others
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return "NULL"
}

proc find_net {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return "NULL"
}

# New cells take the database's form of a netlist name, with its brackets
# escaped as in the start cells' names, so that every view reads them alike
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return "NULL"
}

# Change list: one Tcl list a line
set changes [open $::env(ECO_CHANGES)]
set cells {}
set pins {}
set reconnects {}
set removals {}
set clocks {}
while {[gets $changes line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch -- [lindex $line 0] {
    cell      { lappend cells [lreplace [lrange $line 1 end] 0 0 [db_name [lindex $line 1]]] }
    pin       { lappend pins [lreplace [lrange $line 1 end] 0 0 [db_name [lindex $line 1]]] }
    reconnect { lappend reconnects [lrange $line 1 end] }
    remove    { lappend removals [lindex $line 1] }
    clock     { dict set clocks [db_name [lindex $line 1]] [lindex $line 2] }
    default   { fail "change list line not understood: $line" }
  }
}
close $changes
if {[llength $cells] == 0} {
  fail "the change list adds no cell"
}

# Timing of the start with its own extraction at the slow corner; nets
# without it are estimated with the platform's wire RC
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 slow
proc extract_slow {file} {
  extract_parasitics -ext_model_file $::env(ECO_SLOW_RULES)
  write_spef $file
  read_spef $file
}

# Late arrival of the rising edge at each register and SRAM clock pin
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]] {
    set name [string map {\\ ""} [get_full_name $pin]]
    if {[string match scan_lockup_* $name]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {abs($late) < 1e6 && [llength $clocks] == 1} {
      dict set arrivals $name [list [get_name [lindex $clocks 0]] $late]
    }
  }
  return $arrivals
}

# The new registers are all on core_clk, so the margin counts from its
# latest sink
proc latest_of {arrivals clock} {
  set latest 0.0
  dict for {name entry} $arrivals {
    if {[lindex $entry 0] eq $clock} {
      set latest [expr {max($latest, [lindex $entry 1])}]
    }
  }
  return $latest
}

extract_slow $folder/start_ss.spef
set start_arrivals [sink_arrivals]
set latest [latest_of $start_arrivals core_clk]
note [format "Start: %d clock sinks, latest core_clk arrival %.3f ns" [dict size $start_arrivals] $latest]

# Clock tree survey, in a session of its own since a net's load can't be
# unset: for every net of each register's tree, the arrival at its driver,
# its latest sink, and how much its sinks move for 3 fF more on it, with the
# start's extracted wires. Clock roots come from the change list.
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [regexp {__(buf|inv|bufinv|bufbuf|clkbuf|clkinv|clkdlybuf[0-9a-z]*)_[0-9]+$} $master]
}

proc inverting {inst} {
  return [regexp {__(clk|buf)?inv_[0-9]+$} [[$inst getMaster] getName]]
}

# Every net of a tree: its parent net, its inversions from the root, and
# the registers that it clocks
proc tree_nets {root} {
  set nets {}
  set queue [list [list $root "" 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parent parity
    set queue [lrange $queue 1 end]
    set registers {}
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[tree_cell $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] [$net getName] [expr {($parity + [inverting $inst]) % 2}]]
          }
        }
      } elseif {[[$term getMTerm] getName] eq "CLK" && [string match *df* [[$inst getMaster] getName]]} {
        lappend registers $inst
      }
    }
    dict set nets [$net getName] [list $net $parent $parity $registers]
  }
  return $nets
}

proc sta_pin {inst pin} {
  return [get_pins [string map {[ \\[ ] \\]} "[string map {\\ ""} [$inst getName]]/$pin"]]
}

proc driver_pin {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [sta_pin [$term getInst] [[$term getMTerm] getName]]
    }
  }
  return ""
}

if {[info exists ::env(ECO_SURVEY)]} {
  set survey [open $::env(ECO_SURVEY) w]
  puts $survey "# net root parent parity registers driver_ns latest_ns probe ps_per_3fF"
  foreach root [lsort -unique [dict values $clocks]] {
    set nets [tree_nets [find_net $root]]

    # Latest register below each net, and one register below it to probe
    set latest_below {}
    set probe_below {}
    dict for {name entry} $nets {
      lassign $entry net parent parity registers
      foreach register $registers {
        set late [get_property [sta_pin $register CLK] arrival_max_rise]
        set up $name
        while {$up ne ""} {
          if {![dict exists $latest_below $up] || $late > [dict get $latest_below $up]} {
            dict set latest_below $up $late
          }
          if {![dict exists $probe_below $up]} {
            dict set probe_below $up $register
          }
          set up [lindex [dict get $nets $up] 1]
        }
      }
    }
    set rows {}
    dict for {name entry} $nets {
      lassign $entry net parent parity registers
      if {![dict exists $probe_below $name]} {
        continue
      }
      set pin [driver_pin $net]
      set driver_ns [expr {$pin eq "" ? 0.0 : [get_property $pin arrival_max_rise]}]
      lappend rows [list $name $root $parent $parity [llength $registers] [format %.4f $driver_ns] \
        [format %.4f [dict get $latest_below $name]] [dict get $probe_below $name]]
    }
    foreach row $rows {
      set probe [sta_pin [lindex $row 7] CLK]
      set sta_net [get_nets [string map {[ \\[ ] \\]} [lindex $row 0]]]
      set_load 0.0 $sta_net
      set unloaded [get_property $probe arrival_max_rise]
      set_load 0.003 $sta_net
      set loaded [get_property $probe arrival_max_rise]
      puts $survey [concat [lrange $row 0 6] [list [[lindex $row 7] getName]] [format %.2f [expr {($loaded - $unloaded) * 1000}]]]
    }
  }
  close $survey
  close $report
  exit 0
}

# Changed nets are tracked from here on for the incremental global route
source [file join [file dirname [info script]] global_route.tcl]
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental

# Step 1: cells, nets and connections
set scan_enable [[$block findBTerm scan_en] getNet]
set power [$block findNet VDD]
set ground [$block findNet VSS]
if {$power eq "NULL" || $ground eq "NULL"} {
  fail "no VDD or VSS net"
}

proc scan_twin {master_name} {
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> lib kind drive]} {
    set twin [$::db findMaster "${lib}s${kind}_$drive"]
    if {$twin eq "NULL"} {
      set twin [$::db findMaster "${lib}s${kind}_1"]
    }
    return $twin
  }
  return ""
}

set new_insts {}
set registers {}
set changed_nets {}
foreach cell $cells {
  lassign $cell name master_name unit
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  set twin [scan_twin $master_name]
  if {$twin ne ""} {
    if {$twin eq "NULL"} {
      fail "no scan flop for $name ($master_name)"
    }
    set master $twin
  }
  if {[find_inst $name] ne "NULL"} {
    fail "$name is in the start database already"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict set new_insts $name $inst
  if {$twin ne ""} {
    lappend registers $inst
  }
  foreach term [$inst getITerms] {
    switch -- [[$term getMTerm] getName] {
      VPWR - VPB { $term connect $power }
      VGND - VNB { $term connect $ground }
    }
  }
}

proc use_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {![string match "$::prefix*" $name]} {
      fail "no frozen net $name"
    }
    set net [odb::dbNet_create $::block $name]
  }
  dict set ::changed_nets [$net getName] $net
  return $net
}

# A pin with several equal frozen nets takes the nearest one once placed
set choices {}
foreach entry $pins {
  lassign $entry name pin candidates
  set inst [dict get $new_insts $name]
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    fail "$name has no pin $pin"
  }
  $term connect [use_net [lindex $candidates 0]]
  if {[llength $candidates] > 1} {
    lappend choices [list $term $candidates]
  }
}

foreach entry $reconnects {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "no start cell $name to reconnect"
  }
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
    dict set changed_nets [$old getName] $old
  }
  $term disconnect
  $term connect [use_net $net_name]
  note "reconnected $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to $net_name"
}

set removed 0
foreach name $removals {
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    fail "no start cell $name to remove"
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
  note "removed $name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  incr removed
}

# A new cell that drives nothing, or an input left open, is a fault. A
# full adder may use one of its two outputs.
dict for {name inst} $new_insts {
  set drives 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set drives 1
    }
    if {[$term isInputSignal] && [$term getNet] eq "NULL" && [[$term getMTerm] getName] ni {SCD SCE CLK}} {
      fail "$name/[[$term getMTerm] getName] is not connected"
    }
  }
  if {!$drives} {
    fail "$name drives nothing"
  }
}
note "Step 1: [dict size $new_insts] cells added ([llength $registers] registers), $removed removed, [llength $reconnects] pins reconnected"
write_db $folder/1_cells.odb

# Step 2: placement beside the connected cells, start cells locked. Clock,
# reset and scan nets say nothing of where a cell belongs.
proc data_term {term} {
  set net [$term getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  if {[[$term getMTerm] getName] in {CLK RESET_B SET_B SCD SCE}} {
    return 0
  }
  return [expr {[llength [$net getITerms]] <= 40}]
}

set places {}
foreach pass {1 2 3 4} {
  dict for {name inst} $new_insts {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      if {![data_term $term]} {
        continue
      }
      foreach other [[$term getNet] getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        set neighbour_name [$neighbour getName]
        if {[dict exists $new_insts $neighbour_name]} {
          if {![dict exists $places $neighbour_name]} {
            continue
          }
          set point [dict get $places $neighbour_name]
        } else {
          set point [center $neighbour]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    if {[llength $xs] > 0} {
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set middle [expr {[llength $xs] / 2}]
      dict set places $name [list [lindex $xs $middle] [lindex $ys $middle]]
    }

    # A register stands at the gate that drives its D, whose cone is local;
    # its output may travel
    set data [$inst findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set driver [driver_of [$data getNet]]
      if {$driver ne "NULL"} {
        if {[dict exists $new_insts [$driver getName]]} {
          if {[dict exists $places [$driver getName]]} {
            dict set places $name [dict get $places [$driver getName]]
          }
        } else {
          dict set places $name [center $driver]
        }
      }
    }
  }
}

dict for {name inst} $new_insts {
  if {![dict exists $places $name]} {
    fail "$name has no placed neighbour"
  }
  lassign [dict get $places $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only the new cells move: the start cells are locked around legalization
source [file join [file dirname [info script]] tie_padding.tcl]
proc legalize_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::new_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new_cells

set far 0
dict for {name inst} $new_insts {
  lassign [center $inst] x y
  set moved [distance [list $x $y] [dict get $places $name]]
  set far [expr {max($far, $moved)}]
}
note [format "Step 2: placed, largest legalization move %.1f um" [expr {$far / 1000.0}]]

# Nearest of equal frozen nets, now that the cells have places
set switched 0
foreach choice $choices {
  lassign $choice term candidates
  set here [center [$term getInst]]
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    set net [find_net $candidate]
    if {$net eq "NULL"} {
      fail "no frozen net $candidate"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set gap [distance $here [center $driver]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best ne "" && $best ne [$term getNet]} {
    $term disconnect
    $term connect $best
    dict set changed_nets [$best getName] $best
    incr switched
  }
}
note "Step 2: $switched pins moved to a nearer copy of their net"
write_db $folder/2_place.odb

# Step 3: clock. One more sink on an existing leaf moves that leaf's sinks
# by 1.5 to 2.5 ps per fF, so a pin and a few microns of wire already
# exceed 5 ps. The new registers of a tree, grouped by place, get a leaf
# buffer of their own instead, beside the leaf buffers of a net whose sinks
# the new buffer's input moves least, as the survey measured it. That net's latest sink must
# arrive at least the margin before the latest core_clk sink, since the
# new input and its stub slow the net, and the buffer stands beside the
# net's nearest pin, so the net gains little wire.
set survey {}
set survey_file [open $::env(ECO_LEAVES)]
while {[gets $survey_file line] >= 0} {
  if {[string index $line 0] ne "#"} {
    dict set survey [lindex $line 0] $line
  }
}
close $survey_file

# A new leaf buffer hangs on a net that drives leaf buffers now, so that
# its registers see the clock when their neighbours do
set leaf_parents {}
dict for {name row} $survey {
  if {[lindex $row 4] > 0} {
    dict set leaf_parents [lindex $row 2] 1
  }
}

# A net of the other polarity takes an inverter
set leaf_master [$db findMaster $::env(ECO_LEAF_BUFFER)]
set leaf_inverter [$db findMaster $::env(ECO_LEAF_INVERTER)]
if {$leaf_master eq "NULL" || $leaf_inverter eq "NULL"} {
  fail "no master $::env(ECO_LEAF_BUFFER) or $::env(ECO_LEAF_INVERTER) for the leaf buffers"
}
set input_fF 1.5
set wire_fF_per_um 0.17
set group_um 60
set reach [expr {int($::env(ECO_LEAF_REACH_UM) * 1000)}]

# Registers of each tree, once
set tree_registers {}
set tree_members {}
foreach root [lsort -unique [dict values $clocks]] {
  set members {}
  dict for {name entry} [tree_nets [find_net $root]] {
    foreach flop [lindex $entry 3] {
      if {![dict exists $new_insts [$flop getName]]} {
        lappend members $flop
        dict set tree_members $root [$flop getName] 1
      }
    }
  }
  dict set tree_registers $root $members
}

# Registers by root, grouped greedily by distance
set groups {}
foreach inst $registers {
  set name [$inst getName]
  if {![dict exists $clocks $name]} {
    fail "no clock root for $name"
  }
  set root [dict get $clocks $name]
  set placed 0
  set index 0
  foreach group $groups {
    lassign $group group_root members
    if {$group_root eq $root && [distance [center $inst] [center [lindex $members 0]]] <= $group_um * 1000} {
      lset groups $index 1 [concat $members [list $inst]]
      set placed 1
      break
    }
    incr index
  }
  if {!$placed} {
    lappend groups [list $root [list $inst]]
  }
}

# Worst rising or falling slew at the registers' clock pins
proc leaf_slew {members} {
  set worst 0.0
  foreach inst $members {
    set pin [sta_pin $inst CLK]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

# The sign-off's clock slew limit holds at the typical corner, where slews
# run about 0.6 times the slow corner's; holding the slow corner's estimate
# to the same figure leaves room for a routed leaf wire longer than the
# placement's estimate
set leaf_slew_limit $::env(ECO_LEAF_SLEW_NS)

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set touched {}
set buffer_count 0
foreach group $groups {
  lassign $group root members
  set xs 0
  set ys 0
  foreach inst $members {
    lassign [center $inst] x y
    incr xs $x
    incr ys $y
  }
  set here [list [expr {$xs / [llength $members]}] [expr {$ys / [llength $members]}]]

  # The registers' polarity is that of the leaves that clock registers now
  set parity ""
  dict for {name row} $survey {
    if {[lindex $row 1] eq $root && [lindex $row 4] > 0} {
      set parity [lindex $row 3]
      break
    }
  }
  if {$parity eq ""} {
    fail "the survey has no leaf of $root"
  }

  set best ""
  set nearest_far ""
  dict for {name row} $survey {
    lassign $row net_name row_root parent row_parity sinks driver_ns latest_ns probe sensitivity
    if {$row_root ne $root || $latest_ns > $latest - $margin || ![dict exists $leaf_parents $net_name]} {
      continue
    }
    set net [find_net $net_name]
    set nearest ""
    set gap -1
    foreach term [$net getITerms] {
      set other [$term getInst]
      set pin_gap [distance $here [center $other]]
      if {$gap < 0 || $pin_gap < $gap} {
        set gap $pin_gap
        set nearest $other
      }
    }
    if {$gap < 0} {
      continue
    }
    if {$gap > $reach} {
      if {$nearest_far eq "" || $gap < [lindex $nearest_far 3]} {
        set nearest_far [list $net $nearest 0.0 $gap $latest_ns 0.0 $row_parity]
      }
      continue
    }
    # A long trunk counts 2 ps a millimetre against a net, so that of two
    # nets with like sensitivity the shorter takes the buffer
    set shift [expr {$sensitivity / 3.0 * ($input_fF + $wire_fF_per_um * 5)}]
    set wire [$net getWire]
    set length_um [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / 1000.0}]
    set score [expr {$shift + 0.002 * $length_um}]
    if {$best eq "" || $score < [lindex $best 5]} {
      set best [list $net $nearest $shift $gap $latest_ns $score $row_parity]
    }
  }
  # Past the reach, the nearest net serves, and the registers move beside
  # their buffer: their data has the cycle to travel, their clock has not
  set beyond 0
  if {$best eq ""} {
    set best $nearest_far
    set beyond 1
  }
  if {$best eq ""} {
    fail "no net of $root with $margin ns of arrival margin for [lmap inst $members {$inst getName}]"
  }
  lassign $best net nearest shift gap net_latest score net_parity
  set master [expr {$net_parity == $parity ? $leaf_master : $leaf_inverter}]

  set buffer_name "${prefix}clock_$buffer_count"
  incr buffer_count
  set buffer [odb::dbInst_create $block $master $buffer_name]
  dict set new_insts $buffer_name $buffer
  foreach term [$buffer getITerms] {
    switch -- [[$term getMTerm] getName] {
      VPWR - VPB { $term connect $power }
      VGND - VNB { $term connect $ground }
    }
  }
  lassign [center $nearest] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$beyond} {
    foreach inst $members {
      $inst setLocation $x $y
    }
  }
  set leaf [odb::dbNet_create $block "${buffer_name}_net"]
  $leaf setSigType CLOCK
  [$buffer findITerm [expr {$master eq $leaf_master ? "X" : "Y"}]] connect $leaf
  foreach inst $members {
    [$inst findITerm CLK] connect $leaf
  }
  dict set changed_nets [$net getName] $net
  dict set changed_nets [$leaf getName] $leaf
  dict set touched [$net getName] [lmap inst $members {$inst getName}]

  # The buffer's size sets when its registers see the clock: as close as
  # the sizes allow to the registers on the net's own leaves, timed in the
  # same state, and never after the latest sink. A size must also hold the
  # clock slew at its registers to the leaf limit at the slow corner, since
  # arrival alone chose the smallest size for a long leaf wire
  set siblings {}
  dict for {name row} $survey {
    if {[lindex $row 2] eq [$net getName] && [lindex $row 4] > 0} {
      foreach term [[find_net $name] getITerms] {
        if {[[$term getMTerm] getName] eq "CLK" && ![dict exists $new_insts [[$term getInst] getName]]} {
          lappend siblings [sta_pin [$term getInst] CLK]
        }
      }
    }
  }
  if {[llength $siblings] == 0} {
    fail "[$net getName] has no register on its leaves"
  }
  set probe [sta_pin [lindex $members 0] CLK]
  set sizes [expr {$master eq $leaf_master ? $::env(ECO_LEAF_BUFFERS) : $::env(ECO_LEAF_INVERTERS)}]
  set chosen ""
  set tried {}
  foreach size $sizes {
    $buffer swapMaster [$db findMaster $size]
    set arrival [get_property $probe arrival_max_rise]
    set slew [leaf_slew $members]
    set target [mean_arrival $siblings]
    set miss [expr {abs($arrival - $target)}]
    lappend tried [format "%s %.3f ns, slew %.1f ps" $size $arrival [expr {$slew * 1000}]]
    if {$arrival <= $latest - $margin / 2 && $slew <= $leaf_slew_limit \
          && ($chosen eq "" || $miss < [lindex $chosen 2])} {
      set chosen [list $size $arrival $miss $slew]
    }
  }
  if {$chosen eq ""} {
    fail "no size of $buffer_name clocks its registers before the latest sink with a slew of at most $::env(ECO_LEAF_SLEW_NS) ns: [join $tried {; }]"
  }
  $buffer swapMaster [$db findMaster [lindex $chosen 0]]
  set target [mean_arrival $siblings]
  note [format "clock %s: %s on %s (%.1f um from the group, latest sink below %.3f ns, %.3f ns under the latest), estimate %+.1f ps; registers at %.3f ns with a slew of %.1f ps, the net's leaves %.3f ns: %s" \
    $buffer_name [lindex $chosen 0] [$net getName] [expr {$gap / 1000.0}] $net_latest [expr {$latest - $net_latest}] \
    $shift [lindex $chosen 1] [expr {[lindex $chosen 3] * 1000}] $target [join [lmap inst $members {$inst getName}] " "]]
}
legalize_new_cells

# The start's sinks, first with the touched nets' wires estimated
proc sink_shifts {label arrivals} {
  set worst 0.0
  set worst_pin ""
  dict for {pin entry} $::start_arrivals {
    if {[dict exists $arrivals $pin]} {
      set shift [expr {abs([lindex [dict get $arrivals $pin] 1] - [lindex $entry 1])}]
      if {$shift > $worst} {
        set worst $shift
        set worst_pin $pin
      }
    }
  }
  note [format "%s: start sinks moved %.1f ps at most (%s), latest core_clk arrival %.3f ns" $label \
    [expr {$worst * 1000}] $worst_pin [latest_of $arrivals core_clk]]

  # Each touched net: how far the registers on its own leaves moved
  dict for {name flops} $::touched {
    set low 1e9
    set high -1e9
    dict for {leaf row} $::survey {
      if {[lindex $row 2] ne $name || [lindex $row 4] == 0} {
        continue
      }
      foreach term [[find_net $leaf] getITerms] {
        set pin [string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        if {[dict exists $::start_arrivals $pin] && [dict exists $arrivals $pin]} {
          set shift [expr {[lindex [dict get $arrivals $pin] 1] - [lindex [dict get $::start_arrivals $pin] 1]}]
          set low [expr {min($low, $shift)}]
          set high [expr {max($high, $shift)}]
        }
      }
    }
    if {$high > -1e9} {
      note [format "%s: net %s, the registers on its leaves moved %+.1f to %+.1f ps" $label $name \
        [expr {$low * 1000}] [expr {$high * 1000}]]
    }
  }
  return $worst
}

set estimate [sink_shifts "Step 3, before routing" [sink_arrivals]]
note "Step 3: $buffer_count leaf buffers for [llength $registers] registers on [dict size $touched] tree nets"
write_db $folder/3_clock.odb

# Step 4: scan. Each new register joins the chain of the nearest register
# of its own tree, between it and its successor, which must be on the same
# tree too, so the chain needs no lockup latch.
proc scan_successor {flop} {
  set net [[$flop findITerm Q] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "SCD"} {
      return [$term getInst]
    }
  }
  return "NULL"
}

proc clock_root_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![tree_cell $driver]} {
      return $net
    }
    foreach term [$driver getITerms] {
      if {[$term isInputSignal]} {
        set net [$term getNet]
      }
    }
  }
}

foreach inst $registers {
  set name [$inst getName]
  set root [dict get $clocks $name]
  set here [center $inst]
  set best ""
  foreach flop [dict get $tree_registers $root] {
    if {[$flop findITerm SCD] eq "NULL"} {
      continue
    }
    set next [scan_successor $flop]
    if {$next eq "NULL" || ![dict exists $tree_members $root [$next getName]]} {
      continue
    }
    set gap [distance $here [center $flop]]
    if {$best eq "" || $gap < [lindex $best 2]} {
      set best [list $flop $next $gap]
    }
  }
  if {$best eq ""} {
    fail "no chain neighbour on the tree of $root for $name"
  }
  lassign $best flop next gap
  set previous [[$flop findITerm Q] getNet]
  set data [$next findITerm SCD]
  $data disconnect
  [$inst findITerm SCD] connect $previous
  $data connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
  foreach net [list $previous [[$inst findITerm Q] getNet] [[$flop findITerm SCE] getNet]] {
    dict set changed_nets [$net getName] $net
  }
  note "scan $name: after [$flop getName], before [$next getName]"
}
note "Step 4: [llength $registers] registers stitched"
write_db $folder/4_scan.odb

# Step 5: the changed nets are routed again, the rest keep their wires.
# A tree net that took a new leaf buffer keeps its wire too, and the router
# joins the new input to it: routed anew, such a net moved its sinks by up
# to 29 ps (run signoff_04), since the router chose other tracks and vias
# for the whole net; kept, by the stub's load alone.
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![dict exists $touched $name]} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 0
check_antennas
note "Step 5: [dict size $changed_nets] nets routed again"
write_db $folder/5_route.odb

# The start's sinks again, now with their own extracted wires
extract_slow $folder/route_ss.spef
sink_shifts "Step 5, routed" [sink_arrivals]
close $report
