name,figure,value
rkm_mover,bench_unit_cycles,4128
rkm_mover,cell_area_um2,8270.2
rkm_mover,core_area_um2,33685.6
rkm_mover,die_area_um2,34577.9
rkm_mover,excepted_endpoints,499
rkm_mover,exceptions,15
rkm_mover,hold_slack_ns,0.009617
rkm_mover,max_delays_ns,13.409
rkm_mover,period_ns,0.909
rkm_mover,power_mw,75.4562
rkm_mover,setup_slack_ns,0.002427
rkm_mover,synth_cells,64716
rkm_mover,timed_endpoints,30370
rkm_mover,wire_length_um,417132
