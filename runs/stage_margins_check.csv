layout,folder,measured_at,stage,check,corner,population,drift_statistic_ns,drift_max_ns,worst_endpoint,margin_ns,table_layouts,verdict
1ef5ebdf,build/layout,db558f6,place,setup,ss_100C_1v60,334,0.6673,0.8944,u_uhist.a_pix$_SDFF_PP0_/D,0.950,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
1ef5ebdf,build/layout,db558f6,place,hold,ff_n40C_1v95,389,0.1925,0.2287,u_seq.frame_move_cost[3]$_SDFFE_PP0P_/D,0.210,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
1ef5ebdf,build/layout,db558f6,cts,setup,ss_100C_1v60,286,0.2160,0.5134,m_res_tdata[16],0.590,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
1ef5ebdf,build/layout,db558f6,cts,hold,ff_n40C_1v95,272,0.0529,0.0983,u_seq.frame_move_cost[3]$_SDFFE_PP0P_/D,0.120,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
1ef5ebdf,build/layout,db558f6,grt,setup,ss_100C_1v60,217,0.1093,0.3390,u_uhist.a_pix$_SDFF_PP0_/D,0.170,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
1ef5ebdf,build/layout,db558f6,grt,hold,ff_n40C_1v95,242,0.0211,0.0428,u_dp.moved[47][13]$_DFFE_PP_/SCD,0.040,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
1ef5ebdf,build/layout,db558f6,drt,setup,ss_100C_1v60,200,0.0000,0.0000,m_res_tdata[10],0.050,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
1ef5ebdf,build/layout,db558f6,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,u_colscan.bp_rd_addr[3]$_SDFFE_PP0P_/SCD,0.020,19e38805 1e60e1b7 7d7cea60 db507dc7,PASS
