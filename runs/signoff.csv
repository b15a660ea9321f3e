name,figure,value
rkm_mover,bench_unit_cycles,4128
rkm_mover,cell_area_um2,8341.87
rkm_mover,core_area_um2,34130.3
rkm_mover,die_area_um2,35028.4
rkm_mover,excepted_endpoints,499
rkm_mover,exceptions,15
rkm_mover,hold_slack_ns,0.006928
rkm_mover,max_delays_ns,13.409
rkm_mover,period_ns,0.909
rkm_mover,power_mw,75.8897
rkm_mover,setup_slack_ns,0.006468
rkm_mover,synth_cells,64901
rkm_mover,timed_endpoints,31350
rkm_mover,wire_length_um,424359
