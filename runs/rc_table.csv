layouts,measured_at,corner,rules,wire,resistance_kohm_per_um,capacitance_pf_per_um,before_resistance_kohm_per_um,before_capacitance_pf_per_um,kit_resistance_kohm_per_um,kit_capacitance_pf_per_um,length_share
2d342a23 d29fe61d 86946a16,f99c731,ss_100C_1v60,max,met1,1.1038e-03,1.6535e-04,1.4689e-03,1.6968e-04,1.6660e-03,1.5580e-04,0.325
2d342a23 d29fe61d 86946a16,f99c731,ss_100C_1v60,max,met2,1.1038e-03,1.5556e-04,1.4689e-03,1.5517e-04,1.6660e-03,1.3980e-04,0.263
2d342a23 d29fe61d 86946a16,f99c731,ss_100C_1v60,max,met3,3.1798e-04,2.0922e-04,5.7597e-04,2.1090e-04,2.3260e-04,1.6400e-04,0.313
2d342a23 d29fe61d 86946a16,f99c731,ss_100C_1v60,max,met4,3.1798e-04,1.7065e-04,5.7597e-04,1.6461e-04,2.3260e-04,1.4030e-04,0.099
2d342a23 d29fe61d 86946a16,f99c731,ss_100C_1v60,max,signal wire,9.9049e-04,2.1296e-04,2.2493e-03,2.2171e-04,,,
2d342a23 d29fe61d 86946a16,f99c731,ss_100C_1v60,max,clock wire,1.1204e-03,1.8253e-04,1.1204e-03,1.8637e-04,,,
2d342a23 d29fe61d 86946a16,f99c731,tt_025C_1v80,nom,met1,8.7718e-04,1.5597e-04,1.1350e-03,1.5943e-04,1.2390e-03,1.5310e-04,0.325
2d342a23 d29fe61d 86946a16,f99c731,tt_025C_1v80,nom,met2,8.7718e-04,1.3672e-04,1.1350e-03,1.3604e-04,1.2390e-03,1.2860e-04,0.263
2d342a23 d29fe61d 86946a16,f99c731,tt_025C_1v80,nom,met3,2.5305e-04,1.9569e-04,5.0399e-04,1.9686e-04,1.7120e-04,1.5990e-04,0.313
2d342a23 d29fe61d 86946a16,f99c731,tt_025C_1v80,nom,met4,2.5305e-04,1.5456e-04,5.0399e-04,1.4876e-04,1.7120e-04,1.3200e-04,0.099
2d342a23 d29fe61d 86946a16,f99c731,tt_025C_1v80,nom,signal wire,8.1218e-04,1.9711e-04,1.7812e-03,2.0478e-04,,,
2d342a23 d29fe61d 86946a16,f99c731,tt_025C_1v80,nom,clock wire,8.1875e-04,1.6748e-04,8.1875e-04,1.7046e-04,,,
2d342a23 d29fe61d 86946a16,f99c731,ff_n40C_1v95,min,met1,6.8403e-04,1.3777e-04,8.9889e-04,1.4037e-04,9.3740e-04,1.3680e-04,0.325
2d342a23 d29fe61d 86946a16,f99c731,ff_n40C_1v95,min,met2,6.8403e-04,1.2434e-04,8.9889e-04,1.2388e-04,9.3740e-04,1.1990e-04,0.263
2d342a23 d29fe61d 86946a16,f99c731,ff_n40C_1v95,min,met3,2.0850e-04,1.7027e-04,4.4004e-04,1.7053e-04,1.2720e-04,1.4130e-04,0.313
2d342a23 d29fe61d 86946a16,f99c731,ff_n40C_1v95,min,met4,2.0850e-04,1.4047e-04,4.4004e-04,1.3500e-04,1.2720e-04,1.2420e-04,0.099
2d342a23 d29fe61d 86946a16,f99c731,ff_n40C_1v95,min,signal wire,6.7063e-04,1.7444e-04,1.4817e-03,1.8058e-04,,,
2d342a23 d29fe61d 86946a16,f99c731,ff_n40C_1v95,min,clock wire,6.0396e-04,1.5094e-04,6.0396e-04,1.5315e-04,,,
