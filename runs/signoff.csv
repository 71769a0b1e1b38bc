name,figure,value
sme,cell_area_um2,6218.72
sme,core_area_um2,18501.3
sme,die_area_um2,19106.1
sme,excepted_endpoints,1402
sme,exceptions,15
sme,hold_slack_ns,0.012427
sme,max_delays_ns,3.8375
sme,period_ns,0.9375
sme,setup_slack_ns,0.043759
sme,synth_cells,28552
sme,timed_endpoints,43478
sme,wire_length_um,231472
sme_1200,bench_chain_interval_r4_aligned,4
sme_1200,bench_chain_interval_r4_unaligned,4
sme_1200,bench_chain_interval_r5_aligned,5
sme_1200,bench_chain_interval_r5_unaligned,5
sme_1200,bench_channels,4
sme_1200,bench_cycles,2549
sme_1200,bench_issue_interval_cycles,8
sme_1200,bench_macs_per_cycle,32
sme_1200,bench_stall_credit_cycles,0
sme_1200,bench_writeback_interval_cycles,8
sme_1200,cell_area_um2,6272.67
sme_1200,core_area_um2,18501.3
sme_1200,die_area_um2,19106.1
sme_1200,excepted_endpoints,1400
sme_1200,exceptions,15
sme_1200,hold_slack_ns,0.011755
sme_1200,max_delays_ns,3.7333
sme_1200,period_ns,0.8333
sme_1200,power_mw,71.3503
sme_1200,setup_slack_ns,0.015165
sme_1200,synth_cells,28591
sme_1200,timed_endpoints,43474
sme_1200,wire_length_um,234651
sme_compact,bench_chain_interval_r4_aligned,4
sme_compact,bench_chain_interval_r4_unaligned,4
sme_compact,bench_chain_interval_r5_aligned,5
sme_compact,bench_chain_interval_r5_unaligned,5
sme_compact,bench_channels,4
sme_compact,bench_cycles,2512
sme_compact,bench_issue_interval_cycles,8
sme_compact,bench_macs_per_cycle,32
sme_compact,bench_stall_credit_cycles,0
sme_compact,bench_writeback_interval_cycles,8
sme_compact,cell_area_um2,6259.41
sme_compact,core_area_um2,15569.1
sme_compact,die_area_um2,16124.3
sme_compact,excepted_endpoints,1400
sme_compact,exceptions,15
sme_compact,hold_slack_ns,0.009741
sme_compact,max_delays_ns,3.8375
sme_compact,period_ns,0.9375
sme_compact,power_mw,63.7343
sme_compact,setup_slack_ns,0.024122
sme_compact,synth_cells,28541
sme_compact,timed_endpoints,43474
sme_compact,wire_length_um,232043
sme_eco,bench_chain_interval_r4_aligned,4
sme_eco,bench_chain_interval_r4_unaligned,4
sme_eco,bench_chain_interval_r5_aligned,5
sme_eco,bench_chain_interval_r5_unaligned,5
sme_eco,bench_channels,4
sme_eco,bench_cycles,2512
sme_eco,bench_issue_interval_cycles,8
sme_eco,bench_macs_per_cycle,32
sme_eco,bench_stall_credit_cycles,0
sme_eco,bench_writeback_interval_cycles,8
sme_eco,cell_area_um2,6263.66
sme_eco,core_area_um2,18501.3
sme_eco,die_area_um2,19106.1
sme_eco,excepted_endpoints,1400
sme_eco,exceptions,15
sme_eco,hold_slack_ns,0.011591
sme_eco,max_delays_ns,3.8375
sme_eco,period_ns,0.9375
sme_eco,power_mw,63.5392
sme_eco,setup_slack_ns,0.022852
sme_eco,synth_cells,28541
sme_eco,timed_endpoints,43474
sme_eco,wire_length_um,235871
sme_low_power,bench_chain_interval_r4_aligned,4
sme_low_power,bench_chain_interval_r4_unaligned,4
sme_low_power,bench_chain_interval_r5_aligned,5
sme_low_power,bench_chain_interval_r5_unaligned,5
sme_low_power,bench_channels,4
sme_low_power,bench_cycles,2512
sme_low_power,bench_issue_interval_cycles,8
sme_low_power,bench_macs_per_cycle,32
sme_low_power,bench_stall_credit_cycles,0
sme_low_power,bench_writeback_interval_cycles,8
sme_low_power,cell_area_um2,6237.13
sme_low_power,core_area_um2,15569.1
sme_low_power,die_area_um2,16124.3
sme_low_power,excepted_endpoints,1400
sme_low_power,exceptions,15
sme_low_power,hold_slack_ns,0.011528
sme_low_power,max_delays_ns,3.8375
sme_low_power,period_ns,0.9375
sme_low_power,power_mw,41.5142
sme_low_power,setup_slack_ns,0.020419
sme_low_power,synth_cells,28556
sme_low_power,timed_endpoints,43494
sme_low_power,wire_length_um,231074
