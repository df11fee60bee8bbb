layout,corner,nets,measure,value,target
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,count,500,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,delay_within,0.230,>= 0.95
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,delay_within_2x,0.414,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,delay_median,1.188,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,delay_p05,0.747,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,delay_p95,1.981,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,signal,count,478,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,signal,delay_within,0.241,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,signal,delay_within_2x,0.433,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,signal,delay_median,1.162,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,signal,delay_p05,0.743,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,signal,delay_p95,1.932,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,clock,count,22,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,clock,delay_within,0.000,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,clock,delay_within_2x,0.000,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,clock,delay_median,1.921,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,clock,delay_p05,1.557,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,clock,delay_p95,2.128,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,by_extraction,count,500,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,by_extraction,delay_within,0.242,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,by_extraction,delay_within_2x,0.498,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,by_extraction,delay_median,0.859,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,by_extraction,delay_p05,0.599,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,by_extraction,delay_p95,1.447,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,all,count,500,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,all,delay_within,0.194,>= 0.95
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,all,delay_within_2x,0.384,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,all,delay_median,1.218,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,all,delay_p05,0.730,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,all,delay_p95,2.135,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,signal,count,476,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,signal,delay_within,0.204,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,signal,delay_within_2x,0.403,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,signal,delay_median,1.188,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,signal,delay_p05,0.721,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,signal,delay_p95,2.081,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,clock,count,24,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,clock,delay_within,0.000,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,clock,delay_within_2x,0.000,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,clock,delay_median,2.044,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,clock,delay_p05,1.658,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,clock,delay_p95,2.474,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,by_extraction,count,500,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,by_extraction,delay_within,0.234,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,by_extraction,delay_within_2x,0.464,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,by_extraction,delay_median,0.875,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,by_extraction,delay_p05,0.577,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,by_extraction,delay_p95,1.507,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,worst path,setup_slack_estimated_ns,1.370,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,worst path,setup_slack_extracted_ns,1.204,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,worst path,setup_slack_difference_ns,0.166,<= 0.15
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,worst path,hold_slack_estimated_ns,0.074,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,worst path,hold_slack_extracted_ns,0.093,
"layout 091ca76b (build/layout), measured at c69a045",ff_n40C_1v95,worst path,hold_slack_difference_ns,-0.019,<= 0.15
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_li1_global_um,0,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_li1_detailed_um,0,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met1_global_um,16539,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met1_detailed_um,8688,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met2_global_um,10930,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met2_detailed_um,7080,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met3_global_um,146170,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met3_detailed_um,143772,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met4_global_um,51957,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met4_detailed_um,55047,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met5_global_um,0,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,wire_met5_detailed_um,0,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,thin_share_moved_over_10pt,0.132,
"layout 091ca76b (build/layout), measured at c69a045",ss_100C_1v60,all,thin_share_moved_over_20pt,0.104,
