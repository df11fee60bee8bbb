layout,corner,nets,measure,value,target
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,count,500,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,delay_within,0.142,>= 0.95
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,delay_within_2x,0.342,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,delay_median,0.790,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,delay_p05,0.517,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,delay_p95,1.507,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,signal,count,481,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,signal,delay_within,0.143,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,signal,delay_within_2x,0.345,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,signal,delay_median,0.780,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,signal,delay_p05,0.516,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,signal,delay_p95,1.475,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,clock,count,19,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,clock,delay_within,0.105,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,clock,delay_within_2x,0.263,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,clock,delay_median,1.310,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,clock,delay_p05,1.067,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,clock,delay_p95,2.389,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,by_extraction,count,500,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,by_extraction,delay_within,0.064,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,by_extraction,delay_within_2x,0.196,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,by_extraction,delay_median,0.670,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,by_extraction,delay_p05,0.381,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,by_extraction,delay_p95,1.067,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,all,count,500,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,all,delay_within,0.140,>= 0.95
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,all,delay_within_2x,0.294,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,all,delay_median,0.764,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,all,delay_p05,0.479,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,all,delay_p95,1.502,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,signal,count,482,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,signal,delay_within,0.141,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,signal,delay_within_2x,0.297,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,signal,delay_median,0.755,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,signal,delay_p05,0.478,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,signal,delay_p95,1.422,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,clock,count,18,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,clock,delay_within,0.111,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,clock,delay_within_2x,0.222,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,clock,delay_median,1.395,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,clock,delay_p05,1.034,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,clock,delay_p95,2.612,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,by_extraction,count,500,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,by_extraction,delay_within,0.052,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,by_extraction,delay_within_2x,0.134,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,by_extraction,delay_median,0.621,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,by_extraction,delay_p05,0.364,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,by_extraction,delay_p95,1.018,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,worst path,setup_slack_estimated_ns,1.840,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,worst path,setup_slack_extracted_ns,1.835,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,worst path,setup_slack_difference_ns,0.005,<= 0.15
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,worst path,hold_slack_estimated_ns,0.072,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,worst path,hold_slack_extracted_ns,0.082,
"layout e80b76a5 (build/layout), measured at db558f6",ff_n40C_1v95,worst path,hold_slack_difference_ns,-0.011,<= 0.15
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_li1_global_um,0,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_li1_detailed_um,0,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met1_global_um,12758,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met1_detailed_um,1481,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met2_global_um,925,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met2_detailed_um,951,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met3_global_um,205247,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met3_detailed_um,194406,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met4_global_um,79294,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met4_detailed_um,80226,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met5_global_um,0,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,wire_met5_detailed_um,0,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,thin_share_moved_over_10pt,0.158,
"layout e80b76a5 (build/layout), measured at db558f6",ss_100C_1v60,all,thin_share_moved_over_20pt,0.090,
