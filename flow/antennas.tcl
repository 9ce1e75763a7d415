# Antenna repair on the global routes, with a margin on the ratio, because
# the SRAM pins carry only the gate area that their run-time LEF adds
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
