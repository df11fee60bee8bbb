layout,folder,measured_at,stage,check,corner,population,drift_statistic_ns,drift_max_ns,worst_endpoint,margin_ns,table_layouts,verdict
1396393a,build/layout,d89e365,place,setup,ss_100C_1v60,292,0.7095,0.7444,u_uhist.a_bank[1]$_SDFF_PP0_/D,1.140,0f7729ed 95284453 9fe930ea c28ae869,PASS
1396393a,build/layout,d89e365,place,hold,ff_n40C_1v95,395,0.1666,0.2421,u_dp.moved[2][14]$_DFFE_PP_/SCD,0.200,0f7729ed 95284453 9fe930ea c28ae869,PASS
1396393a,build/layout,d89e365,cts,setup,ss_100C_1v60,301,0.3588,0.4214,u_uhist.a_bank[1]$_SDFF_PP0_/D,0.590,0f7729ed 95284453 9fe930ea c28ae869,PASS
1396393a,build/layout,d89e365,cts,hold,ff_n40C_1v95,240,0.0412,0.1262,u_dp.moved[2][14]$_DFFE_PP_/SCD,0.050,0f7729ed 95284453 9fe930ea c28ae869,PASS
1396393a,build/layout,d89e365,grt,setup,ss_100C_1v60,208,0.0161,0.1167,m_res_tdata[0],0.100,0f7729ed 95284453 9fe930ea c28ae869,PASS
1396393a,build/layout,d89e365,grt,hold,ff_n40C_1v95,243,0.0114,0.0302,u_vhist.u_bank2.rd_data[11]$_DFFE_PP_/SCD,0.030,0f7729ed 95284453 9fe930ea c28ae869,PASS
1396393a,build/layout,d89e365,drt,setup,ss_100C_1v60,200,0.0000,0.0000,u_packer.queue[0][5]$_DFFE_PP_/D,0.040,0f7729ed 95284453 9fe930ea c28ae869,PASS
1396393a,build/layout,d89e365,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,u_dp.moved[41][16]$_DFFE_PP_/SCD,0.020,0f7729ed 95284453 9fe930ea c28ae869,PASS
