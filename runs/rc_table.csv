run,corner,rules,layer,resistance_kohm_per_um,capacitance_pf_per_um,before_resistance_kohm_per_um,before_capacitance_pf_per_um,length_share
"layout 8669596c, measured at 8576ef4+changes",ss_100C_1v60,max,met1,1.6252e-03,1.7495e-04,1.6660e-03,1.5580e-04,0.348
"layout 8669596c, measured at 8576ef4+changes",ss_100C_1v60,max,met2,1.6252e-03,1.4774e-04,1.6660e-03,1.3980e-04,0.246
"layout 8669596c, measured at 8576ef4+changes",ss_100C_1v60,max,met3,2.2690e-04,1.7439e-04,2.3260e-04,1.6400e-04,0.312
"layout 8669596c, measured at 8576ef4+changes",ss_100C_1v60,max,met4,2.2690e-04,1.5467e-04,2.3260e-04,1.4030e-04,0.095
"layout 8669596c, measured at 8576ef4+changes",tt_025C_1v80,nom,met1,1.1885e-03,1.6442e-04,1.2390e-03,1.5310e-04,0.348
"layout 8669596c, measured at 8576ef4+changes",tt_025C_1v80,nom,met2,1.1885e-03,1.2993e-04,1.2390e-03,1.2860e-04,0.246
"layout 8669596c, measured at 8576ef4+changes",tt_025C_1v80,nom,met3,1.6423e-04,1.6338e-04,1.7120e-04,1.5990e-04,0.312
"layout 8669596c, measured at 8576ef4+changes",tt_025C_1v80,nom,met4,1.6423e-04,1.3743e-04,1.7120e-04,1.3200e-04,0.095
"layout 8669596c, measured at 8576ef4+changes",ff_n40C_1v95,min,met1,8.7786e-04,1.4313e-04,9.3740e-04,1.3680e-04,0.348
"layout 8669596c, measured at 8576ef4+changes",ff_n40C_1v95,min,met2,8.7786e-04,1.1743e-04,9.3740e-04,1.1990e-04,0.246
"layout 8669596c, measured at 8576ef4+changes",ff_n40C_1v95,min,met3,1.1912e-04,1.4204e-04,1.2720e-04,1.4130e-04,0.312
"layout 8669596c, measured at 8576ef4+changes",ff_n40C_1v95,min,met4,1.1912e-04,1.2162e-04,1.2720e-04,1.2420e-04,0.095
