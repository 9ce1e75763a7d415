# Placed design as DEF, for sign-off's early check and pictures, and its
# netlist for the equivalence check

read_db $::env(PLACE_DB)
write_def $::env(PLACE_DEF)
write_verilog $::env(PLACE_NETLIST)
