layout,folder,measured_at,stage,check,corner,drift_max_ns,worst_endpoint,margin_ns,table_layouts,verdict
091ca76b,build/layout,c69a045,place,setup,ss_100C_1v60,1.1105,u_packer.issued[1]$_SDFFE_PP0P_/D,1.230,4e8852f6 59863571 dda68b35,PASS
091ca76b,build/layout,c69a045,place,hold,ff_n40C_1v95,0.0819,u_dp.cost[1][6]$_DFFE_PP_/SCD,0.170,4e8852f6 59863571 dda68b35,PASS
091ca76b,build/layout,c69a045,cts,setup,ss_100C_1v60,0.6989,u_packer.index[2]$_SDFFE_PP0P_/D,0.950,4e8852f6 59863571 dda68b35,PASS
091ca76b,build/layout,c69a045,cts,hold,ff_n40C_1v95,0.0256,u_vhist.c_write[1]$_SDFF_PP0_/SCD,0.080,4e8852f6 59863571 dda68b35,PASS
091ca76b,build/layout,c69a045,grt,setup,ss_100C_1v60,0.1911,u_packer.queue[0][7]$_DFFE_PP_/D,0.230,4e8852f6 59863571 dda68b35,PASS
091ca76b,build/layout,c69a045,grt,hold,ff_n40C_1v95,0.0404,u_dp.moved[2][16]$_DFFE_PP_/SCD,0.130,4e8852f6 59863571 dda68b35,PASS
091ca76b,build/layout,c69a045,drt,setup,ss_100C_1v60,0.0926,u_packer.queue[0][26]$_DFFE_PP_/D,0.070,4e8852f6 59863571 dda68b35,FAIL
091ca76b,build/layout,c69a045,drt,hold,ff_n40C_1v95,0.0190,u_dp.prior[9][8]$_DFF_P_/SCD,0.080,4e8852f6 59863571 dda68b35,PASS
