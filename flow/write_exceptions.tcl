# One set of constraints read on one stage's database, and written back as
# the timer holds them. The exception check compares what the stage wrote
# with the flow's and the modes' constraints read on the same netlist.
#   EXCEPTION_DB   the stage's database
#   EXCEPTION_SDC  the constraints to read
#   EXCEPTION_TREE 1 once the clock tree is built (the flow's constraints
#                  then add the core's scan clock)
#   EXCEPTION_OUT  the constraints as written back
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(EXCEPTION_DB)
if {$::env(EXCEPTION_TREE)} {
  set ::clock_tree_built 1
}
read_sdc $::env(EXCEPTION_SDC)
write_sdc -no_timestamp $::env(EXCEPTION_OUT)
