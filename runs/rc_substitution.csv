layout,corner,step,measure,value
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,within,0.142
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,within_2x,0.342
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,median,0.790
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,p05,0.517
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,p95,1.507
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,r_median,0.864
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,r_within,0.218
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,c_median,0.964
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,estimate,c_within,0.676
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,within,0.196
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,within_2x,0.438
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,median,0.819
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,p05,0.580
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,p95,1.349
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,r_median,0.894
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,r_within,0.290
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,c_median,0.964
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,length,c_within,0.676
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,within,0.520
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,within_2x,0.814
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,median,1.067
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,p05,0.861
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,p95,1.313
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,r_median,1.172
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,r_within,0.014
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,c_median,0.964
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,vias,c_within,0.676
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,within,0.420
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,within_2x,0.886
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,median,1.111
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,p05,0.958
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,p95,1.242
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,r_median,1.172
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,r_within,0.014
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,c_median,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,capacitance,c_within,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,within,0.770
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,within_2x,0.982
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,median,0.947
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,p05,0.847
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,p95,1.048
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,r_median,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,r_within,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,c_median,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,resistance,c_within,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,within,0.494
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,within_2x,0.746
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,median,1.045
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,p05,0.807
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,p95,1.452
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,r_median,1.141
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,r_within,0.228
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,c_median,0.964
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_vias,c_within,0.676
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,within,0.204
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,within_2x,0.420
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,median,0.822
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,p05,0.568
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,p95,1.443
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,r_median,0.864
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,r_within,0.218
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,c_median,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_capacitance,c_within,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,within,0.540
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,within_2x,0.898
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,median,0.916
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,p05,0.760
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,p95,1.078
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,r_median,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,r_within,1.000
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,c_median,0.964
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,only_resistance,c_within,0.676
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met1_estimate_um,9252
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met1_routed_um,1466
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met2_estimate_um,1381
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met2_routed_um,1030
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met3_estimate_um,187735
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met3_routed_um,198531
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met4_estimate_um,58777
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,met4_routed_um,81491
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,mcon_estimate_cuts,996
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,mcon_routed_cuts,996
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,via_estimate_cuts,1941
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,via_routed_cuts,1271
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,via2_estimate_cuts,1819
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,via2_routed_cuts,1257
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,via3_estimate_cuts,4071
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,parts,via3_routed_cuts,16641
