# Global routing resources

# Rails, pins and the power straps crowd the lower layers. The placer has
# already read the stock adjustment, so this one binds global routing alone.
set_global_routing_layer_adjustment met1 0.15
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00

source [file join [file dirname [info script]] tie_padding.tcl]
