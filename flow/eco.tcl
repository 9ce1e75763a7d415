# Timing ECO on the routed design, with each sign-off corner's own
# extraction. It repairs what routing left of setup, hold, slew and
# capacitance misses, routes only the changed nets again, and writes the
# result, which may be the design as it came.

set platform $::env(FLOW_HOME)/platforms/sky130hd
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] tie_padding.tcl]

# Cut resistances in ohms, which the technology LEF leaves out
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Each corner's extraction, by its own rules, reaches the timer through
# a SPEF file
proc extract_corners {folder} {
  foreach corner {slow fast} rules [list $::env(ECO_SLOW_RULES) $::env(ECO_FAST_RULES)] {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $folder/$corner.spef
    read_spef -corner $corner $folder/$corner.spef
  }
}

proc worst {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
  return [get_property [lindex $paths 0] slack]
}

proc summary {stream label} {
  puts $stream $label
  foreach corner {slow fast} {
    puts $stream [format "  %s: setup %.3f ns, hold %.3f ns" $corner [worst $corner max] [worst $corner min]]
  }
}

set report [open $::env(ECO_REPORT) w]
set work [file dirname $::env(ECO_REPORT)]
extract_corners $work
summary $report "Before the ECO"

# Cells before, by name and master, and where they stand
set before {}
set start_places {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Repairs on the extracted wires, new wires estimated from global routes
source [file join [file dirname [info script]] global_route.tcl]
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# On a frozen layout only new and resized cells may move
set keep [expr {[info exists ::env(ECO_KEEP_PLACEMENT)] && $::env(ECO_KEEP_PLACEMENT)}]
proc hold_start_cells {resized_too} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::before $name]
        && ($resized_too || [dict get $::before $name] eq [[$inst getMaster] getName])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set locked [expr {$keep ? [hold_start_cells 0] : {}}]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A start cell that the repairs moved, for a new size or to make room, goes
# back to its size and place, and the new cells make room again
if {$keep} {
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
      if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
      }
      lassign [dict get $start_places $name] location orient
      $inst setOrient $orient
      $inst setLocation {*}$location
      incr reverted
    }
  }
  puts "ECO: $reverted start cells that the repairs moved went back to their size and place"

  # A start cell resized in place that now overlaps a start cell next to it
  # in its row goes back to its size too
  set shrunk 0
  while {1} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
      }
    }
    set overlapping {}
    dict for {y cells} $rows {
      set previous ""
      foreach cell [lsort -integer -index 0 $cells] {
        if {$previous ne "" && [lindex $previous 1] > [lindex $cell 0]} {
          foreach pair [list $previous $cell] {
            set inst [lindex $pair 2]
            if {[dict get $before [$inst getName]] ne [[$inst getMaster] getName]} {
              dict set overlapping [$inst getName] $inst
            }
          }
        }
        if {$previous eq "" || [lindex $cell 1] > [lindex $previous 1]} {
          set previous $cell
        }
      }
    }
    if {[dict size $overlapping] == 0} {
      break
    }
    dict for {name inst} $overlapping {
      $inst swapMaster [[ord::get_db] findMaster [dict get $before $name]]
      incr shrunk
    }
  }
  puts "ECO: $shrunk start cells resized in place went back to their size, since the new one overlapped a neighbour"
  incr reverted $shrunk

  # A cell that went back to its size may drive its load too slowly again:
  # with every start cell held, the repairs buffer in place of sizing
  if {$reverted > 0} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    repair_design
    repair_timing -setup -setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
    foreach inst $held {
      $inst setDoNotTouch 0
    }
    set locked [hold_start_cells 1]
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  # The second repair may legalize too: a start cell that it moved goes back,
  # and the new cells make room again, until none has moved
  for {set round 1} {$round <= 3} {incr round} {
    set moved_back 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $start_places $name] && [list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        lassign [dict get $start_places $name] location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr moved_back
      }
    }
    puts "ECO: round $round, $moved_back start cells moved back"
    if {$moved_back == 0} {
      break
    }
    set locked [hold_start_cells 1]
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
}
check_placement -verbose

# What changed
set added 0
set resized 0
set moved 0
set after {}
set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name $master
  if {![dict exists $before $name]} {
    puts $report "added    $name $master"
    incr added
    lappend changed $inst
  } elseif {[dict get $before $name] ne $master} {
    puts $report "resized  $name [dict get $before $name] -> $master"
    incr resized
    lappend changed $inst
  } elseif {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
    puts $report "moved    $name $master"
    incr moved
    lappend changed $inst
  }
}
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    puts $report "removed  $name $master"
    incr removed
  }
}

# Only the nets of changed cells are routed again
if {[llength $changed] > 0} {
  set nets {}
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 0
  check_antennas
  extract_corners $work
} else {
  global_route -end_incremental
}
summary $report "After the ECO"

puts $report "ECO: $added cells added, $removed removed, $resized resized, $moved moved"
close $report
puts "ECO: $added cells added, $removed removed, $resized resized, $moved moved"
write_db $::env(ECO_OUT)
# The constraints as the ECO timed them, for the exception check
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
