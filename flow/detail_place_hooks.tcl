# Before legal placement, which writes the placed stage's constraints: the
# constraints bound to the stitched netlist, and the tie cells' padding
source [file join [file dirname [info script]] bind_constraints.tcl]
source [file join [file dirname [info script]] tie_padding.tcl]
