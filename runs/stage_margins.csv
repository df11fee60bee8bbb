layout,folder,source,stage,check,corner,population,drift_mean_ns,drift_statistic_ns,drift_max_ns,worst_endpoint,guard_ns,margin_ns
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,place,setup,ss_100C_1v60,268,0.2543,0.5745,0.7254,m_res_tdata[10],0.3977,1.140
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,place,setup,ss_100C_1v60,282,0.2182,0.6785,1.0159,m_res_tdata[9],0.3977,1.140
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,place,setup,ss_100C_1v60,345,0.4260,0.9339,1.1923,u_uhist.saturated$_SDFF_PP0_/D,0.3977,1.140
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,place,setup,ss_100C_1v60,312,0.3170,0.7434,0.9031,u_uhist.a_read[3]$_SDFF_PP0_/D,0.3977,1.140
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,place,hold,ff_n40C_1v95,384,0.0388,0.1589,0.2067,u_regs.cfg_obst_min[6]$_SDFFE_PP0P_/D,0.0210,0.200
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,place,hold,ff_n40C_1v95,393,0.0578,0.1774,0.2850,u_dp.moved[0][17]$_DFFE_PP_/SCD,0.0210,0.200
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,place,hold,ff_n40C_1v95,383,0.0360,0.1671,0.2006,u_regs.second_response$_SDFF_PP0_/D,0.0210,0.200
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,place,hold,ff_n40C_1v95,383,0.0379,0.1729,0.2044,u_regs.cfg_obst_min[6]$_SDFFE_PP0P_/D,0.0210,0.200
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,cts,setup,ss_100C_1v60,266,-0.0183,0.2290,0.3613,m_res_tdata[10],0.2679,0.590
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,cts,setup,ss_100C_1v60,262,-0.0237,0.2276,0.5418,m_res_tdata[9],0.2679,0.590
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,cts,setup,ss_100C_1v60,291,0.1189,0.4292,0.6376,u_uhist.saturated$_SDFF_PP0_/D,0.2679,0.590
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,cts,setup,ss_100C_1v60,293,0.0903,0.3701,0.4706,u_uhist.a_read[3]$_SDFF_PP0_/D,0.2679,0.590
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,cts,hold,ff_n40C_1v95,272,0.0080,0.0313,0.0615,u_vhist.c_clear$_SDFF_PP0_/SCD,0.0168,0.050
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,cts,hold,ff_n40C_1v95,280,0.0158,0.0422,0.1463,u_dp.moved[2][14]$_DFFE_PP_/SCD,0.0168,0.050
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,cts,hold,ff_n40C_1v95,260,0.0069,0.0294,0.0480,u_regs.cfg_line_min[8]$_SDFFE_PP1P_/D,0.0168,0.050
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,cts,hold,ff_n40C_1v95,265,0.0087,0.0283,0.0448,u_regs.cfg_conf_min[6]$_SDFFE_PP0P_/D,0.0168,0.050
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,grt,setup,ss_100C_1v60,227,-0.0325,0.0421,0.1397,m_res_tdata[10],0.0441,0.100
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,grt,setup,ss_100C_1v60,221,-0.0316,0.0398,0.3146,m_res_tdata[1],0.0441,0.100
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,grt,setup,ss_100C_1v60,222,-0.0139,0.0760,0.1617,u_dp.bp_rd_addr[0]$_SDFF_PP0_/D,0.0441,0.100
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,grt,setup,ss_100C_1v60,232,-0.0228,0.0474,0.1372,u_dp.data_cost[30][8]$_DFFE_PP_/D,0.0441,0.100
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,grt,hold,ff_n40C_1v95,261,-0.0026,0.0133,0.0226,u_dp.moved[51][17]$_DFFE_PP_/SCD,0.0101,0.030
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,grt,hold,ff_n40C_1v95,255,-0.0038,0.0197,0.0770,u_dp.moved[2][14]$_DFFE_PP_/SCD,0.0101,0.030
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,grt,hold,ff_n40C_1v95,261,-0.0019,0.0147,0.0348,u_seq.frame_short_line$_SDFFE_PP0P_/SCD,0.0101,0.030
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,grt,hold,ff_n40C_1v95,256,-0.0060,0.0105,0.0212,u_dp.prior[0][9]$_DFF_P_/SCD,0.0101,0.030
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[10],0.0291,0.040
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[0],0.0291,0.040
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,u_cg_colscan.u_gate/GATE,0.0291,0.040
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,drt,setup,ss_100C_1v60,237,-0.0466,0.0221,0.0407,m_res_tvalid,0.0291,0.040
c28ae869,build/sources/margin_table,make build/sources/margin_table/source.txt at a9f9c87,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_bp.rd_data[4]$_DFFE_PP_/SCD,0.0125,0.020
0f7729ed,build/sources/margin_low,make build/sources/margin_low/source.txt at a9f9c87,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.reach_row[46][6]$_DFFE_PP_/SCD,0.0125,0.020
9fe930ea,build/sources/margin_mid,make build/sources/margin_mid/source.txt at a9f9c87,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.bp_rd_addr[8]$_SDFFE_PP0P_/SCD,0.0125,0.020
95284453,build/sources/margin_high,make build/sources/margin_high/source.txt at a9f9c87,drt,hold,ff_n40C_1v95,224,0.0022,0.0095,0.0143,u_colscan.reach_row[37][1]$_DFFE_PP_/SCD,0.0125,0.020
