name,figure,value
langholm_cmp,bench_aligned_bytes_per_kcycle,3157
langholm_cmp,bench_cycles,76238
langholm_cmp,bench_egress_bytes_per_kcycle,2877
langholm_cmp,bench_flush_latency_cycles,32
langholm_cmp,bench_flush_latency_pin_cycles,41
langholm_cmp,bench_incompressible_bytes_per_kcycle,3179
langholm_cmp,bench_incompressible_egress_bytes_per_kcycle,3546
langholm_cmp,bench_ingress_bytes_per_kcycle,4045
langholm_cmp,cell_area_um2,1.15804e+06
langholm_cmp,core_area_um2,1.17241e+07
langholm_cmp,die_area_um2,1.17457e+07
langholm_cmp,excepted_endpoints,0
langholm_cmp,exceptions,4
langholm_cmp,hold_slack_ns,0.08621
langholm_cmp,period_ns,6.666
langholm_cmp,power_mw,178.884
langholm_cmp,setup_slack_ns,0.156973
langholm_cmp,synth_cells,47364
langholm_cmp,timed_endpoints,42455
langholm_cmp,wire_length_um,4.73019e+06
lzjh_partition,bench_cycles,59122
lzjh_partition,cell_area_um2,553822
lzjh_partition,core_area_um2,1.60259e+06
lzjh_partition,die_area_um2,1.61438e+06
lzjh_partition,excepted_endpoints,0
lzjh_partition,exceptions,4
lzjh_partition,hold_slack_ns,0.089748
lzjh_partition,period_ns,6.667
lzjh_partition,power_mw,17.8169
lzjh_partition,setup_slack_ns,0.348003
lzjh_partition,synth_cells,27290
lzjh_partition,timed_endpoints,13910
lzjh_partition,wire_length_um,2.59933e+06
