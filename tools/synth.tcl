# Synthesis of the gps_correlator level for the slow corner (gatesyn)

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

# Libraries: the slow corner first, since it sets the units, the SRAMs last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# The floorplan, once there is one, gives the wires round the macros
if {[info exists ::env(SYNTH_FLOORPLAN)] && $::env(SYNTH_FLOORPLAN) ne ""} {
  read_def $::env(SYNTH_FLOORPLAN)
}

set_thread_count $::env(SYNTH_THREADS)

# Cells that synthesis must not choose. Scan flops and clock gates are kept
# for the scan swap and for the instances that the RTL places itself, so that
# every scan cell in the layout is known to come from the swap.
set_dont_use $::env(SYNTH_DONT_USE)

# Register matching against the RTL at sign-off needs every register kept
# under its own name and in its own polarity.
set_design_rules -same_polarity
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
  set_register_policy -like $::env(SYNTH_LIKE) keep
} else {
  set_register_policy keep
}
set_keep_registers

# Bits of unpacked arrays are named as the sign-off's reading of the RTL
# names them (-arrays bits: a memory's bits counted over the whole array,
# table_bins[75]). Named by element (table_bins[9][3], the default), 2,756
# array registers of the final netlist had no partner by name in the rtl
# check, which then had to pair them by search, and that search ran out of
# time in whole runs. Arrays with only constant indexes keep their rows
# apart by the list of the first build (tools/register_like.py).
read_rtl -top $top -arrays bits {*}$::env(SYNTH_RTL)

# Constraints, with the sign-off helpers that the SDC sources
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Margin for what placement loses on long wires: a late derate 5% over the
# layout's own
set_timing_derate -late 1.10

# Kit cells placed in the RTL (clock gates, clock muxes, the switch gates)
set placed_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*"]
if {[llength $placed_cells] > 0} {
  set_dont_touch $placed_cells
}

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_register_record -flat -declared $out_dir/registers_declared.tsv
write_netlist -flat $out_dir/$top.v
