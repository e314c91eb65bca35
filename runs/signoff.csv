name,figure,value
skc_part,bench_keyset_interval_cycles,8
skc_part,bench_lookup_latency_cycles,5
skc_part,bench_lookups_per_kcycle,2000
skc_part,cell_area_um2,3015.55
skc_part,core_area_um2,12186
skc_part,die_area_um2,12428.5
skc_part,excepted_endpoints,0
skc_part,exceptions,4
skc_part,hold_slack_ns,0.010618
skc_part,period_ns,1.25
skc_part,power_mw,21.2981
skc_part,setup_slack_ns,0.007868
skc_part,synth_cells,20986
skc_part,timed_endpoints,10342
skc_part,wire_length_um,177847
skc_part_b,bench_keyset_interval_cycles,8
skc_part_b,bench_lookup_latency_cycles,5
skc_part_b,bench_lookups_per_kcycle,2000
skc_part_b,cell_area_um2,3015.55
skc_part_b,core_area_um2,12186
skc_part_b,die_area_um2,12428.5
skc_part_b,excepted_endpoints,0
skc_part_b,exceptions,4
skc_part_b,hold_slack_ns,0.010658
skc_part_b,period_ns,1.25
skc_part_b,power_mw,21.2343
skc_part_b,setup_slack_ns,0.007855
skc_part_b,synth_cells,21423
skc_part_b,timed_endpoints,10342
skc_part_b,wire_length_um,178025
skc_top,bench_keyset_interval_cycles,8
skc_top,bench_lookup_latency_cycles,5
skc_top,bench_lookups_per_kcycle,2000
skc_top,cell_area_um2,1835.9
skc_top,core_area_um2,116453
skc_top,die_area_um2,116752
skc_top,excepted_endpoints,308
skc_top,exceptions,10
skc_top,hold_slack_ns,0.002166
skc_top,max_delays_ns,1.25
skc_top,period_ns,1.25
skc_top,power_mw,172.112
skc_top,setup_slack_ns,0.003583
skc_top,synth_cells,5949
skc_top,timed_endpoints,10764
skc_top,wire_length_um,239802
skc_top_b,bench_keyset_interval_cycles,8
skc_top_b,bench_lookup_latency_cycles,5
skc_top_b,bench_lookups_per_kcycle,2000
skc_top_b,cell_area_um2,1835.9
skc_top_b,core_area_um2,116453
skc_top_b,die_area_um2,116752
skc_top_b,excepted_endpoints,308
skc_top_b,exceptions,10
skc_top_b,hold_slack_ns,0.002166
skc_top_b,max_delays_ns,1.25
skc_top_b,period_ns,1.25
skc_top_b,power_mw,171.557
skc_top_b,setup_slack_ns,0.003583
skc_top_b,synth_cells,5961
skc_top_b,timed_endpoints,10766
skc_top_b,wire_length_um,239958
