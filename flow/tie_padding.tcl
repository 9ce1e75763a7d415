# A tie cell that abuts some cells breaks the kit's npc.2 spacing rule, so
# every legalization keeps a site free on each side of it
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
