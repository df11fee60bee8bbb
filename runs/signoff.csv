name,figure,value
vdisp,bench_dropped_frames,0
vdisp,bench_fit_cycles,35340
vdisp,cell_area_um2,580594
vdisp,core_area_um2,6.58544e+06
vdisp,die_area_um2,6.65774e+06
vdisp,die_aspect,3.00013
vdisp,excepted_endpoints,0
vdisp,exceptions,2
vdisp,hold_slack_ns,0.084257
vdisp,period_ns,12.5
vdisp,power_mw,93.341
vdisp,setup_slack_ns,1.95871
vdisp,synth_cells,33662
vdisp,timed_endpoints,32867
vdisp,wire_length_um,3.59818e+06
vdisp_eco1,bench_dropped_frames,0
vdisp_eco1,bench_fit_cycles,35340
vdisp_eco1,cell_area_um2,574122
vdisp_eco1,core_area_um2,6.58544e+06
vdisp_eco1,die_area_um2,6.65774e+06
vdisp_eco1,die_aspect,3.00013
vdisp_eco1,excepted_endpoints,0
vdisp_eco1,exceptions,2
vdisp_eco1,hold_slack_ns,0.082693
vdisp_eco1,period_ns,12.5
vdisp_eco1,power_mw,93.7519
vdisp_eco1,setup_slack_ns,1.83199
vdisp_eco1,synth_cells,33662
vdisp_eco1,timed_endpoints,32867
vdisp_eco1,wire_length_um,3.61555e+06
