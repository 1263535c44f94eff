name,figure,value
csr_corr,bench_beats_per_1023_cycles,890
csr_corr,bench_bin_latency_cycles,13
csr_corr,bench_pass_cycles,18
csr_corr,cell_area_um2,521667
csr_corr,core_area_um2,834713
csr_corr,die_area_um2,859037
csr_corr,excepted_endpoints,0
csr_corr,exceptions,4
csr_corr,hold_slack_ns,0.056675
csr_corr,period_ns,6.45
csr_corr,power_mw,18.1267
csr_corr,setup_slack_ns,0.349161
csr_corr,synth_cells,25778
csr_corr,timed_endpoints,26378
csr_corr,wire_length_um,999466
