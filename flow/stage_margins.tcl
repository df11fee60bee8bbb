# Stage margins of runs/stage_margins.csv, layout e34d79dd, until flow/stage_margins.py
# (make stage-margins) writes this file from the layouts of the current floorplan
# Setup at ss_100C_1v60 and hold at ff_n40C_1v95, in ns
set stage_margin(place,setup) 1.030
set stage_margin(place,hold) 0.150
set stage_margin(cts,setup) 0.860
set stage_margin(cts,hold) 0.100
set stage_margin(grt,setup) 0.410
set stage_margin(grt,hold) 0.050
set stage_margin(drt,setup) 0.500
set stage_margin(drt,hold) 0.060
