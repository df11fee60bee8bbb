layouts,measured_at,corner,rules,wire,resistance_kohm_per_um,capacitance_pf_per_um,before_resistance_kohm_per_um,before_capacitance_pf_per_um,length_share
2a534064,fb04d49,ss_100C_1v60,max,met1,1.4689e-03,1.6968e-04,2.1382e-03,1.8886e-04,0.300
2a534064,fb04d49,ss_100C_1v60,max,met2,1.4689e-03,1.5517e-04,2.1382e-03,1.4810e-04,0.250
2a534064,fb04d49,ss_100C_1v60,max,met3,5.7597e-04,2.1090e-04,2.9853e-04,2.0542e-04,0.335
2a534064,fb04d49,ss_100C_1v60,max,met4,5.7597e-04,1.6461e-04,2.9853e-04,1.5746e-04,0.115
2a534064,fb04d49,ss_100C_1v60,max,signal wire,2.2493e-03,2.2171e-04,3.1425e-03,2.3944e-04,
2a534064,fb04d49,ss_100C_1v60,max,clock wire,1.1204e-03,1.8637e-04,1.1204e-03,1.9117e-04,
2a534064,fb04d49,tt_025C_1v80,nom,met1,1.1350e-03,1.5943e-04,1.7971e-03,1.7655e-04,0.300
2a534064,fb04d49,tt_025C_1v80,nom,met2,1.1350e-03,1.3604e-04,1.7971e-03,1.2976e-04,0.250
2a534064,fb04d49,tt_025C_1v80,nom,met3,5.0399e-04,1.9686e-04,2.4833e-04,1.9123e-04,0.335
2a534064,fb04d49,tt_025C_1v80,nom,met4,5.0399e-04,1.4876e-04,2.4833e-04,1.4421e-04,0.115
2a534064,fb04d49,tt_025C_1v80,nom,signal wire,1.7812e-03,2.0478e-04,2.3536e-03,2.2159e-04,
2a534064,fb04d49,tt_025C_1v80,nom,clock wire,8.1875e-04,1.7046e-04,8.1875e-04,1.7498e-04,
2a534064,fb04d49,ff_n40C_1v95,min,met1,8.9889e-04,1.4037e-04,1.5280e-03,1.5394e-04,0.300
2a534064,fb04d49,ff_n40C_1v95,min,met2,8.9889e-04,1.2388e-04,1.5280e-03,1.1870e-04,0.250
2a534064,fb04d49,ff_n40C_1v95,min,met3,4.4004e-04,1.7053e-04,2.0734e-04,1.6474e-04,0.335
2a534064,fb04d49,ff_n40C_1v95,min,met4,4.4004e-04,1.3500e-04,2.0734e-04,1.2866e-04,0.115
2a534064,fb04d49,ff_n40C_1v95,min,signal wire,1.4817e-03,1.8058e-04,1.8407e-03,1.9346e-04,
2a534064,fb04d49,ff_n40C_1v95,min,clock wire,6.0396e-04,1.5315e-04,6.0396e-04,1.5542e-04,
