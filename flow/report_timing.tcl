# Placed timing of one mode at the slow corner

foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACE_DB)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format summary >> $report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
