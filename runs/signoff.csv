name,figure,value
denoiser,bench_resource_cycles,15892
denoiser,cell_area_um2,5139.52
denoiser,core_area_um2,17437.6
denoiser,die_area_um2,17516.6
denoiser,excepted_endpoints,12908
denoiser,exceptions,15
denoiser,hold_slack_ns,0.008875
denoiser,max_delays_ns,10.941
denoiser,period_ns,0.941
denoiser,power_mw,80.2982
denoiser,setup_slack_ns,0.026917
denoiser,synth_cells,37013
denoiser,timed_endpoints,17103
denoiser,wire_length_um,271398
lane,bench_resource_cycles,15892
lane,cell_area_um2,6719.88
lane,core_area_um2,21914.3
lane,die_area_um2,22028.2
lane,excepted_endpoints,18686
lane,exceptions,17
lane,hold_slack_ns,-0.060754
lane,max_delays_ns,10.941
lane,period_ns,0.941
lane,power_mw,54.7922
lane,setup_slack_ns,0.004636
lane,synth_cells,46656
lane,timed_endpoints,24230
lane,wire_length_um,304131
