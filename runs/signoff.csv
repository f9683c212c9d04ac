name,figure,value
lane,cell_area_um2,6683.43
lane,core_area_um2,21914.3
lane,die_area_um2,22028.2
lane,excepted_endpoints,18686
lane,exceptions,17
lane,hold_slack_ns,-0.003475
lane,max_delays_ns,10.941
lane,period_ns,0.941
lane,setup_slack_ns,-0.006534
lane,synth_cells,46656
lane,timed_endpoints,24230
lane,wire_length_um,300222
