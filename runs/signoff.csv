name,figure,value
mce,bench_bucket_sweep_fill_cycles,2
mce,bench_cancel_cycles,4
mce,bench_cross_order_cycles,2.107
mce,bench_fill_cycles,2
mce,bench_first_report_cycles,8
mce,bench_migration_cycles,2
mce,bench_order_cycles,4
mce,bench_single_fill_operation_cycles,4
mce,bench_stalled_fill_cycles,1.893
mce,bench_storm_cycles,3836
mce,bench_storm_end_ns,10625.6
mce,bench_storm_fill_cycles,4
mce,bench_storm_fills,960
mce,bench_storm_migrations,960
mce,bench_storm_start_ns,5830.62
mce,bench_wrap_stamps,33771
mce,cell_area_um2,12811.4
mce,core_area_um2,41673.1
mce,die_area_um2,43492.7
mce,excepted_endpoints,6400
mce,exceptions,18
mce,hold_slack_ns,0.000186
mce,max_delays_ns,17.25
mce,period_ns,1.25
mce,power_mw,34.9691
mce,setup_slack_ns,1.9e-05
mce,synth_cells,90360
mce,timed_endpoints,52997
mce,wire_length_um,843806
mce-recover,bench_bucket_sweep_fill_cycles,2
mce-recover,bench_cancel_cycles,4
mce-recover,bench_cross_order_cycles,2.107
mce-recover,bench_fill_cycles,2
mce-recover,bench_first_report_cycles,8
mce-recover,bench_migration_cycles,2
mce-recover,bench_order_cycles,4
mce-recover,bench_single_fill_operation_cycles,4
mce-recover,bench_stalled_fill_cycles,1.893
mce-recover,bench_storm_cycles,3836
mce-recover,bench_storm_end_ns,10625.6
mce-recover,bench_storm_fill_cycles,4
mce-recover,bench_storm_fills,960
mce-recover,bench_storm_migrations,960
mce-recover,bench_storm_start_ns,5830.62
mce-recover,bench_wrap_stamps,33771
mce-recover,cell_area_um2,12811.4
mce-recover,core_area_um2,41673.1
mce-recover,die_area_um2,43492.7
mce-recover,excepted_endpoints,6400
mce-recover,exceptions,18
mce-recover,hold_slack_ns,0.000186
mce-recover,max_delays_ns,17.25
mce-recover,period_ns,1.25
mce-recover,power_mw,34.5594
mce-recover,setup_slack_ns,0.001165
mce-recover,synth_cells,90360
mce-recover,timed_endpoints,52997
mce-recover,wire_length_um,843806
