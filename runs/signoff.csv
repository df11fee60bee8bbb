name,figure,value
vdisp,bench_dropped_frames,0
vdisp,bench_fit_cycles,35340
vdisp,cell_area_um2,511681
vdisp,core_area_um2,4.4687e+06
vdisp,die_area_um2,4.5283e+06
vdisp,excepted_endpoints,0
vdisp,exceptions,2
vdisp,hold_slack_ns,0.011349
vdisp,period_ns,12.5
vdisp,power_mw,92.3327
vdisp,setup_slack_ns,0.798795
vdisp,synth_cells,35073
vdisp,timed_endpoints,32867
vdisp,wire_length_um,3.24144e+06
