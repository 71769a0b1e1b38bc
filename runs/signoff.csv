name,figure,value
sme,bench_chain_interval_r4_aligned,4
sme,bench_chain_interval_r4_unaligned,4
sme,bench_chain_interval_r5_aligned,5
sme,bench_chain_interval_r5_unaligned,5
sme,bench_channels,4
sme,bench_cycles,2498
sme,bench_issue_interval_cycles,8
sme,bench_macs_per_cycle,32
sme,bench_stall_credit_cycles,0
sme,bench_writeback_interval_cycles,8
sme,cell_area_um2,6217.47
sme,core_area_um2,18501.3
sme,die_area_um2,19106.1
sme,excepted_endpoints,1400
sme,exceptions,13
sme,hold_slack_ns,0.012428
sme,max_delays_ns,3.4375
sme,period_ns,0.9375
sme,power_mw,63.4549
sme,setup_slack_ns,0.064737
sme,synth_cells,28552
sme,timed_endpoints,43478
sme,wire_length_um,230536
sme_1200,bench_chain_interval_r4_aligned,4
sme_1200,bench_chain_interval_r4_unaligned,4
sme_1200,bench_chain_interval_r5_aligned,5
sme_1200,bench_chain_interval_r5_unaligned,5
sme_1200,bench_channels,4
sme_1200,bench_cycles,2552
sme_1200,bench_issue_interval_cycles,8
sme_1200,bench_macs_per_cycle,32
sme_1200,bench_stall_credit_cycles,0
sme_1200,bench_writeback_interval_cycles,8
sme_1200,cell_area_um2,6301.67
sme_1200,core_area_um2,18501.3
sme_1200,die_area_um2,19106.1
sme_1200,excepted_endpoints,1400
sme_1200,exceptions,13
sme_1200,hold_slack_ns,0.012374
sme_1200,max_delays_ns,3.3333
sme_1200,period_ns,0.8333
sme_1200,power_mw,71.4465
sme_1200,setup_slack_ns,0.01993
sme_1200,synth_cells,29058
sme_1200,timed_endpoints,43478
sme_1200,wire_length_um,234442
sme_compact,bench_chain_interval_r4_aligned,4
sme_compact,bench_chain_interval_r4_unaligned,4
sme_compact,bench_chain_interval_r5_aligned,5
sme_compact,bench_chain_interval_r5_unaligned,5
sme_compact,bench_channels,4
sme_compact,bench_cycles,2514
sme_compact,bench_issue_interval_cycles,8
sme_compact,bench_macs_per_cycle,32
sme_compact,bench_stall_credit_cycles,0
sme_compact,bench_writeback_interval_cycles,8
sme_compact,cell_area_um2,6251.29
sme_compact,core_area_um2,15569.1
sme_compact,die_area_um2,16124.3
sme_compact,excepted_endpoints,1400
sme_compact,exceptions,13
sme_compact,hold_slack_ns,0.011662
sme_compact,max_delays_ns,3.4375
sme_compact,period_ns,0.9375
sme_compact,power_mw,63.6685
sme_compact,setup_slack_ns,0.01762
sme_compact,synth_cells,28535
sme_compact,timed_endpoints,43478
sme_compact,wire_length_um,227413
sme_eco,bench_chain_interval_r4_aligned,4
sme_eco,bench_chain_interval_r4_unaligned,4
sme_eco,bench_chain_interval_r5_aligned,5
sme_eco,bench_chain_interval_r5_unaligned,5
sme_eco,bench_channels,4
sme_eco,bench_cycles,2514
sme_eco,bench_issue_interval_cycles,8
sme_eco,bench_macs_per_cycle,32
sme_eco,bench_stall_credit_cycles,0
sme_eco,bench_writeback_interval_cycles,8
sme_eco,cell_area_um2,6217.47
sme_eco,core_area_um2,18501.3
sme_eco,die_area_um2,19106.1
sme_eco,excepted_endpoints,1400
sme_eco,exceptions,13
sme_eco,hold_slack_ns,0.012428
sme_eco,max_delays_ns,3.4375
sme_eco,period_ns,0.9375
sme_eco,power_mw,63.3706
sme_eco,setup_slack_ns,0.064737
sme_eco,synth_cells,28535
sme_eco,timed_endpoints,43478
sme_eco,wire_length_um,231026
sme_low_power,bench_chain_interval_r4_aligned,4
sme_low_power,bench_chain_interval_r4_unaligned,4
sme_low_power,bench_chain_interval_r5_aligned,5
sme_low_power,bench_chain_interval_r5_unaligned,5
sme_low_power,bench_channels,4
sme_low_power,bench_cycles,2514
sme_low_power,bench_issue_interval_cycles,8
sme_low_power,bench_macs_per_cycle,32
sme_low_power,bench_stall_credit_cycles,0
sme_low_power,bench_writeback_interval_cycles,8
sme_low_power,cell_area_um2,6255.97
sme_low_power,core_area_um2,15569.1
sme_low_power,die_area_um2,16124.3
sme_low_power,excepted_endpoints,1400
sme_low_power,exceptions,13
sme_low_power,hold_slack_ns,0.012484
sme_low_power,max_delays_ns,3.4375
sme_low_power,period_ns,0.9375
sme_low_power,power_mw,41.7225
sme_low_power,setup_slack_ns,0.015213
sme_low_power,synth_cells,28523
sme_low_power,timed_endpoints,43498
sme_low_power,wire_length_um,228420
