layout,corner,step,measure,value
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,within,0.228
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,within_2x,0.444
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,median,0.988
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,p05,0.595
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,p95,1.720
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,r_median,1.065
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,r_within,0.236
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,c_median,0.989
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,estimate,c_within,0.736
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,within,0.266
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,within_2x,0.540
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,median,0.919
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,p05,0.619
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,p95,1.368
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,r_median,0.991
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,r_within,0.348
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,c_median,0.989
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,length,c_within,0.736
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,within,0.414
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,within_2x,0.766
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,median,1.093
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,p05,0.815
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,p95,1.363
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,r_median,1.164
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,r_within,0.024
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,c_median,0.989
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,vias,c_within,0.736
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,within,0.474
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,within_2x,0.900
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,median,1.101
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,p05,0.953
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,p95,1.238
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,r_median,1.164
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,r_within,0.024
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,c_median,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,capacitance,c_within,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,within,0.722
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,within_2x,0.976
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,median,0.943
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,p05,0.829
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,p95,1.058
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,r_median,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,r_within,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,c_median,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,resistance,c_within,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,within,0.342
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,within_2x,0.600
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,median,1.148
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,p05,0.892
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,p95,1.616
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,r_median,1.209
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,r_within,0.118
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,c_median,0.989
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_vias,c_within,0.736
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,within,0.260
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,within_2x,0.486
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,median,0.993
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,p05,0.628
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,p95,1.754
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,r_median,1.065
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,r_within,0.236
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,c_median,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_capacitance,c_within,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,within,0.602
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,within_2x,0.866
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,median,0.939
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,p05,0.725
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,p95,1.125
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,r_median,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,r_within,1.000
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,c_median,0.989
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,only_resistance,c_within,0.736
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met1_estimate_um,23625
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met1_routed_um,909
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met2_estimate_um,1581
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met2_routed_um,684
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met3_estimate_um,167397
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met3_routed_um,192388
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met4_estimate_um,64672
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,met4_routed_um,82263
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,mcon_estimate_cuts,990
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,mcon_routed_cuts,995
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,via_estimate_cuts,2679
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,via_routed_cuts,1251
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,via2_estimate_cuts,2459
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,via2_routed_cuts,1253
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,via3_estimate_cuts,4271
"layout 0d973e98 (/var/cache/vdisp/rel_build/layout), measured at 662025d",ss_100C_1v60,parts,via3_routed_cuts,14979
