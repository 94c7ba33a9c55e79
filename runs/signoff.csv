name,figure,value
e5acq,bench_cycles,313845
e5acq,bench_pm_window_cycles,7497
e5acq,bench_smp_dropped,0
e5acq,cell_area_um2,1.48421e+06
e5acq,core_area_um2,6.15276e+06
e5acq,die_area_um2,6.2898e+06
e5acq,excepted_endpoints,6984
e5acq,exceptions,16
e5acq,hold_slack_ns,0.09726
e5acq,max_delays_ns,9.3
e5acq,period_ns,9.3
e5acq,power_mw,220.082
e5acq,setup_slack_ns,0.296482
e5acq,synth_cells,86054
e5acq,timed_endpoints,116024
e5acq,wire_length_um,5.73365e+06
