name,figure,value
gps_correlator,bench_bin_updates_per_block_high,2560
gps_correlator,bench_bin_updates_per_block_low,1024
gps_correlator,bench_idle_end_ns,48514
gps_correlator,bench_idle_start_ns,9414
gps_correlator,bench_lanes,8
gps_correlator,bench_sustained_end_ns,115544
gps_correlator,bench_sustained_start_ns,28964
gps_correlator,cell_area_um2,607580
gps_correlator,core_area_um2,5.65647e+06
gps_correlator,die_area_um2,5.80035e+06
gps_correlator,excepted_endpoints,1238
gps_correlator,exceptions,38
gps_correlator,hold_slack_ns,0.091954
gps_correlator,max_delays_ns,12.219
gps_correlator,period_ns,12.219
gps_correlator,power_mw,99.5219
gps_correlator,setup_slack_ns,1.24488
gps_correlator,synth_cells,43727
gps_correlator,timed_endpoints,70040
gps_correlator,updates_per_lane_high_rate,320
gps_correlator,updates_per_lane_low_rate,128
gps_correlator,wire_length_um,3.14754e+06
gps_correlator_duty_cycle,bench_bin_updates_per_block_high,2560
gps_correlator_duty_cycle,bench_bin_updates_per_block_low,1024
gps_correlator_duty_cycle,bench_idle_end_ns,48514
gps_correlator_duty_cycle,bench_idle_start_ns,9414
gps_correlator_duty_cycle,bench_lanes,8
gps_correlator_duty_cycle,bench_sustained_end_ns,115544
gps_correlator_duty_cycle,bench_sustained_start_ns,28964
gps_correlator_duty_cycle,cell_area_um2,607589
gps_correlator_duty_cycle,core_area_um2,5.65647e+06
gps_correlator_duty_cycle,die_area_um2,5.80035e+06
gps_correlator_duty_cycle,excepted_endpoints,1238
gps_correlator_duty_cycle,exceptions,38
gps_correlator_duty_cycle,hold_slack_ns,0.062906
gps_correlator_duty_cycle,max_delays_ns,12.219
gps_correlator_duty_cycle,period_ns,12.219
gps_correlator_duty_cycle,power_mw,99.5261
gps_correlator_duty_cycle,setup_slack_ns,1.24439
gps_correlator_duty_cycle,synth_cells,43727
gps_correlator_duty_cycle,timed_endpoints,70040
gps_correlator_duty_cycle,updates_per_lane_high_rate,320
gps_correlator_duty_cycle,updates_per_lane_low_rate,128
gps_correlator_duty_cycle,wire_length_um,3.14758e+06
