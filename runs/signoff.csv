name,figure,value
ife,bench_alarm_cycles,20
ife,bench_frame_cycles,789504
ife,bench_selftest_cycles,4139
ife,cell_area_um2,17591.5
ife,core_area_um2,58864
ife,die_area_um2,61023.7
ife,excepted_endpoints,208
ife,exceptions,16
ife,hold_slack_ns,0.00073
ife,max_delays_ns,0.943
ife,period_ns,0.943
ife,power_mw,116.457
ife,setup_slack_ns,0.005409
ife,synth_cells,99864
ife,timed_endpoints,69484
ife,wire_length_um,691877
