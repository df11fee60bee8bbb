name,figure,value
vdisp,bench_dropped_frames,0
vdisp,bench_fit_cycles,35340
vdisp,cell_area_um2,574046
vdisp,core_area_um2,6.58544e+06
vdisp,die_area_um2,6.65774e+06
vdisp,die_aspect,3.00013
vdisp,excepted_endpoints,0
vdisp,exceptions,2
vdisp,hold_slack_ns,0.082693
vdisp,period_ns,12.5
vdisp,power_mw,93.2041
vdisp,setup_slack_ns,1.83198
vdisp,synth_cells,35073
vdisp,timed_endpoints,32867
vdisp,wire_length_um,3.6143e+06
