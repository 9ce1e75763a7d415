# Liberty model of the block in one mode at one corner, from the mode's
# flat constraints

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# The constraints are read without their driving cells, because the model
# would count the kit buffer's delay into every input and clock arc, and
# the chip gives the ports its own drivers
rename set_driving_cell ignored_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name $::env(MODEL_LIBRARY) -cell_name gps_correlator $::env(VIEWS_MODEL)
