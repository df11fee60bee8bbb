layout,folder,measured_at,stage,check,corner,population,drift_statistic_ns,drift_max_ns,worst_endpoint,margin_ns,table_layouts,verdict
8b60696c,build/layout,f2e4576,place,setup,ss_100C_1v60,303,0.5338,0.7682,m_res_tdata[31],0.890,0754cce8 7de76617 8f2d8f26 fc3195fe,PASS
8b60696c,build/layout,f2e4576,place,hold,ff_n40C_1v95,388,0.1633,0.1808,u_regs.s_axil_awready$_SDFF_PP0_/D,0.230,0754cce8 7de76617 8f2d8f26 fc3195fe,PASS
8b60696c,build/layout,f2e4576,cts,setup,ss_100C_1v60,295,0.2633,0.3478,m_res_tdata[31],0.430,0754cce8 7de76617 8f2d8f26 fc3195fe,PASS
8b60696c,build/layout,f2e4576,cts,hold,ff_n40C_1v95,249,0.0421,0.0556,u_uhist.image_older[14]$_DFF_P_/SCD,0.130,0754cce8 7de76617 8f2d8f26 fc3195fe,PASS
8b60696c,build/layout,f2e4576,grt,setup,ss_100C_1v60,217,0.1897,0.2199,u_dp.write_data[27]$_SDFF_PP0_/D,0.170,0754cce8 7de76617 8f2d8f26 fc3195fe,FAIL
8b60696c,build/layout,f2e4576,grt,hold,ff_n40C_1v95,240,0.0183,0.0311,u_vhist.u_bank3.rd_data[23]$_DFFE_PP_/SCD,0.050,0754cce8 7de76617 8f2d8f26 fc3195fe,PASS
8b60696c,build/layout,f2e4576,drt,setup,ss_100C_1v60,200,0.0000,0.0000,m_res_tdata[0],0.000,0754cce8 7de76617 8f2d8f26 fc3195fe,PASS
8b60696c,build/layout,f2e4576,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,u_colscan.bp_rd_en$_SDFFE_PP0P_/SCD,0.000,0754cce8 7de76617 8f2d8f26 fc3195fe,PASS
