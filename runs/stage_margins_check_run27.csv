layout,folder,measured_at,stage,check,corner,population,drift_statistic_ns,drift_max_ns,worst_endpoint,margin_ns,table_layouts,verdict
81908886,build/lay27,9ac4af1,place,setup,ss_100C_1v60,303,0.7425,0.7669,u_packer.section[2]$_SDFFE_PP0P_/D,0.980,4a95133a 8b60696c abf49330 c6c46aee,PASS
81908886,build/lay27,9ac4af1,place,hold,ff_n40C_1v95,396,0.1862,0.2480,u_intake.in_data[2]$_SDFF_PP0_/D,0.240,4a95133a 8b60696c abf49330 c6c46aee,PASS
81908886,build/lay27,9ac4af1,cts,setup,ss_100C_1v60,285,0.3895,0.3989,u_packer.queue[1][8]$_DFFE_PP_/D,0.580,4a95133a 8b60696c abf49330 c6c46aee,PASS
81908886,build/lay27,9ac4af1,cts,hold,ff_n40C_1v95,293,0.0682,0.1319,u_dp.bp_wr_addr[7]$_SDFF_PP0_/SCD,0.160,4a95133a 8b60696c abf49330 c6c46aee,PASS
81908886,build/lay27,9ac4af1,grt,setup,ss_100C_1v60,221,0.0829,0.1635,m_res_tdata[3],0.280,4a95133a 8b60696c abf49330 c6c46aee,PASS
81908886,build/lay27,9ac4af1,grt,hold,ff_n40C_1v95,265,0.0383,0.0487,u_dp.v_word[42]$_DFF_P_/D,0.050,4a95133a 8b60696c abf49330 c6c46aee,PASS
81908886,build/lay27,9ac4af1,drt,setup,ss_100C_1v60,200,0.0000,0.0000,m_res_tdata[0],0.000,4a95133a 8b60696c abf49330 c6c46aee,PASS
81908886,build/lay27,9ac4af1,drt,hold,ff_n40C_1v95,200,0.0000,0.0000,u_colscan.bp_wr_data[5]$_SDFF_PP0_/SCD,0.000,4a95133a 8b60696c abf49330 c6c46aee,PASS
