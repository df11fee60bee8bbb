layout,folder,source,stage,check,corner,population,drift_mean_ns,drift_statistic_ns,drift_max_ns,worst_endpoint,guard_ns,margin_ns
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,place,setup,ss_100C_1v60,320,0.2391,0.6298,0.7906,u_dp.bp_rd_addr[1]$_SDFF_PP0_/D,0.2830,0.950
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,place,setup,ss_100C_1v60,286,0.2585,0.6868,0.7152,u_packer.queue[1][1]$_DFFE_PP_/D,0.2830,0.950
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,place,setup,ss_100C_1v60,295,0.1647,0.5375,0.8337,m_res_tdata[21],0.2830,0.950
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,place,setup,ss_100C_1v60,333,0.3580,0.7945,0.8372,u_uhist.saturated$_SDFF_PP0_/D,0.2830,0.950
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,place,hold,ff_n40C_1v95,395,0.0618,0.1943,0.2085,u_dp.cost[28][16]$_DFFE_PP_/SCD,0.0179,0.210
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,place,hold,ff_n40C_1v95,391,0.0628,0.1877,0.2332,u_vhist.u_bank3.rd_data[10]$_DFFE_PP_/SCD,0.0179,0.210
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,place,hold,ff_n40C_1v95,392,0.0557,0.1795,0.2734,u_seq.frame_conf_min[3]$_SDFF_PP0_/D,0.0179,0.210
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,place,hold,ff_n40C_1v95,389,0.0642,0.1933,0.2805,u_dp.v_word[48]$_DFF_P_/D,0.0179,0.210
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,cts,setup,ss_100C_1v60,293,0.0142,0.2435,0.5792,u_vhist.clockgate$_2/GATE,0.2862,0.590
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,cts,setup,ss_100C_1v60,280,0.0128,0.3570,0.3678,u_packer.queue[0][27]$_DFFE_PP_/D,0.2862,0.590
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,cts,setup,ss_100C_1v60,281,-0.0406,0.1838,0.3517,m_res_tdata[21],0.2862,0.590
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,cts,setup,ss_100C_1v60,289,0.1467,0.4248,0.4436,u_uhist.saturated$_SDFF_PP0_/D,0.2862,0.590
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,cts,hold,ff_n40C_1v95,255,0.0200,0.0517,0.0917,u_dp.bp_wr_mask[3]$_SDFF_PP0_/SCD,0.0525,0.120
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,cts,hold,ff_n40C_1v95,268,0.0173,0.0664,0.1041,u_dp.cost[5][15]$_DFFE_PP_/SCD,0.0525,0.120
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,cts,hold,ff_n40C_1v95,258,0.0173,0.0467,0.0874,u_seq.frame_conf_min[3]$_SDFF_PP0_/D,0.0525,0.120
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,cts,hold,ff_n40C_1v95,260,0.0230,0.0912,0.1435,u_intake.pix_bank[1]$_SDFF_PP0_/SCD,0.0525,0.120
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,grt,setup,ss_100C_1v60,229,-0.0012,0.1147,0.4860,u_vhist.clockgate$_2/GATE,0.0448,0.170
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,grt,setup,ss_100C_1v60,212,0.0039,0.1118,0.1194,u_packer.queue[1][32]$_DFFE_PP_/D,0.0448,0.170
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,grt,setup,ss_100C_1v60,237,0.0202,0.1486,0.1586,u_packer.section[0]$_SDFFE_PP0P_/D,0.0448,0.170
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,grt,setup,ss_100C_1v60,213,0.0708,0.1185,0.2143,u_uhist.a_read[3]$_SDFF_PP0_/D,0.0448,0.170
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,grt,hold,ff_n40C_1v95,230,-0.0004,0.0178,0.0344,u_dp.bp_wr_mask[3]$_SDFF_PP0_/SCD,0.0143,0.040
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,grt,hold,ff_n40C_1v95,236,-0.0008,0.0220,0.0383,u_dp.bp_wr_mask[3]$_SDFF_PP0_/SCD,0.0143,0.040
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,grt,hold,ff_n40C_1v95,238,-0.0018,0.0155,0.0389,u_dp.bp_wr_mask[3]$_SDFF_PP0_/SCD,0.0143,0.040
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,grt,hold,ff_n40C_1v95,239,0.0001,0.0279,0.0806,u_dp.bp_wr_mask[3]$_SDFF_PP0_/SCD,0.0143,0.040
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[10],0.0351,0.050
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,u_cg_dp.u_gate/GATE,0.0351,0.050
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,drt,setup,ss_100C_1v60,228,-0.0650,0.0267,0.0529,m_res_tuser,0.0351,0.050
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[13],0.0351,0.050
7d7cea60,build/sources/margin_table,make build/sources/margin_table/source.txt at 637e4a0,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.bp_wr_data[22]$_SDFF_PP0_/SCD,0.0162,0.020
1e60e1b7,build/sources/margin_low,make build/sources/margin_low/source.txt at 637e4a0,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.bp_wr_data[19]$_SDFF_PP0_/SCD,0.0162,0.020
db507dc7,build/sources/margin_mid,make build/sources/margin_mid/source.txt at 637e4a0,drt,hold,ff_n40C_1v95,230,0.0035,0.0123,0.0358,u_seq.frame_conf_min[3]$_SDFF_PP0_/D,0.0162,0.020
19e38805,build/sources/margin_high,make build/sources/margin_high/source.txt at 637e4a0,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.bp_wr_data[19]$_SDFF_PP0_/SCD,0.0162,0.020
