# The placed design's constraints as the placement hooks bound them to the
# stitched netlist. The stock flow copies the floorplan's constraints here,
# which predate the lockup latches.
write_sdc -no_timestamp $::env(RESULTS_DIR)/3_place.sdc
