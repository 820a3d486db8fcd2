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
mce,bench_storm_cycles,6289
mce,bench_storm_end_ns,8520.62
mce,bench_storm_fill_cycles,2.008
mce,bench_storm_fills,1056
mce,bench_storm_migrations,16
mce,bench_storm_start_ns,658.37
mce,bench_wrap_stamps,33772
