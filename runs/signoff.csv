name,figure,value
fumarole_rob,bench_cycles,8345
fumarole_rob,bench_retire_latency_cycles,4
fumarole_rob,bench_retire_per_kcycle,8000
fumarole_rob,cell_area_um2,1632.54
fumarole_rob,core_area_um2,44699.5
fumarole_rob,die_area_um2,45331.8
fumarole_rob,excepted_endpoints,8
fumarole_rob,exceptions,6
fumarole_rob,hold_slack_ns,0.016877
fumarole_rob,max_delays_ns,0.5
fumarole_rob,period_ns,1.111
fumarole_rob,power_mw,93.0185
fumarole_rob,setup_slack_ns,0.053963
fumarole_rob,synth_cells,4041
fumarole_rob,timed_endpoints,8976
fumarole_rob,wire_length_um,279196
fumarole_rob-b,bench_cycles,8349
fumarole_rob-b,bench_retire_latency_cycles,5
fumarole_rob-b,bench_retire_per_kcycle,8000
fumarole_rob-b,cell_area_um2,1817.43
fumarole_rob-b,core_area_um2,44699.5
fumarole_rob-b,die_area_um2,45331.8
fumarole_rob-b,excepted_endpoints,8
fumarole_rob-b,exceptions,6
fumarole_rob-b,hold_slack_ns,0.009663
fumarole_rob-b,max_delays_ns,0.5
fumarole_rob-b,period_ns,1.111
fumarole_rob-b,power_mw,94.4016
fumarole_rob-b,setup_slack_ns,0.082627
fumarole_rob-b,synth_cells,4691
fumarole_rob-b,timed_endpoints,9480
fumarole_rob-b,wire_length_um,286545
fumarole_rob-b1,bench_cycles,8349
fumarole_rob-b1,bench_retire_latency_cycles,5
fumarole_rob-b1,bench_retire_per_kcycle,8000
fumarole_rob-b1,cell_area_um2,1719.77
fumarole_rob-b1,core_area_um2,44699.5
fumarole_rob-b1,die_area_um2,45331.8
fumarole_rob-b1,excepted_endpoints,8
fumarole_rob-b1,exceptions,6
fumarole_rob-b1,hold_slack_ns,0.011212
fumarole_rob-b1,max_delays_ns,0.5
fumarole_rob-b1,period_ns,1.111
fumarole_rob-b1,power_mw,93.8716
fumarole_rob-b1,setup_slack_ns,0.076061
fumarole_rob-b1,synth_cells,4696
fumarole_rob-b1,timed_endpoints,9478
fumarole_rob-b1,wire_length_um,285513
rob_bank,bench_cycles,8345
rob_bank,bench_retire_latency_cycles,4
rob_bank,bench_retire_per_kcycle,8000
rob_bank,cell_area_um2,2153.67
rob_bank,core_area_um2,4589.1
rob_bank,die_area_um2,4784.93
rob_bank,excepted_endpoints,0
rob_bank,exceptions,4
rob_bank,hold_slack_ns,0.009654
rob_bank,period_ns,1.111
rob_bank,power_mw,19.6499
rob_bank,setup_slack_ns,0.061464
rob_bank,synth_cells,13931
rob_bank,timed_endpoints,5520
rob_bank,wire_length_um,158446
rob_bank-b,bench_cycles,8349
rob_bank-b,bench_retire_latency_cycles,5
rob_bank-b,bench_retire_per_kcycle,8000
rob_bank-b,cell_area_um2,2442.28
rob_bank-b,core_area_um2,4589.1
rob_bank-b,die_area_um2,4784.93
rob_bank-b,excepted_endpoints,0
rob_bank-b,exceptions,4
rob_bank-b,hold_slack_ns,0.010582
rob_bank-b,period_ns,1.111
rob_bank-b,power_mw,19.7779
rob_bank-b,setup_slack_ns,0.034747
rob_bank-b,synth_cells,20013
rob_bank-b,timed_endpoints,6054
rob_bank-b,wire_length_um,166013
rob_commit,bench_cycles,8345
rob_commit,bench_retire_latency_cycles,4
rob_commit,bench_retire_per_kcycle,8000
rob_commit,cell_area_um2,1561.74
rob_commit,core_area_um2,2785.73
rob_commit,die_area_um2,2942.92
rob_commit,excepted_endpoints,0
rob_commit,exceptions,4
rob_commit,hold_slack_ns,0.003684
rob_commit,period_ns,1.111
rob_commit,power_mw,5.03832
rob_commit,setup_slack_ns,0.014544
rob_commit,synth_cells,8977
rob_commit,timed_endpoints,6544
rob_commit,wire_length_um,97249.7
rob_commit-b,bench_cycles,8349
rob_commit-b,bench_retire_latency_cycles,5
rob_commit-b,bench_retire_per_kcycle,8000
rob_commit-b,cell_area_um2,1720.38
rob_commit-b,core_area_um2,2785.73
rob_commit-b,die_area_um2,2942.92
rob_commit-b,excepted_endpoints,0
rob_commit-b,exceptions,4
rob_commit-b,hold_slack_ns,0.005139
rob_commit-b,period_ns,1.111
rob_commit-b,power_mw,5.59177
rob_commit-b,setup_slack_ns,0.017485
rob_commit-b,synth_cells,11399
rob_commit-b,timed_endpoints,8140
rob_commit-b,wire_length_um,95268.9
