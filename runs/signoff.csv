name,figure,value
e5acq,bench_cycles,313845
e5acq,bench_pm_window_cycles,7497
e5acq,bench_smp_dropped,0
e5acq,cell_area_um2,1.5572e+06
e5acq,core_area_um2,6.15276e+06
e5acq,die_area_um2,6.2898e+06
e5acq,excepted_endpoints,6984
e5acq,exceptions,16
e5acq,hold_slack_ns,0.123988
e5acq,max_delays_ns,9.3
e5acq,period_ns,9.3
e5acq,power_mw,226.543
e5acq,setup_slack_ns,0.278066
e5acq,synth_cells,85285
e5acq,timed_endpoints,116024
e5acq,wire_length_um,6.06438e+06
e5acq-abort-base,bench_cycles,313845
e5acq-abort-base,bench_pm_window_cycles,7497
e5acq-abort-base,bench_smp_dropped,0
e5acq-abort-base,cell_area_um2,1.5775e+06
e5acq-abort-base,core_area_um2,6.15276e+06
e5acq-abort-base,die_area_um2,6.2898e+06
e5acq-abort-base,excepted_endpoints,6996
e5acq-abort-base,exceptions,16
e5acq-abort-base,hold_slack_ns,0.124299
e5acq-abort-base,max_delays_ns,9.3
e5acq-abort-base,period_ns,9.3
e5acq-abort-base,power_mw,228.443
e5acq-abort-base,setup_slack_ns,0.115734
e5acq-abort-base,synth_cells,85548
e5acq-abort-base,timed_endpoints,116064
e5acq-abort-base,wire_length_um,6.10631e+06
e5acq-eco,bench_cycles,313845
e5acq-eco,bench_pm_window_cycles,7497
e5acq-eco,bench_smp_dropped,0
e5acq-eco,cell_area_um2,1.55838e+06
e5acq-eco,core_area_um2,6.15276e+06
e5acq-eco,die_area_um2,6.2898e+06
e5acq-eco,excepted_endpoints,6984
e5acq-eco,exceptions,16
e5acq-eco,hold_slack_ns,0.124142
e5acq-eco,max_delays_ns,9.3
e5acq-eco,period_ns,9.3
e5acq-eco,power_mw,228.384
e5acq-eco,setup_slack_ns,0.105847
e5acq-eco,synth_cells,85285
e5acq-eco,timed_endpoints,116024
e5acq-eco,wire_length_um,6.06753e+06
e5acq-mend-base,bench_cycles,313845
e5acq-mend-base,bench_pm_window_cycles,7497
e5acq-mend-base,bench_smp_dropped,0
e5acq-mend-base,cell_area_um2,1.57704e+06
e5acq-mend-base,core_area_um2,6.15276e+06
e5acq-mend-base,die_area_um2,6.2898e+06
e5acq-mend-base,excepted_endpoints,6996
e5acq-mend-base,exceptions,16
e5acq-mend-base,hold_slack_ns,0.124299
e5acq-mend-base,max_delays_ns,9.3
e5acq-mend-base,period_ns,9.3
e5acq-mend-base,power_mw,228.441
e5acq-mend-base,setup_slack_ns,0.11437
e5acq-mend-base,synth_cells,85445
e5acq-mend-base,timed_endpoints,116064
e5acq-mend-base,wire_length_um,6.10408e+06
e5acq-pipe,bench_cycles,313845
e5acq-pipe,bench_pm_window_cycles,7497
e5acq-pipe,bench_smp_dropped,0
e5acq-pipe,cell_area_um2,1.5775e+06
e5acq-pipe,core_area_um2,6.15276e+06
e5acq-pipe,die_area_um2,6.2898e+06
e5acq-pipe,excepted_endpoints,6996
e5acq-pipe,exceptions,16
e5acq-pipe,hold_slack_ns,0.124299
e5acq-pipe,max_delays_ns,9.3
e5acq-pipe,period_ns,9.3
e5acq-pipe,power_mw,228.443
e5acq-pipe,setup_slack_ns,0.115733
e5acq-pipe,synth_cells,85689
e5acq-pipe,timed_endpoints,116064
e5acq-pipe,wire_length_um,6.10722e+06
e5acq-spare,bench_cycles,313845
e5acq-spare,bench_pm_window_cycles,7497
e5acq-spare,bench_smp_dropped,0
e5acq-spare,cell_area_um2,1.5767e+06
e5acq-spare,core_area_um2,6.15276e+06
e5acq-spare,die_area_um2,6.2898e+06
e5acq-spare,excepted_endpoints,6984
e5acq-spare,exceptions,16
e5acq-spare,hold_slack_ns,0.124102
e5acq-spare,max_delays_ns,9.3
e5acq-spare,period_ns,9.3
e5acq-spare,power_mw,228.407
e5acq-spare,setup_slack_ns,0.102935
e5acq-spare,synth_cells,85285
e5acq-spare,timed_endpoints,116024
e5acq-spare,wire_length_um,6.08537e+06
e5acq-ssb,bench_cycles,313845
e5acq-ssb,bench_pm_window_cycles,7497
e5acq-ssb,bench_smp_dropped,0
e5acq-ssb,cell_area_um2,1.57608e+06
e5acq-ssb,core_area_um2,6.15276e+06
e5acq-ssb,die_area_um2,6.2898e+06
e5acq-ssb,excepted_endpoints,6992
e5acq-ssb,exceptions,16
e5acq-ssb,hold_slack_ns,0.124299
e5acq-ssb,max_delays_ns,9.3
e5acq-ssb,period_ns,9.3
e5acq-ssb,power_mw,228.45
e5acq-ssb,setup_slack_ns,0.00143
e5acq-ssb,synth_cells,85672
e5acq-ssb,timed_endpoints,116044
e5acq-ssb,wire_length_um,6.10326e+06
e5acq-ssb-base,bench_cycles,313845
e5acq-ssb-base,bench_pm_window_cycles,7497
e5acq-ssb-base,bench_smp_dropped,0
e5acq-ssb-base,cell_area_um2,1.57672e+06
e5acq-ssb-base,core_area_um2,6.15276e+06
e5acq-ssb-base,die_area_um2,6.2898e+06
e5acq-ssb-base,excepted_endpoints,6992
e5acq-ssb-base,exceptions,16
e5acq-ssb-base,hold_slack_ns,0.124299
e5acq-ssb-base,max_delays_ns,9.3
e5acq-ssb-base,period_ns,9.3
e5acq-ssb-base,power_mw,228.433
e5acq-ssb-base,setup_slack_ns,0.112911
e5acq-ssb-base,synth_cells,85672
e5acq-ssb-base,timed_endpoints,116052
e5acq-ssb-base,wire_length_um,6.10031e+06
