name,figure,value
ife,bench_alarm_cycles,20
ife,bench_frame_cycles,789504
ife,bench_selftest_cycles,4197
ife,cell_area_um2,17675.3
ife,core_area_um2,59185.4
ife,die_area_um2,61350.9
ife,excepted_endpoints,208
ife,exceptions,16
ife,hold_slack_ns,0.00185
ife,max_delays_ns,0.943
ife,period_ns,0.943
ife,power_mw,116.468
ife,setup_slack_ns,0.011609
ife,synth_cells,100780
ife,timed_endpoints,69470
ife,wire_length_um,694600
