# One mode's constraints at one corner as a single file, with every helper
# file and port budget resolved on the final layout

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from a register near the mean clock arrival, which the
# constraints pick again at each corner. In scan shift the two corners pick
# different registers, 10 ps apart at the fast corner, so every corner gets
# a file of its own.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set written $::env(VIEWS_SDC).written
write_sdc -digits 6 $written

# The timer names this session's libraries in lib cell lists and driving
# cells. The fast corner's SRAM views are run-time copies under names of the
# flow's own, so the names are taken off and the kit's cells are found in
# whatever libraries the reader loads.
set stream [open $written]
set text [read $stream]
close $stream
regsub -all {get_lib_cells \{[^/\}]+/} $text "get_lib_cells \{*/" text
regsub -all { -library [^ ]+} $text {} text
set stream [open $::env(VIEWS_SDC) w]
puts -nonewline $stream $text
close $stream
file delete $written
