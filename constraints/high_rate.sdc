# High rate: the core runs on pll_clk
set here [file dirname [info script]]

# Mission operation, with test mode and shift off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The switch has handed the core to pll_clk, so its fe_clk gate stays shut
set_case_analysis 0 [get_pins u_clock_switch.u_fe_gate/B]
# Scan inputs reach only the flops' scan data pins, which scan_en = 0
# deselects, so they are held out of mission timing
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join $here mission_clocks.sdc]

# Core clock behind the switch's output gate
create_generated_clock -name core_clk -combinational -source [get_ports pll_clk] -master_clock pll_clk [get_pins u_clock_switch.u_combine/Y]
set_clock_uncertainty -setup 0.367 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

source [file join $here electrical.sdc]
source /opt/signoff/sdc.tcl

source [file join $here front_end.sdc]
source [file join $here host_interface.sdc]
source [file join $here crossings.sdc]

# The scan outputs carry the last flop of each chain, which the tester
# reads only in shift. In operation they still toggle, so they keep the
# crossing bound of one high-rate period and no hold check.
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay $crossing_delay -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
