layouts,measured_at,corner,rules,wire,resistance_kohm_per_um,capacitance_pf_per_um,before_resistance_kohm_per_um,before_capacitance_pf_per_um,length_share
916126c6,583a191+changes,ss_100C_1v60,max,met1,2.1382e-03,1.8886e-04,1.6252e-03,1.7495e-04,0.231
916126c6,583a191+changes,ss_100C_1v60,max,met2,2.1382e-03,1.4810e-04,1.6252e-03,1.4774e-04,0.208
916126c6,583a191+changes,ss_100C_1v60,max,met3,2.9853e-04,2.0542e-04,2.2690e-04,1.7439e-04,0.396
916126c6,583a191+changes,ss_100C_1v60,max,met4,2.9853e-04,1.5746e-04,2.2690e-04,1.5467e-04,0.165
916126c6,583a191+changes,ss_100C_1v60,max,signal wire,3.1425e-03,2.3944e-04,,,
916126c6,583a191+changes,ss_100C_1v60,max,clock wire,1.1204e-03,1.9117e-04,,,
916126c6,583a191+changes,tt_025C_1v80,nom,met1,1.7971e-03,1.7655e-04,1.1885e-03,1.6442e-04,0.231
916126c6,583a191+changes,tt_025C_1v80,nom,met2,1.7971e-03,1.2976e-04,1.1885e-03,1.2993e-04,0.208
916126c6,583a191+changes,tt_025C_1v80,nom,met3,2.4833e-04,1.9123e-04,1.6423e-04,1.6338e-04,0.396
916126c6,583a191+changes,tt_025C_1v80,nom,met4,2.4833e-04,1.4421e-04,1.6423e-04,1.3743e-04,0.165
916126c6,583a191+changes,tt_025C_1v80,nom,signal wire,2.3536e-03,2.2159e-04,,,
916126c6,583a191+changes,tt_025C_1v80,nom,clock wire,8.1875e-04,1.7498e-04,,,
916126c6,583a191+changes,ff_n40C_1v95,min,met1,1.5280e-03,1.5394e-04,8.7786e-04,1.4313e-04,0.231
916126c6,583a191+changes,ff_n40C_1v95,min,met2,1.5280e-03,1.1870e-04,8.7786e-04,1.1743e-04,0.208
916126c6,583a191+changes,ff_n40C_1v95,min,met3,2.0734e-04,1.6474e-04,1.1912e-04,1.4204e-04,0.396
916126c6,583a191+changes,ff_n40C_1v95,min,met4,2.0734e-04,1.2866e-04,1.1912e-04,1.2162e-04,0.165
916126c6,583a191+changes,ff_n40C_1v95,min,signal wire,1.8407e-03,1.9346e-04,,,
916126c6,583a191+changes,ff_n40C_1v95,min,clock wire,6.0396e-04,1.5542e-04,,,
