layout,corner,step,measure,value
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,within,0.200
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,within_2x,0.424
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,median,0.811
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,p05,0.541
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,p95,1.275
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,r_median,0.873
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,r_within,0.264
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,c_median,0.965
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,estimate,c_within,0.636
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,within,0.238
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,within_2x,0.518
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,median,0.844
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,p05,0.615
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,p95,1.248
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,r_median,0.917
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,r_within,0.334
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,c_median,0.965
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,length,c_within,0.636
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,within,0.480
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,within_2x,0.814
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,median,1.098
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,p05,0.930
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,p95,1.334
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,r_median,1.198
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,r_within,0.004
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,c_median,0.965
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,vias,c_within,0.636
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,within,0.310
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,within_2x,0.856
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,median,1.128
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,p05,1.019
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,p95,1.241
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,r_median,1.198
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,r_within,0.004
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,c_median,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,capacitance,c_within,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,within,0.788
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,within_2x,0.998
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,median,0.938
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,p05,0.871
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,p95,1.032
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,r_median,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,r_within,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,c_median,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,resistance,c_within,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,within,0.522
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,within_2x,0.812
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,median,1.063
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,p05,0.865
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,p95,1.340
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,r_median,1.158
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,r_within,0.160
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,c_median,0.965
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_vias,c_within,0.636
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,within,0.266
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,within_2x,0.540
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,median,0.829
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,p05,0.594
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,p95,1.166
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,r_median,0.873
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,r_within,0.264
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,c_median,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_capacitance,c_within,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,within,0.520
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,within_2x,0.940
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,median,0.916
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,p05,0.794
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,p95,1.068
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,r_median,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,r_within,1.000
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,c_median,0.965
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,only_resistance,c_within,0.636
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met1_estimate_um,1362
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met1_routed_um,1181
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met2_estimate_um,1184
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met2_routed_um,846
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met3_estimate_um,182497
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met3_routed_um,184675
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met4_estimate_um,64453
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,met4_routed_um,80602
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,mcon_estimate_cuts,987
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,mcon_routed_cuts,990
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,via_estimate_cuts,1031
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,via_routed_cuts,1255
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,via2_estimate_cuts,987
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,via2_routed_cuts,1229
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,via3_estimate_cuts,3852
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,parts,via3_routed_cuts,14094
