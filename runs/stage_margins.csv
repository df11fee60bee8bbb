layout,folder,source,stage,check,corner,population,drift_mean_ns,drift_statistic_ns,drift_max_ns,worst_endpoint,guard_ns,margin_ns
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,place,setup,ss_100C_1v60,261,0.1415,0.6988,1.0362,m_res_tdata[31],0.2390,0.890
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,place,setup,ss_100C_1v60,294,0.2619,0.6267,0.6621,u_colscan.bp_wr_data[5]$_SDFF_PP0_/D,0.2390,0.890
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,place,setup,ss_100C_1v60,281,0.1612,0.5238,0.6079,u_packer.queue[0][23]$_DFFE_PP_/D,0.2390,0.890
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,place,setup,ss_100C_1v60,324,0.3371,0.7277,0.7932,u_uhist.a_read[1]$_SDFF_PP0_/D,0.2390,0.890
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,place,hold,ff_n40C_1v95,389,0.0647,0.1973,0.2931,u_intake.in_data[2]$_SDFF_PP0_/D,0.0343,0.230
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,place,hold,ff_n40C_1v95,387,0.0635,0.1797,0.3063,u_vhist.a_byte[1]$_SDFF_PP0_/SCD,0.0343,0.230
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,place,hold,ff_n40C_1v95,392,0.0749,0.2049,0.3296,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0343,0.230
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,place,hold,ff_n40C_1v95,391,0.0582,0.1786,0.3370,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0343,0.230
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,cts,setup,ss_100C_1v60,237,-0.0818,0.2526,0.5791,m_res_tdata[31],0.2077,0.430
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,cts,setup,ss_100C_1v60,265,0.0314,0.2309,0.2683,u_colscan.bp_wr_data[5]$_SDFF_PP0_/D,0.2077,0.430
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,cts,setup,ss_100C_1v60,262,-0.0857,0.1005,0.3387,m_res_tdata[0],0.2077,0.430
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,cts,setup,ss_100C_1v60,249,0.1034,0.2777,0.3170,u_cg_hough.u_gate/GATE,0.2077,0.430
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,cts,hold,ff_n40C_1v95,265,0.0177,0.0495,0.1355,u_dp.moved[20][16]$_DFFE_PP_/SCD,0.0686,0.130
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,cts,hold,ff_n40C_1v95,261,0.0180,0.0567,0.1504,u_vhist.a_byte[1]$_SDFF_PP0_/SCD,0.0686,0.130
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,cts,hold,ff_n40C_1v95,288,0.0258,0.0980,0.1980,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0686,0.130
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,cts,hold,ff_n40C_1v95,253,0.0176,0.0382,0.1842,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0686,0.130
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,grt,setup,ss_100C_1v60,220,-0.0288,0.1105,0.3632,m_res_tdata[6],0.0390,0.170
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,grt,setup,ss_100C_1v60,233,0.0397,0.1453,0.1707,u_uhist.clockgate$_4/GATE,0.0390,0.170
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,grt,setup,ss_100C_1v60,237,0.0283,0.1325,0.1614,u_packer.section[1]$_SDFFE_PP0P_/D,0.0390,0.170
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,grt,setup,ss_100C_1v60,208,0.0351,0.1223,0.2074,u_vhist.clockgate$_1/GATE,0.0390,0.170
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,grt,hold,ff_n40C_1v95,232,0.0023,0.0141,0.0529,u_uhist.image_older[13]$_DFF_P_/D,0.0262,0.050
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,grt,hold,ff_n40C_1v95,236,0.0013,0.0238,0.0585,u_vhist.a_byte[1]$_SDFF_PP0_/SCD,0.0262,0.050
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,grt,hold,ff_n40C_1v95,249,0.0050,0.0361,0.0757,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0262,0.050
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,grt,hold,ff_n40C_1v95,236,-0.0024,0.0161,0.0451,u_hough.count_high[25][7]$_SDFF_PP0_/SCD,0.0262,0.050
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[0],0.0000,0.000
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,u_cg_colscan.u_gate/GATE,0.0000,0.000
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[0],0.0000,0.000
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[13],0.0000,0.000
8f2d8f26,build/sources/margin_table,make build/sources/margin_table/source.txt at f148ef2,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_bp.rd_data[9]$_DFFE_PP_/SCD,0.0000,0.000
0754cce8,build/sources/margin_low,make build/sources/margin_low/source.txt at f148ef2,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.bp_wr_data[27]$_SDFF_PP0_/SCD,0.0000,0.000
7de76617,build/sources/margin_mid,make build/sources/margin_mid/source.txt at f148ef2,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_dp.best_cost[0]$_SDFFE_PP1P_/SCD,0.0000,0.000
fc3195fe,build/sources/margin_high,make build/sources/margin_high/source.txt at f148ef2,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_bp.rd_data[16]$_DFFE_PP_/SCD,0.0000,0.000
