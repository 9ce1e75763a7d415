# Scan shift: every register shifts on scan_clk
set here [file dirname [info script]]

# Test mode steers scan_clk through the domain muxes and the switch's scan
# gate, and scan_en selects the scan data pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds the resets released and the mission inputs still while
# it shifts, so none of them is timed in this mode
set_case_analysis 1 [get_ports {rst_n host_rst_n}]
set_case_analysis 0 [get_ports {rate_sel sample_data[*] sample_valid cmd_data[*] cmd_valid res_ready}]

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

source [file join $here electrical.sdc]
source /opt/signoff/sdc.tcl

source [file join $here tester.sdc]

# The tester compares only the scan outputs while it shifts. The mission
# outputs still toggle, and keep the crossing bound of one high-rate period.
set mission_outputs [get_ports {rate_ack cmd_ready res_data[*] res_valid}]
set_max_delay 12.219 -ignore_clock_latency -to $mission_outputs
set_false_path -hold -to $mission_outputs
