name,figure,value
denoiser,bench_resource_cycles,15892
denoiser,cell_area_um2,5141.51
denoiser,core_area_um2,17437.6
denoiser,die_area_um2,17516.6
denoiser,excepted_endpoints,12908
denoiser,exceptions,15
denoiser,hold_slack_ns,0.00951
denoiser,max_delays_ns,10.941
denoiser,period_ns,0.941
denoiser,power_mw,80.2891
denoiser,setup_slack_ns,0.019177
denoiser,synth_cells,37013
denoiser,timed_endpoints,17103
denoiser,wire_length_um,270060
lane,bench_resource_cycles,15892
lane,cell_area_um2,6712.46
lane,core_area_um2,21914.3
lane,die_area_um2,22028.2
lane,excepted_endpoints,18686
lane,exceptions,17
lane,hold_slack_ns,0.009319
lane,max_delays_ns,10.941
lane,period_ns,0.941
lane,power_mw,54.803
lane,setup_slack_ns,7.1e-05
lane,synth_cells,46656
lane,timed_endpoints,24230
lane,wire_length_um,303232
