layout,folder,measured_at,stage,check,corner,endpoints,drift_mean_ns,drift_p95_ns,drift_max_ns,worst_endpoint,guard_ns,margin_ns
59863571,build/lay45f,d0aa54a+changes,place,setup,ss_100C_1v60,200,0.0709,0.1847,0.3155,u_dp.cost[14][13]$_DFFE_PP_/D,0.6042,1.230
dda68b35,build/lay45g,d0aa54a+changes,place,setup,ss_100C_1v60,200,-2.3162,-0.1785,0.0163,u_dp.moved[46][16]$_DFFE_PP_/D,0.6042,1.230
4e8852f6,build/layout_run14,d0aa54a+changes,place,setup,ss_100C_1v60,200,-0.1011,0.4170,0.6205,u_dp.moved[6][17]$_DFFE_PP_/D,0.6042,1.230
59863571,build/lay45f,d0aa54a+changes,place,hold,ff_n40C_1v95,200,0.0021,0.0664,0.1200,u_vhist.u_bank3.rd_data[9]$_DFFE_PP_/SCD,0.0500,0.170
dda68b35,build/lay45g,d0aa54a+changes,place,hold,ff_n40C_1v95,200,-0.0110,0.0597,0.0700,u_regs.held_data[1]$_SDFFE_PP0P_/D,0.0500,0.170
4e8852f6,build/layout_run14,d0aa54a+changes,place,hold,ff_n40C_1v95,200,-0.0079,0.0487,0.0844,u_dp.g_state[26].g_below.took_below$_DFFE_PP_/SCD,0.0500,0.170
59863571,build/lay45f,d0aa54a+changes,cts,setup,ss_100C_1v60,200,-0.1799,-0.0385,0.1237,u_dp.cost[14][13]$_DFFE_PP_/D,0.4126,0.950
dda68b35,build/lay45g,d0aa54a+changes,cts,setup,ss_100C_1v60,200,0.0905,0.3458,0.5363,u_dp.moved[54][16]$_DFFE_PP_/D,0.4126,0.950
4e8852f6,build/layout_run14,d0aa54a+changes,cts,setup,ss_100C_1v60,200,-0.1301,0.1862,0.4458,u_dp.moved[53][16]$_DFFE_PP_/D,0.4126,0.950
59863571,build/lay45f,d0aa54a+changes,cts,hold,ff_n40C_1v95,200,-0.0282,0.0248,0.0512,u_seq.frame_move_cost[6]$_SDFFE_PP0P_/D,0.0252,0.080
dda68b35,build/lay45g,d0aa54a+changes,cts,hold,ff_n40C_1v95,200,-0.0619,0.0187,0.0274,u_regs.held_data[1]$_SDFFE_PP0P_/D,0.0252,0.080
4e8852f6,build/layout_run14,d0aa54a+changes,cts,hold,ff_n40C_1v95,200,-0.0599,0.0089,0.0260,u_dp.moved[48][12]$_DFFE_PP_/SCD,0.0252,0.080
59863571,build/lay45f,d0aa54a+changes,grt,setup,ss_100C_1v60,200,-0.0448,0.0172,0.1229,m_res_tdata[0],0.0721,0.230
dda68b35,build/lay45g,d0aa54a+changes,grt,setup,ss_100C_1v60,200,-0.0072,0.1354,0.1485,u_packer.queue[1][7]$_DFFE_PP_/D,0.0721,0.230
4e8852f6,build/layout_run14,d0aa54a+changes,grt,setup,ss_100C_1v60,200,-0.0508,0.0630,0.0764,u_packer.index[8]$_SDFFE_PP0P_/D,0.0721,0.230
59863571,build/lay45f,d0aa54a+changes,grt,hold,ff_n40C_1v95,200,-0.0044,0.0214,0.0670,u_dp.bp_wr_addr[8]$_SDFF_PP0_/SCD,0.0532,0.130
dda68b35,build/lay45g,d0aa54a+changes,grt,hold,ff_n40C_1v95,200,-0.0321,0.0088,0.0138,u_regs.cfg_vote_min[7]$_SDFFE_PP0P_/D,0.0532,0.130
4e8852f6,build/layout_run14,d0aa54a+changes,grt,hold,ff_n40C_1v95,200,-0.0033,0.0232,0.0336,u_dp.moved[36][4]$_DFFE_PP_/SCD,0.0532,0.130
59863571,build/lay45f,d0aa54a+changes,drt,setup,ss_100C_1v60,200,-0.0903,0.0310,0.0499,m_res_tlast,0.0081,0.070
dda68b35,build/lay45g,d0aa54a+changes,drt,setup,ss_100C_1v60,200,-0.0636,0.0130,0.0579,u_dp.moved[37][17]$_DFFE_PP_/D,0.0081,0.070
4e8852f6,build/layout_run14,d0aa54a+changes,drt,setup,ss_100C_1v60,200,-0.0868,0.0413,0.0580,u_packer.queue[0][3]$_DFFE_PP_/D,0.0081,0.070
59863571,build/lay45f,d0aa54a+changes,drt,hold,ff_n40C_1v95,200,0.0044,0.0158,0.0459,u_seq.frame_move_cost[6]$_SDFFE_PP0P_/D,0.0280,0.080
dda68b35,build/lay45g,d0aa54a+changes,drt,hold,ff_n40C_1v95,200,-0.0422,0.0149,0.0179,u_regs.clockgate$_25/GATE,0.0280,0.080
4e8852f6,build/layout_run14,d0aa54a+changes,drt,hold,ff_n40C_1v95,200,0.0040,0.0153,0.0224,u_vhist.c_byte_source[19]$_SDFF_PP0_/SCD,0.0280,0.080
