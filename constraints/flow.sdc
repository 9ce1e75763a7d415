# Layout flow: the clocks and budgets of every mode at once
set here [file dirname [info script]]

# test_mode and scan_en stay free, so that the tree carries scan_clk beside
# the mission clocks and shift paths get hold repair. The core is built for
# its shorter period, on pll_clk, so the switch's fe_clk gate is shut.
set_case_analysis 0 [get_pins u_clock_switch.u_fe_gate/B]

source [file join $here mission_clocks.sdc]

create_generated_clock -name core_clk -combinational -source [get_ports pll_clk] -master_clock pll_clk [get_pins u_clock_switch.u_combine/Y]
set_clock_uncertainty -setup 0.367 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# Past the switch the core sees scan_clk only through a clock of its own.
# It joins once the tree is built, because the tree builder stops at two
# generated clocks on one pin, and from then on hold repair also covers the
# chains where they pass between the core and the other domains.
set scan_clocks [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name core_scan_clk -add -combinational -source [get_ports scan_clk] -master_clock scan_clk [get_pins u_clock_switch.u_combine/Y]
  set_clock_uncertainty -setup 1.200 [get_clocks core_scan_clk]
  set_clock_uncertainty -hold 0.050 [get_clocks core_scan_clk]
  set scan_clocks [get_clocks {scan_clk core_scan_clk}]
}

# test_mode steers every domain mux and the switch's output stage, so a
# scan clock never meets a mission clock at a register
set_clock_groups -logically_exclusive -group $scan_clocks -group [get_clocks {pll_clk fe_clk host_clk core_clk}]

source [file join $here electrical.sdc]
source /opt/signoff/sdc.tcl

source [file join $here front_end.sdc]
source [file join $here host_interface.sdc]
source [file join $here tester.sdc]

# scan_en changes between shift and capture on the tester's clock
set_input_delay {*}$tester_edge -max 10.0 [get_ports scan_en]
set_input_delay {*}$tester_edge -min 0.0 [get_ports scan_en]

# test_mode is set before the tester starts and held through the test
set_false_path -from [get_ports test_mode]

source [file join $here crossings.sdc]
