# Drivers, loads and on-chip variation, alike in every mode

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have typical views only
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# The SRAM views limit address and mask slews to 0.04 ns, the end of their
# tables, which no kit cell meets across a macro. Those pins are held to a
# design-wide limit instead, the kit cells' own at the slow corner.
set_max_transition 1.5 [current_design]
