run,stage,check,corner,endpoints,drift_mean_ns,drift_p95_ns,drift_max_ns,worst_endpoint,margin_ns
layout 4fd1be25 (measured at f7b4a17+changes),place,setup,ss_100C_1v60,200,-0.1543,0.3986,0.7204,u_dp.prior[7][9]$_DFF_P_/D,0.730
layout 4fd1be25 (measured at f7b4a17+changes),place,hold,ff_n40C_1v95,200,-0.0126,0.0368,0.1221,u_regs.s_axil_bresp[0]$_SDFFE_PP0P_/D,0.130
layout 4fd1be25 (measured at f7b4a17+changes),cts,setup,ss_100C_1v60,200,0.1869,0.3900,0.5897,u_dp.moved[4][17]$_DFFE_PP_/D,0.590
layout 4fd1be25 (measured at f7b4a17+changes),cts,hold,ff_n40C_1v95,200,-0.0485,0.0004,0.0242,u_dp.moved[58][6]$_DFFE_PP_/SCD,0.030
layout 4fd1be25 (measured at f7b4a17+changes),grt,setup,ss_100C_1v60,200,-0.0806,0.0229,0.3582,u_dp.write_data[15]$_SDFF_PP0_/D,0.360
layout 4fd1be25 (measured at f7b4a17+changes),grt,hold,ff_n40C_1v95,200,-0.0260,0.0073,0.0113,u_uhist.u_bank3.rd_data[21]$_DFFE_PP_/SCD,0.020
layout 4fd1be25 (measured at f7b4a17+changes),drt,setup,ss_100C_1v60,200,-0.0975,-0.0065,0.2893,u_vhist.u_bank0.read_pending$_SDFF_PP0_/D,0.290
layout 4fd1be25 (measured at f7b4a17+changes),drt,hold,ff_n40C_1v95,200,-0.0127,0.0125,0.0218,u_uhist.u_bank3.rd_data[17]$_DFFE_PP_/SCD,0.030
