name,figure,value
bayeux_tce,bench_cycles,31043
bayeux_tce,bench_record_cycles,4096
bayeux_tce,bench_ted_latency_cycles,6
bayeux_tce,bench_virus_from_ns,10862.4
bayeux_tce,bench_virus_to_ns,12324.6
bayeux_tce,cell_area_um2,9363.86
bayeux_tce,core_area_um2,29131.6
bayeux_tce,die_area_um2,29919.5
bayeux_tce,excepted_endpoints,432
bayeux_tce,exceptions,13
bayeux_tce,hold_slack_ns,0.008696
bayeux_tce,max_delays_ns,0.714
bayeux_tce,period_ns,0.714
bayeux_tce,power_mw,82.1844
bayeux_tce,setup_slack_ns,0.022232
bayeux_tce,synth_cells,53203
bayeux_tce,timed_endpoints,82135
bayeux_tce,wire_length_um,333556
bayeux_tce-lock_irq,bench_cycles,31043
bayeux_tce-lock_irq,bench_record_cycles,4096
bayeux_tce-lock_irq,bench_ted_latency_cycles,6
bayeux_tce-lock_irq,bench_virus_from_ns,10862.4
bayeux_tce-lock_irq,bench_virus_to_ns,12324.6
bayeux_tce-lock_irq,cell_area_um2,9373.07
bayeux_tce-lock_irq,core_area_um2,29131.6
bayeux_tce-lock_irq,die_area_um2,29919.5
bayeux_tce-lock_irq,excepted_endpoints,442
bayeux_tce-lock_irq,exceptions,13
bayeux_tce-lock_irq,hold_slack_ns,0.00866
bayeux_tce-lock_irq,max_delays_ns,0.714
bayeux_tce-lock_irq,period_ns,0.714
bayeux_tce-lock_irq,power_mw,82.1943
bayeux_tce-lock_irq,setup_slack_ns,0.022232
bayeux_tce-lock_irq,synth_cells,53128
bayeux_tce-lock_irq,timed_endpoints,82179
bayeux_tce-lock_irq,wire_length_um,334762
bayeux_tce-rev_b,bench_cycles,31043
bayeux_tce-rev_b,bench_record_cycles,4096
bayeux_tce-rev_b,bench_ted_latency_cycles,6
bayeux_tce-rev_b,bench_virus_from_ns,10862.4
bayeux_tce-rev_b,bench_virus_to_ns,12324.6
bayeux_tce-rev_b,cell_area_um2,9556.5
bayeux_tce-rev_b,core_area_um2,29131.6
bayeux_tce-rev_b,die_area_um2,29919.5
bayeux_tce-rev_b,excepted_endpoints,438
bayeux_tce-rev_b,exceptions,13
bayeux_tce-rev_b,hold_slack_ns,0.00726
bayeux_tce-rev_b,max_delays_ns,0.714
bayeux_tce-rev_b,period_ns,0.714
bayeux_tce-rev_b,power_mw,83.1244
bayeux_tce-rev_b,setup_slack_ns,0.03458
bayeux_tce-rev_b,synth_cells,53207
bayeux_tce-rev_b,timed_endpoints,82521
bayeux_tce-rev_b,wire_length_um,335654
bayeux_tce-rev_c,bench_cycles,31043
bayeux_tce-rev_c,bench_record_cycles,4096
bayeux_tce-rev_c,bench_ted_latency_cycles,6
bayeux_tce-rev_c,bench_virus_from_ns,10862.4
bayeux_tce-rev_c,bench_virus_to_ns,12324.6
bayeux_tce-rev_c,cell_area_um2,9455.96
bayeux_tce-rev_c,core_area_um2,29131.6
bayeux_tce-rev_c,die_area_um2,29919.5
bayeux_tce-rev_c,excepted_endpoints,444
bayeux_tce-rev_c,exceptions,13
bayeux_tce-rev_c,hold_slack_ns,0.007944
bayeux_tce-rev_c,logic_power_mw,39.7776
bayeux_tce-rev_c,max_delays_ns,0.714
bayeux_tce-rev_c,period_ns,0.714
bayeux_tce-rev_c,power_mw,76.7494
bayeux_tce-rev_c,setup_slack_ns,0.022771
bayeux_tce-rev_c,synth_cells,53647
bayeux_tce-rev_c,timed_endpoints,82695
bayeux_tce-rev_c,wire_length_um,342362
bayeux_tce-ted_mute,bench_cycles,31043
bayeux_tce-ted_mute,bench_record_cycles,4096
bayeux_tce-ted_mute,bench_ted_latency_cycles,6
bayeux_tce-ted_mute,bench_virus_from_ns,10862.4
bayeux_tce-ted_mute,bench_virus_to_ns,12324.6
bayeux_tce-ted_mute,cell_area_um2,9556.5
bayeux_tce-ted_mute,core_area_um2,29131.6
bayeux_tce-ted_mute,die_area_um2,29919.5
bayeux_tce-ted_mute,excepted_endpoints,438
bayeux_tce-ted_mute,exceptions,13
bayeux_tce-ted_mute,hold_slack_ns,0.007259
bayeux_tce-ted_mute,max_delays_ns,0.714
bayeux_tce-ted_mute,period_ns,0.714
bayeux_tce-ted_mute,power_mw,83.1262
bayeux_tce-ted_mute,setup_slack_ns,0.03458
bayeux_tce-ted_mute,synth_cells,53208
bayeux_tce-ted_mute,timed_endpoints,82524
bayeux_tce-ted_mute,wire_length_um,335936
bayeux_tce-trunk_fix,bench_cycles,31043
bayeux_tce-trunk_fix,bench_record_cycles,4096
bayeux_tce-trunk_fix,bench_ted_latency_cycles,6
bayeux_tce-trunk_fix,bench_virus_from_ns,10862.4
bayeux_tce-trunk_fix,bench_virus_to_ns,12324.6
bayeux_tce-trunk_fix,cell_area_um2,9556.5
bayeux_tce-trunk_fix,core_area_um2,29131.6
bayeux_tce-trunk_fix,die_area_um2,29919.5
bayeux_tce-trunk_fix,excepted_endpoints,438
bayeux_tce-trunk_fix,exceptions,13
bayeux_tce-trunk_fix,hold_slack_ns,0.007259
bayeux_tce-trunk_fix,max_delays_ns,0.714
bayeux_tce-trunk_fix,period_ns,0.714
bayeux_tce-trunk_fix,power_mw,83.125
bayeux_tce-trunk_fix,setup_slack_ns,0.03458
bayeux_tce-trunk_fix,synth_cells,53208
bayeux_tce-trunk_fix,timed_endpoints,82524
bayeux_tce-trunk_fix,wire_length_um,335937
bayeux_tce_1600,bench_cycles,31072
bayeux_tce_1600,bench_record_cycles,4096
bayeux_tce_1600,bench_ted_latency_cycles,6
bayeux_tce_1600,bench_virus_from_ns,9522.25
bayeux_tce_1600,bench_virus_to_ns,10802.2
bayeux_tce_1600,cell_area_um2,9578.4
bayeux_tce_1600,core_area_um2,29131.6
bayeux_tce_1600,die_area_um2,29919.5
bayeux_tce_1600,excepted_endpoints,438
bayeux_tce_1600,exceptions,13
bayeux_tce_1600,hold_slack_ns,0.00566
bayeux_tce_1600,max_delays_ns,0.625
bayeux_tce_1600,period_ns,0.625
bayeux_tce_1600,power_mw,97.1239
bayeux_tce_1600,setup_slack_ns,0.019432
bayeux_tce_1600,synth_cells,55258
bayeux_tce_1600,timed_endpoints,82177
bayeux_tce_1600,wire_length_um,334661
bayeux_tce_1600-rev_c,bench_cycles,31072
bayeux_tce_1600-rev_c,bench_record_cycles,4096
bayeux_tce_1600-rev_c,bench_ted_latency_cycles,6
bayeux_tce_1600-rev_c,bench_virus_from_ns,9522.25
bayeux_tce_1600-rev_c,bench_virus_to_ns,10802.2
bayeux_tce_1600-rev_c,cell_area_um2,9502.18
bayeux_tce_1600-rev_c,core_area_um2,29131.6
bayeux_tce_1600-rev_c,die_area_um2,29919.5
bayeux_tce_1600-rev_c,excepted_endpoints,444
bayeux_tce_1600-rev_c,exceptions,13
bayeux_tce_1600-rev_c,hold_slack_ns,0.009434
bayeux_tce_1600-rev_c,logic_power_mw,47.7958
bayeux_tce_1600-rev_c,max_delays_ns,0.625
bayeux_tce_1600-rev_c,period_ns,0.625
bayeux_tce_1600-rev_c,power_mw,90.1039
bayeux_tce_1600-rev_c,setup_slack_ns,0.016875
bayeux_tce_1600-rev_c,synth_cells,54378
bayeux_tce_1600-rev_c,timed_endpoints,82711
bayeux_tce_1600-rev_c,wire_length_um,344503
