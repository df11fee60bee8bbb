layout,corner,nets,measure,value,target
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,count,500,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,delay_within,0.142,>= 0.95
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,delay_within_2x,0.342,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,delay_median,0.790,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,delay_p05,0.517,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,delay_p95,1.507,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,signal,count,481,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,signal,delay_within,0.143,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,signal,delay_within_2x,0.345,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,signal,delay_median,0.780,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,signal,delay_p05,0.516,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,signal,delay_p95,1.475,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,clock,count,19,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,clock,delay_within,0.105,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,clock,delay_within_2x,0.263,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,clock,delay_median,1.310,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,clock,delay_p05,1.067,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,clock,delay_p95,2.389,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,by_extraction,count,500,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,by_extraction,delay_within,0.064,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,by_extraction,delay_within_2x,0.196,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,by_extraction,delay_median,0.670,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,by_extraction,delay_p05,0.381,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,by_extraction,delay_p95,1.067,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,all,count,500,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,all,delay_within,0.140,>= 0.95
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,all,delay_within_2x,0.294,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,all,delay_median,0.764,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,all,delay_p05,0.479,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,all,delay_p95,1.502,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,signal,count,482,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,signal,delay_within,0.141,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,signal,delay_within_2x,0.297,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,signal,delay_median,0.755,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,signal,delay_p05,0.478,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,signal,delay_p95,1.422,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,clock,count,18,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,clock,delay_within,0.111,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,clock,delay_within_2x,0.222,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,clock,delay_median,1.395,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,clock,delay_p05,1.034,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,clock,delay_p95,2.612,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,by_extraction,count,500,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,by_extraction,delay_within,0.052,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,by_extraction,delay_within_2x,0.134,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,by_extraction,delay_median,0.621,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,by_extraction,delay_p05,0.364,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,by_extraction,delay_p95,1.018,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,worst path,setup_slack_estimated_ns,1.840,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,worst path,setup_slack_extracted_ns,1.835,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,worst path,setup_slack_difference_ns,0.005,<= 0.15
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,worst path,hold_slack_estimated_ns,0.072,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,worst path,hold_slack_extracted_ns,0.082,
"layout 200526bd (build/layout), measured at bff6e2b",ff_n40C_1v95,worst path,hold_slack_difference_ns,-0.011,<= 0.15
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_li1_global_um,0,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_li1_detailed_um,0,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met1_global_um,12758,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met1_detailed_um,1481,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met2_global_um,925,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met2_detailed_um,951,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met3_global_um,205247,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met3_detailed_um,194406,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met4_global_um,79294,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met4_detailed_um,80226,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met5_global_um,0,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,wire_met5_detailed_um,0,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,thin_share_moved_over_10pt,0.158,
"layout 200526bd (build/layout), measured at bff6e2b",ss_100C_1v60,all,thin_share_moved_over_20pt,0.090,
