name,figure,value
bpe,bench_entries_per_kcycle,2000
bpe,bench_filter_latency,4
bpe,bench_hints_per_kcycle,1000
bpe,bench_insert_latency,2
bpe,bench_lines_per_kcycle,1000
bpe,bench_lines_with_records_per_kcycle,889
bpe,bench_predecode_slots,16
bpe,cell_area_um2,10388.3
bpe,core_area_um2,21835
bpe,die_area_um2,23322.2
bpe,excepted_endpoints,0
bpe,exceptions,1
bpe,hold_slack_ns,0.001408
bpe,line_rate_per_kcycle,1000
bpe,period_ns,1.176
bpe,power_mw,74.4983
bpe,setup_slack_ns,0.012386
bpe,synth_cells,61627
bpe,timed_endpoints,53118
bpe,wire_length_um,464796
bpe_eco,bench_entries_per_kcycle,2000
bpe_eco,bench_filter_latency,4
bpe_eco,bench_hints_per_kcycle,1000
bpe_eco,bench_insert_latency,2
bpe_eco,bench_lines_per_kcycle,1000
bpe_eco,bench_lines_with_records_per_kcycle,889
bpe_eco,bench_predecode_slots,16
bpe_eco,cell_area_um2,10153.6
bpe_eco,core_area_um2,21835
bpe_eco,die_area_um2,23322.2
bpe_eco,excepted_endpoints,0
bpe_eco,exceptions,1
bpe_eco,hold_slack_ns,0.005147
bpe_eco,line_rate_per_kcycle,1000
bpe_eco,period_ns,1.176
bpe_eco,power_mw,76.7354
bpe_eco,setup_slack_ns,0.006268
bpe_eco,synth_cells,60499
bpe_eco,timed_endpoints,52650
bpe_eco,wire_length_um,457528
