# Reads the hand-off views back and writes what the timer and the database
# found, for scripts/check_views.py to judge

set result [open $::env(CHECK_RESULT) w]

# Abstract with the kit's technology LEF
if {$::env(CHECK_PART) eq "abstract"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_LEF)
  set master [[ord::get_db] findMaster gps_correlator]
  if {$master eq "NULL"} {
    error "$::env(CHECK_LEF) holds no macro gps_correlator"
  }
  set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  puts $result "macro [$master getName] [$master getType] [expr {[$master getWidth] / $micron}] [expr {[$master getHeight] / $micron}]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $result [list pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
          [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $result [list obstruction [[$box getTechLayer] getName] \
      [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
  }
}

# Timing models, each in a library named as its file
if {$::env(CHECK_PART) eq "models"} {
  foreach lib $::env(CHECK_MODELS) {
    if {[catch {read_liberty $lib} message]} {
      puts $result [list model_error [file tail $lib] $message]
      continue
    }
    set library [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $library/gps_correlator]
    if {$cell eq ""} {
      error "$lib holds no library $library with a cell gps_correlator"
    }
    puts $result [list model [file tail $lib] $library [llength [$cell timing_arc_sets]]]
    foreach pin [get_lib_pins $library/gps_correlator/*] {
      puts $result [list model_pin [file tail $lib] [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]]
    }
  }
}

# Netlist with supplies, linked to the kit's cells and the SRAMs
if {$::env(CHECK_PART) eq "power"} {
  foreach lef [list $::env(TECH_LEF) {*}$::env(CHECK_CELL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design gps_correlator
  set block [ord::get_db_block]
  set physical_only 0
  set open_supplies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr physical_only
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
      }
    }
  }
  puts $result "instances [llength [$block getInsts]]"
  puts $result "physical_only $physical_only"
  puts $result "open_supplies $open_supplies"
  foreach bterm [$block getBTerms] {
    puts $result [list port [$bterm getName] [$bterm getIoType]]
  }
}

# Netlist with one corner's parasitics, and one mode's constraints
if {$::env(CHECK_PART) eq "timing"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design gps_correlator
  puts $result "instances [llength [get_cells *]]"
  foreach port [get_ports *] {
    puts $result [list port [get_name $port] [get_property $port direction]]
  }

  # Drivers without parasitics. One that drives no load has no wire to
  # extract (unused adder carries, tie cells' spare outputs, the clock
  # tree's dummy loads), so only drivers with a load count as missing.
  read_spef $::env(CHECK_SPEF)
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "report_parasitic_annotation gave no counts: $annotation"
  }
  set section ""
  set floating 0
  set missing {}
  foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$line ne "" && $section eq "unannotated"} {
      set driver [get_pins -quiet $line]
      if {$driver eq ""} {
        set driver [get_ports -quiet $line]
      }
      if {$driver eq ""} {
        error "unannotated driver $line is neither a pin nor a port"
      }
      set net [get_nets -quiet -of_objects $driver]
      set loads {}
      if {$net ne ""} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
      }
      if {[llength $loads] == 0} {
        incr floating
      } else {
        lappend missing $line
      }
    }
  }
  puts $result "annotation unannotated $unannotated"
  puts $result "annotation floating $floating"
  puts $result "annotation partial $partial"
  foreach driver $missing {
    puts $result [list missing $driver]
  }

  # The mode's own SDC needs the settings that the flow gives it behind a
  # clock tree; the hand-off copy must stand alone
  if {[info exists ::env(CHECK_SOURCE_SDC)]} {
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_SOURCE_SDC)
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $::env(CHECK_SDC)
  }
  puts $result "slack setup [worst_slack -max]"
  puts $result "slack hold [worst_slack -min]"
  puts $result "tns setup [total_negative_slack -max]"
  puts $result "tns hold [total_negative_slack -min]"
  foreach port [get_ports *] {
    puts $result [list port_slack [get_name $port] [get_property $port slack_max] [get_property $port slack_min]]
  }
  foreach clock [all_clocks] {
    set ports {}
    foreach source [get_property $clock sources] {
      lappend ports {*}[lmap port [get_ports -quiet [get_full_name $source]] {get_name $port}]
    }
    puts $result [list clock [get_name $clock] $ports]
  }
}

puts $result "end"
close $result
