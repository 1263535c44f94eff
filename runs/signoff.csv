name,figure,value
csr_corr,bench_beats_per_1023_cycles,890
csr_corr,bench_bin_latency_cycles,13
csr_corr,bench_pass_cycles,20
csr_corr,cell_area_um2,522511
csr_corr,core_area_um2,834713
csr_corr,die_area_um2,859037
csr_corr,excepted_endpoints,0
csr_corr,exceptions,4
csr_corr,hold_slack_ns,0.058137
csr_corr,period_ns,6.45
csr_corr,power_mw,18.1288
csr_corr,setup_slack_ns,0.34969
csr_corr,synth_cells,25778
csr_corr,timed_endpoints,26378
csr_corr,wire_length_um,1.00047e+06
csr_top,bench_beats_per_1023_cycles,890
csr_top,bench_bin_latency_cycles,13
csr_top,bench_pass_cycles,20
csr_top,cell_area_um2,1.46481e+06
csr_top,core_area_um2,8.63602e+06
csr_top,die_area_um2,8.73805e+06
csr_top,die_aspect,4.00016
csr_top,excepted_endpoints,1228
csr_top,exceptions,16
csr_top,hold_slack_ns,0.085653
csr_top,max_delays_ns,6
csr_top,period_ns,6.45
csr_top,power_mw,104.581
csr_top,setup_slack_ns,0.166207
csr_top,synth_cells,51301
csr_top,timed_endpoints,71208
csr_top,wire_length_um,7.48839e+06
csr_top_eco,bench_beats_per_1023_cycles,890
csr_top_eco,bench_bin_latency_cycles,13
csr_top_eco,bench_pass_cycles,20
csr_top_eco,cell_area_um2,1.40035e+06
csr_top_eco,core_area_um2,8.63602e+06
csr_top_eco,die_area_um2,8.73805e+06
csr_top_eco,die_aspect,4.00016
csr_top_eco,excepted_endpoints,1228
csr_top_eco,exceptions,16
csr_top_eco,hold_slack_ns,0.091449
csr_top_eco,max_delays_ns,6
csr_top_eco,period_ns,6.45
csr_top_eco,power_mw,103.034
csr_top_eco,setup_slack_ns,0.036896
csr_top_eco,synth_cells,50512
csr_top_eco,timed_endpoints,70006
csr_top_eco,wire_length_um,7.00576e+06
