name,figure,value
ife,bench_alarm_cycles,20
ife,bench_frame_cycles,789504
ife,bench_selftest_cycles,4139
ife,cell_area_um2,17463.9
ife,core_area_um2,59019.3
ife,die_area_um2,61181.8
ife,excepted_endpoints,208
ife,exceptions,16
ife,hold_slack_ns,-0.000758
ife,max_delays_ns,0.943
ife,period_ns,0.943
ife,power_mw,115.736
ife,setup_slack_ns,0.006821
ife,synth_cells,100268
ife,timed_endpoints,69484
ife,wire_length_um,683321
