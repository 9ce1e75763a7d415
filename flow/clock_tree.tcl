# Clock tree preparation

source [file join [file dirname [info script]] tie_padding.tcl]
