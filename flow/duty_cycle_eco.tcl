# Duty-cycle ECO on a routed database: the PLL chain's stages and the switch
# gates take the cells of a table, only resized cells may move, and every
# net of the table's cells is routed again, changed or not, so that each
# round of the ECO routes the same nets

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_IN)
source [file join [file dirname [info script]] global_route.tcl]
set_routing_layers -signal met1-met4 -clock met3-met4

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]

# Start places of every cell
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Table lines: instance, new cell, the cell that the database must hold
set changed {}
set listed {}
set table [open $::env(ECO_CELLS)]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    puts "DUTY ECO FAIL: unparsed line: $line"
    exit 1
  }
  lassign $line name cell old
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "DUTY ECO FAIL: no instance $name"
    exit 1
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} {
    puts "DUTY ECO FAIL: no cell $cell"
    exit 1
  }
  lappend listed $inst
  set held [[$inst getMaster] getName]
  if {$held ne "sky130_fd_sc_hd__$old"} {
    puts "DUTY ECO FAIL: $name is $held, and the table expects $old"
    exit 1
  }
  if {$held ne [$master getName]} {
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $touch
    lappend changed $inst
    puts $report "resized  $name $old -> $cell"
  }
}
close $table

# Legal places for the resized cells alone: every other cell is held
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[lsearch -exact $changed $inst] >= 0} {
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source [file join [file dirname [info script]] tie_padding.tcl]
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $statuses [$inst getName]]
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
  if {[list [$inst getLocation] [$inst getOrient]] ne [dict get $start_places [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "moved    %s to %.3f %.3f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr moved
    if {[lsearch -exact $changed $inst] < 0} {
      puts "DUTY ECO FAIL: [$inst getName] moved, and only resized cells may"
      exit 1
    }
  }
}

# The nets of the table's cells lose their wires and are routed again
set nets {}
foreach inst $listed {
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
  puts $report "rerouted $name"
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter 64 -verbose 0
check_antennas

# A trial fills the rows here, as the flow does after the ECO, since the
# filler cells move the extraction of the path by up to 0.1 ps a stage
if {[info exists ::env(ECO_FILL_CELLS)]} {
  filler_placement $::env(ECO_FILL_CELLS)
}

puts $report "DUTY ECO: [llength $changed] cells resized, $moved moved, [dict size $nets] nets routed again"
close $report
puts "DUTY ECO: [llength $changed] cells resized, $moved moved, [dict size $nets] nets routed again"
write_db $::env(ECO_OUT)
