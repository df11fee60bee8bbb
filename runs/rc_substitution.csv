layout,corner,step,measure,value
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,within,0.238
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,within_2x,0.480
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,median,0.885
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,p05,0.582
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,p95,1.535
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,r_median,0.946
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,r_within,0.258
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,c_median,0.987
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,estimate,c_within,0.734
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,within,0.276
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,within_2x,0.570
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,median,0.894
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,p05,0.634
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,p95,1.348
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,r_median,0.953
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,r_within,0.322
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,c_median,0.987
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,length,c_within,0.734
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,within,0.496
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,within_2x,0.840
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,median,1.095
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,p05,0.942
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,p95,1.304
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,r_median,1.179
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,r_within,0.018
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,c_median,0.987
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,vias,c_within,0.734
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,within,0.450
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,within_2x,0.912
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,median,1.108
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,p05,0.993
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,p95,1.234
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,r_median,1.179
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,r_within,0.018
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,c_median,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,capacitance,c_within,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,within,0.744
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,within_2x,0.994
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,median,0.937
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,p05,0.859
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,p95,1.048
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,r_median,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,r_within,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,c_median,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,resistance,c_within,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,within,0.498
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,within_2x,0.756
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,median,1.089
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,p05,0.905
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,p95,1.447
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,r_median,1.167
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,r_within,0.148
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,c_median,0.987
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_vias,c_within,0.734
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,within,0.278
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,within_2x,0.548
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,median,0.898
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,p05,0.625
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,p95,1.420
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,r_median,0.946
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,r_within,0.258
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,c_median,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_capacitance,c_within,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,within,0.590
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,within_2x,0.952
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,median,0.930
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,p05,0.814
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,p95,1.107
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,r_median,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,r_within,1.000
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,c_median,0.987
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,only_resistance,c_within,0.734
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met1_estimate_um,7005
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met1_routed_um,1076
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met2_estimate_um,1268
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met2_routed_um,716
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met3_estimate_um,164454
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met3_routed_um,172254
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met4_estimate_um,69116
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,met4_routed_um,83244
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,mcon_estimate_cuts,988
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,mcon_routed_cuts,991
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,via_estimate_cuts,1724
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,via_routed_cuts,1236
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,via2_estimate_cuts,1632
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,via2_routed_cuts,1234
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,via3_estimate_cuts,3997
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,parts,via3_routed_cuts,13379
