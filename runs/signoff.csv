name,figure,value
dpd_tile,bench_latency_cycles,94
dpd_tile,bench_throughput_msps,132.84
dpd_tile,bench_workload_end_ns,54108
dpd_tile,bench_workload_start_ns,51009
dpd_tile,cell_area_um2,4506.78
dpd_tile,core_area_um2,7905.98
dpd_tile,die_area_um2,8294.85
dpd_tile,excepted_endpoints,0
dpd_tile,exceptions,2
dpd_tile,hold_slack_ns,0.009961
dpd_tile,period_ns,0.941
dpd_tile,power_mw,11.405
dpd_tile,setup_slack_ns,0.22702
dpd_tile,synth_cells,24130
dpd_tile,timed_endpoints,22790
dpd_tile,wire_length_um,146528
dpd_top,bench_latency_cycles,94
dpd_top,bench_throughput_msps,132.84
dpd_top,bench_workload_end_ns,54108
dpd_top,bench_workload_start_ns,51009
dpd_top,cell_area_um2,4906.64
dpd_top,core_area_um2,134030
dpd_top,die_area_um2,137251
dpd_top,excepted_endpoints,348
dpd_top,exceptions,10
dpd_top,hold_slack_ns,0.014826
dpd_top,max_delays_ns,10.941
dpd_top,period_ns,0.941
dpd_top,power_mw,162.543
dpd_top,setup_slack_ns,0.049842
dpd_top,synth_cells,21580
dpd_top,timed_endpoints,33786
dpd_top,wire_length_um,466905
