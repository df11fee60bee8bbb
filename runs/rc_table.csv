layouts,measured_at,corner,rules,wire,resistance_kohm_per_um,capacitance_pf_per_um,before_resistance_kohm_per_um,before_capacitance_pf_per_um,kit_resistance_kohm_per_um,kit_capacitance_pf_per_um,length_share
f39fff25 3405e401 dc2a55c3,0290630,ss_100C_1v60,max,met1,1.0170e-03,1.6638e-04,9.9070e-04,1.6574e-04,1.6660e-03,1.5580e-04,0.258
f39fff25 3405e401 dc2a55c3,0290630,ss_100C_1v60,max,met2,1.0170e-03,1.5959e-04,9.9070e-04,1.6179e-04,1.6660e-03,1.3980e-04,0.230
f39fff25 3405e401 dc2a55c3,0290630,ss_100C_1v60,max,met3,3.2374e-04,2.0253e-04,3.3376e-04,1.9643e-04,2.3260e-04,1.6400e-04,0.378
f39fff25 3405e401 dc2a55c3,0290630,ss_100C_1v60,max,met4,3.2374e-04,1.6210e-04,3.3376e-04,1.6310e-04,2.3260e-04,1.4030e-04,0.134
f39fff25 3405e401 dc2a55c3,0290630,ss_100C_1v60,max,signal wire,9.8921e-04,2.2669e-04,1.0252e-03,2.2785e-04,,,
f39fff25 3405e401 dc2a55c3,0290630,ss_100C_1v60,max,clock wire,1.1204e-03,1.8868e-04,1.1204e-03,1.9214e-04,,,
f39fff25 3405e401 dc2a55c3,0290630,tt_025C_1v80,nom,met1,8.2599e-04,1.5609e-04,8.0479e-04,1.5521e-04,1.2390e-03,1.5310e-04,0.258
f39fff25 3405e401 dc2a55c3,0290630,tt_025C_1v80,nom,met2,8.2599e-04,1.4107e-04,8.0479e-04,1.4303e-04,1.2390e-03,1.2860e-04,0.230
f39fff25 3405e401 dc2a55c3,0290630,tt_025C_1v80,nom,met3,2.6545e-04,1.8872e-04,2.7371e-04,1.8316e-04,1.7120e-04,1.5990e-04,0.378
f39fff25 3405e401 dc2a55c3,0290630,tt_025C_1v80,nom,met4,2.6545e-04,1.4843e-04,2.7371e-04,1.4931e-04,1.7120e-04,1.3200e-04,0.134
f39fff25 3405e401 dc2a55c3,0290630,tt_025C_1v80,nom,signal wire,8.1409e-04,2.0979e-04,8.3772e-04,2.1089e-04,,,
f39fff25 3405e401 dc2a55c3,0290630,tt_025C_1v80,nom,clock wire,8.1875e-04,1.7309e-04,8.1875e-04,1.7615e-04,,,
f39fff25 3405e401 dc2a55c3,0290630,ff_n40C_1v95,min,met1,6.4434e-04,1.3801e-04,6.2422e-04,1.3741e-04,9.3740e-04,1.3680e-04,0.258
f39fff25 3405e401 dc2a55c3,0290630,ff_n40C_1v95,min,met2,6.4434e-04,1.2769e-04,6.2422e-04,1.2922e-04,9.3740e-04,1.1990e-04,0.230
f39fff25 3405e401 dc2a55c3,0290630,ff_n40C_1v95,min,met3,2.0835e-04,1.6289e-04,2.1851e-04,1.5806e-04,1.2720e-04,1.4130e-04,0.378
f39fff25 3405e401 dc2a55c3,0290630,ff_n40C_1v95,min,met4,2.0835e-04,1.3284e-04,2.1851e-04,1.3339e-04,1.2720e-04,1.2420e-04,0.134
f39fff25 3405e401 dc2a55c3,0290630,ff_n40C_1v95,min,signal wire,6.8416e-04,1.8400e-04,7.0982e-04,1.8483e-04,,,
f39fff25 3405e401 dc2a55c3,0290630,ff_n40C_1v95,min,clock wire,6.0396e-04,1.5440e-04,6.0396e-04,1.5671e-04,,,
