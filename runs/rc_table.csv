layouts,measured_at,corner,rules,wire,resistance_kohm_per_um,capacitance_pf_per_um,before_resistance_kohm_per_um,before_capacitance_pf_per_um,kit_resistance_kohm_per_um,kit_capacitance_pf_per_um,length_share
f930e48a 177c9afe eb0d13f5,b09d464,ss_100C_1v60,max,met1,9.9070e-04,1.6574e-04,1.1038e-03,1.6535e-04,1.6660e-03,1.5580e-04,0.240
f930e48a 177c9afe eb0d13f5,b09d464,ss_100C_1v60,max,met2,9.9070e-04,1.6179e-04,1.1038e-03,1.5556e-04,1.6660e-03,1.3980e-04,0.221
f930e48a 177c9afe eb0d13f5,b09d464,ss_100C_1v60,max,met3,3.3376e-04,1.9643e-04,3.1798e-04,2.0922e-04,2.3260e-04,1.6400e-04,0.395
f930e48a 177c9afe eb0d13f5,b09d464,ss_100C_1v60,max,met4,3.3376e-04,1.6310e-04,3.1798e-04,1.7065e-04,2.3260e-04,1.4030e-04,0.144
f930e48a 177c9afe eb0d13f5,b09d464,ss_100C_1v60,max,signal wire,1.0252e-03,2.2785e-04,9.9049e-04,2.1296e-04,,,
f930e48a 177c9afe eb0d13f5,b09d464,ss_100C_1v60,max,clock wire,1.1204e-03,1.9214e-04,1.1204e-03,1.8253e-04,,,
f930e48a 177c9afe eb0d13f5,b09d464,tt_025C_1v80,nom,met1,8.0479e-04,1.5521e-04,8.7718e-04,1.5597e-04,1.2390e-03,1.5310e-04,0.240
f930e48a 177c9afe eb0d13f5,b09d464,tt_025C_1v80,nom,met2,8.0479e-04,1.4303e-04,8.7718e-04,1.3672e-04,1.2390e-03,1.2860e-04,0.221
f930e48a 177c9afe eb0d13f5,b09d464,tt_025C_1v80,nom,met3,2.7371e-04,1.8316e-04,2.5305e-04,1.9569e-04,1.7120e-04,1.5990e-04,0.395
f930e48a 177c9afe eb0d13f5,b09d464,tt_025C_1v80,nom,met4,2.7371e-04,1.4931e-04,2.5305e-04,1.5456e-04,1.7120e-04,1.3200e-04,0.144
f930e48a 177c9afe eb0d13f5,b09d464,tt_025C_1v80,nom,signal wire,8.3772e-04,2.1089e-04,8.1218e-04,1.9711e-04,,,
f930e48a 177c9afe eb0d13f5,b09d464,tt_025C_1v80,nom,clock wire,8.1875e-04,1.7615e-04,8.1875e-04,1.6748e-04,,,
f930e48a 177c9afe eb0d13f5,b09d464,ff_n40C_1v95,min,met1,6.2422e-04,1.3741e-04,6.8403e-04,1.3777e-04,9.3740e-04,1.3680e-04,0.240
f930e48a 177c9afe eb0d13f5,b09d464,ff_n40C_1v95,min,met2,6.2422e-04,1.2922e-04,6.8403e-04,1.2434e-04,9.3740e-04,1.1990e-04,0.221
f930e48a 177c9afe eb0d13f5,b09d464,ff_n40C_1v95,min,met3,2.1851e-04,1.5806e-04,2.0850e-04,1.7027e-04,1.2720e-04,1.4130e-04,0.395
f930e48a 177c9afe eb0d13f5,b09d464,ff_n40C_1v95,min,met4,2.1851e-04,1.3339e-04,2.0850e-04,1.4047e-04,1.2720e-04,1.2420e-04,0.144
f930e48a 177c9afe eb0d13f5,b09d464,ff_n40C_1v95,min,signal wire,7.0982e-04,1.8483e-04,6.7063e-04,1.7444e-04,,,
f930e48a 177c9afe eb0d13f5,b09d464,ff_n40C_1v95,min,clock wire,6.0396e-04,1.5671e-04,6.0396e-04,1.5094e-04,,,
