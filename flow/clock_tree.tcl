# Clock tree preparation

source [file join [file dirname [info script]] tie_padding.tcl]

# Root clock gates keep the size of their wrapper. The tree builder resized
# the bank gate to sdlclkp_1 on one netlist, which put 0.13 ns more on the
# longest branch of the core tree.
set_dont_touch [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" u_correlator_core.u_*_gate.u_cell]
set_dont_touch [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*" u_correlator_core.g_lane*.u_*_gate.u_cell]
