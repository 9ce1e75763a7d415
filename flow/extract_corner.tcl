# Parasitics of the final layout at one corner, from the kit's rules

read_db $::env(VIEWS_DB)

# Cut resistances in ohms, which the technology LEF leaves out
dict for {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(VIEWS_SPEF)
