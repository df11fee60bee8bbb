layout,folder,measured_at,stage,check,corner,population,drift_statistic_ns,drift_max_ns,worst_endpoint,margin_ns,table_layouts,verdict
00e5305f,build/layout,fb2ac09,place,setup,ss_100C_1v60,298,0.5639,0.8776,m_res_tdata[9],0.950,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
00e5305f,build/layout,fb2ac09,place,hold,ff_n40C_1v95,392,0.1754,0.2037,u_regs.cfg_move_cost[6]$_SDFFE_PP0P_/D,0.210,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
00e5305f,build/layout,fb2ac09,cts,setup,ss_100C_1v60,270,0.2704,0.5468,u_vhist.clockgate$_4/GATE,0.590,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
00e5305f,build/layout,fb2ac09,cts,hold,ff_n40C_1v95,277,0.0534,0.0644,u_dp.cost[8][11]$_DFFE_PP_/SCD,0.120,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
00e5305f,build/layout,fb2ac09,grt,setup,ss_100C_1v60,219,0.1471,0.1972,m_res_tdata[9],0.170,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
00e5305f,build/layout,fb2ac09,grt,hold,ff_n40C_1v95,253,0.0235,0.0526,u_dp.v_word[39]$_DFF_P_/D,0.040,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
00e5305f,build/layout,fb2ac09,drt,setup,ss_100C_1v60,231,0.0281,0.0466,m_res_tdata[0],0.050,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
00e5305f,build/layout,fb2ac09,drt,hold,ff_n40C_1v95,224,0.0144,0.0202,u_dp.data_cost[12][7]$_DFFE_PP_/SCD,0.020,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
