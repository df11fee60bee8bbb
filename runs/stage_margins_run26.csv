layout,folder,source,stage,check,corner,population,drift_mean_ns,drift_statistic_ns,drift_max_ns,worst_endpoint,guard_ns,margin_ns
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,place,setup,ss_100C_1v60,303,0.2072,0.5338,0.7682,m_res_tdata[31],0.3621,0.980
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,place,setup,ss_100C_1v60,322,0.2528,0.6927,0.7511,u_packer.queue[0][25]$_DFFE_PP_/D,0.3621,0.980
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,place,setup,ss_100C_1v60,278,0.1389,0.4597,0.5408,u_packer.queue[0][23]$_DFFE_PP_/D,0.3621,0.980
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,place,setup,ss_100C_1v60,331,0.3203,0.7570,0.8105,u_packer.section[1]$_SDFFE_PP0P_/D,0.3621,0.980
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,place,hold,ff_n40C_1v95,388,0.0506,0.1633,0.1808,u_regs.s_axil_awready$_SDFF_PP0_/D,0.0492,0.240
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,place,hold,ff_n40C_1v95,385,0.0602,0.1766,0.3491,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0492,0.240
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,place,hold,ff_n40C_1v95,392,0.0733,0.2063,0.3332,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0492,0.240
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,place,hold,ff_n40C_1v95,392,0.0663,0.1925,0.3419,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0492,0.240
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,cts,setup,ss_100C_1v60,295,0.0129,0.2633,0.3478,m_res_tdata[31],0.3460,0.580
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,cts,setup,ss_100C_1v60,301,0.0271,0.3155,0.3387,u_packer.queue[0][25]$_DFFE_PP_/D,0.3460,0.580
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,cts,setup,ss_100C_1v60,259,-0.1119,0.0358,0.4627,m_res_tdata[18],0.3460,0.580
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,cts,setup,ss_100C_1v60,266,0.0883,0.3060,0.3281,u_packer.queue[0][23]$_DFFE_PP_/D,0.3460,0.580
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,cts,hold,ff_n40C_1v95,249,0.0156,0.0421,0.0556,u_uhist.image_older[14]$_DFF_P_/SCD,0.0823,0.160
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,cts,hold,ff_n40C_1v95,272,0.0167,0.0570,0.1702,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0823,0.160
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,cts,hold,ff_n40C_1v95,302,0.0268,0.1006,0.2016,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0823,0.160
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,cts,hold,ff_n40C_1v95,281,0.0243,0.1046,0.1891,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0823,0.160
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,grt,setup,ss_100C_1v60,217,0.0437,0.1897,0.2199,u_dp.write_data[27]$_SDFF_PP0_/D,0.1763,0.280
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,grt,setup,ss_100C_1v60,232,0.0350,0.1202,0.1308,u_packer.queue[1][5]$_DFFE_PP_/D,0.1763,0.280
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,grt,setup,ss_100C_1v60,228,-0.0039,0.0633,0.2110,m_res_tdata[12],0.1763,0.280
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,grt,setup,ss_100C_1v60,209,-0.0168,0.0391,0.0925,u_dp.moved[50][16]$_DFFE_PP_/D,0.1763,0.280
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,grt,hold,ff_n40C_1v95,240,-0.0002,0.0183,0.0311,u_vhist.u_bank3.rd_data[23]$_DFFE_PP_/SCD,0.0213,0.050
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,grt,hold,ff_n40C_1v95,240,-0.0003,0.0208,0.0613,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0213,0.050
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,grt,hold,ff_n40C_1v95,253,0.0062,0.0345,0.0725,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0213,0.050
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,grt,hold,ff_n40C_1v95,246,-0.0043,0.0169,0.0446,u_dp.moved[26][16]$_DFFE_PP_/SCD,0.0213,0.050
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[0],0.0000,0.000
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,u_cg_colscan.u_gate/GATE,0.0000,0.000
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[0],0.0000,0.000
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,drt,setup,ss_100C_1v60,200,0.0000,0.0000,0.0000,m_res_tdata[13],0.0000,0.000
8b60696c,build/sources/margin_table,make build/sources/margin_table/source.txt at f2e4576,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.bp_rd_en$_SDFFE_PP0P_/SCD,0.0000,0.000
abf49330,build/sources/margin_low,make build/sources/margin_low/source.txt at f2e4576,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_bp.rd_data[24]$_DFFE_PP_/SCD,0.0000,0.000
4a95133a,build/sources/margin_mid,make build/sources/margin_mid/source.txt at e4fe2b2,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_colscan.step[1]$_SDFFE_PP0P_/SCD,0.0000,0.000
c6c46aee,build/sources/margin_high,make build/sources/margin_high/source.txt at e4fe2b2,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,0.0000,u_bp.rd_data[15]$_DFFE_PP_/SCD,0.0000,0.000
