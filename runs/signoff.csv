name,figure,value
ruff_btb,bench_burst_first_install_cycles,11
ruff_btb,bench_clear_walk_edges,258
ruff_btb,bench_evictions_per_cycle,0.96
ruff_btb,bench_install_crowded_cycles,30
ruff_btb,bench_install_crowded_last_write_cycle,24
ruff_btb,bench_install_last_write_cycle,7
ruff_btb,bench_install_spread_cycles,8
ruff_btb,bench_lookup_latency_cycles,5
ruff_btb,bench_lookups_per_cycle,1
ruff_btb,bench_region_entries_restored,12
ruff_btb,bench_regions32_entries_dropped,3335
ruff_btb,bench_regions32_evictions_per_cycle,1
ruff_btb,bench_regions32_lines_merged,269
ruff_btb,bench_regions32_lines_written,449
ruff_btb,bench_regions32_lookups_per_cycle,1
ruff_btb,bench_reset_after_ack_captured,3
ruff_btb,bench_staging_reads_outstanding,64
ruff_btb,cell_area_um2,13471.9
ruff_btb,core_area_um2,73773.5
ruff_btb,die_area_um2,76356.8
ruff_btb,excepted_endpoints,2284
ruff_btb,exceptions,18
ruff_btb,hold_slack_ns,0.009804
ruff_btb,max_delays_ns,1.111
ruff_btb,period_ns,1.111
ruff_btb,power_mw,113.508
ruff_btb,setup_slack_ns,0.115625
ruff_btb,synth_cells,65615
ruff_btb,timed_endpoints,83748
ruff_btb,wire_length_um,1.27166e+06
ruff_btb_1g,bench_burst_first_install_cycles,11
ruff_btb_1g,bench_clear_walk_edges,258
ruff_btb_1g,bench_evictions_per_cycle,0.95
ruff_btb_1g,bench_install_crowded_cycles,30
ruff_btb_1g,bench_install_crowded_last_write_cycle,24
ruff_btb_1g,bench_install_last_write_cycle,7
ruff_btb_1g,bench_install_spread_cycles,8
ruff_btb_1g,bench_lookup_latency_cycles,5
ruff_btb_1g,bench_lookups_per_cycle,1
ruff_btb_1g,bench_region_entries_restored,12
ruff_btb_1g,bench_regions32_entries_dropped,3325
ruff_btb_1g,bench_regions32_evictions_per_cycle,1
ruff_btb_1g,bench_regions32_lines_merged,284
ruff_btb_1g,bench_regions32_lines_written,459
ruff_btb_1g,bench_regions32_lookups_per_cycle,1
ruff_btb_1g,bench_reset_after_ack_captured,2
ruff_btb_1g,bench_staging_reads_outstanding,64
ruff_btb_1g,cell_area_um2,13307.6
ruff_btb_1g,core_area_um2,73773.5
ruff_btb_1g,die_area_um2,76356.8
ruff_btb_1g,excepted_endpoints,2284
ruff_btb_1g,exceptions,18
ruff_btb_1g,hold_slack_ns,0.007662
ruff_btb_1g,max_delays_ns,1
ruff_btb_1g,period_ns,1
ruff_btb_1g,power_mw,125.202
ruff_btb_1g,setup_slack_ns,0.03386
ruff_btb_1g,synth_cells,66329
ruff_btb_1g,timed_endpoints,83748
ruff_btb_1g,wire_length_um,1.28156e+06
ruff_btb_1g_eco1,bench_burst_first_install_cycles,11
ruff_btb_1g_eco1,bench_clear_walk_edges,258
ruff_btb_1g_eco1,bench_evictions_per_cycle,0.95
ruff_btb_1g_eco1,bench_install_crowded_cycles,30
ruff_btb_1g_eco1,bench_install_crowded_last_write_cycle,24
ruff_btb_1g_eco1,bench_install_last_write_cycle,7
ruff_btb_1g_eco1,bench_install_spread_cycles,8
ruff_btb_1g_eco1,bench_lookup_latency_cycles,5
ruff_btb_1g_eco1,bench_lookups_per_cycle,1
ruff_btb_1g_eco1,bench_region_entries_restored,12
ruff_btb_1g_eco1,bench_regions32_entries_dropped,3325
ruff_btb_1g_eco1,bench_regions32_evictions_per_cycle,1
ruff_btb_1g_eco1,bench_regions32_lines_merged,284
ruff_btb_1g_eco1,bench_regions32_lines_written,459
ruff_btb_1g_eco1,bench_regions32_lookups_per_cycle,1
ruff_btb_1g_eco1,bench_reset_after_ack_captured,2
ruff_btb_1g_eco1,bench_staging_reads_outstanding,64
ruff_btb_1g_eco1,cell_area_um2,13513.9
ruff_btb_1g_eco1,core_area_um2,73773.5
ruff_btb_1g_eco1,die_area_um2,76356.8
ruff_btb_1g_eco1,excepted_endpoints,2548
ruff_btb_1g_eco1,exceptions,18
ruff_btb_1g_eco1,hold_slack_ns,0.00839
ruff_btb_1g_eco1,max_delays_ns,1
ruff_btb_1g_eco1,period_ns,1
ruff_btb_1g_eco1,power_mw,125.228
ruff_btb_1g_eco1,setup_slack_ns,0.033857
ruff_btb_1g_eco1,synth_cells,67041
ruff_btb_1g_eco1,timed_endpoints,84024
ruff_btb_1g_eco1,wire_length_um,1.29483e+06
ruff_btb_eco1,bench_burst_first_install_cycles,11
ruff_btb_eco1,bench_clear_walk_edges,258
ruff_btb_eco1,bench_evictions_per_cycle,0.96
ruff_btb_eco1,bench_install_crowded_cycles,30
ruff_btb_eco1,bench_install_crowded_last_write_cycle,24
ruff_btb_eco1,bench_install_last_write_cycle,7
ruff_btb_eco1,bench_install_spread_cycles,8
ruff_btb_eco1,bench_lookup_latency_cycles,5
ruff_btb_eco1,bench_lookups_per_cycle,1
ruff_btb_eco1,bench_region_entries_restored,12
ruff_btb_eco1,bench_regions32_entries_dropped,3335
ruff_btb_eco1,bench_regions32_evictions_per_cycle,1
ruff_btb_eco1,bench_regions32_lines_merged,269
ruff_btb_eco1,bench_regions32_lines_written,449
ruff_btb_eco1,bench_regions32_lookups_per_cycle,1
ruff_btb_eco1,bench_reset_after_ack_captured,3
ruff_btb_eco1,bench_staging_reads_outstanding,64
ruff_btb_eco1,cell_area_um2,13676.8
ruff_btb_eco1,core_area_um2,73773.5
ruff_btb_eco1,die_area_um2,76356.8
ruff_btb_eco1,excepted_endpoints,2548
ruff_btb_eco1,exceptions,18
ruff_btb_eco1,hold_slack_ns,0.009887
ruff_btb_eco1,max_delays_ns,1.111
ruff_btb_eco1,period_ns,1.111
ruff_btb_eco1,power_mw,113.529
ruff_btb_eco1,setup_slack_ns,0.130538
ruff_btb_eco1,synth_cells,66712
ruff_btb_eco1,timed_endpoints,84024
ruff_btb_eco1,wire_length_um,1.28304e+06
