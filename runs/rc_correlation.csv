layout,corner,nets,measure,value,target
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,count,500,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,delay_within,0.228,>= 0.95
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,delay_within_2x,0.444,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,delay_median,0.989,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,delay_p05,0.595,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,delay_p95,1.720,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,signal,count,482,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,signal,delay_within,0.234,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,signal,delay_within_2x,0.448,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,signal,delay_median,0.977,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,signal,delay_p05,0.594,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,signal,delay_p95,1.690,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,clock,count,18,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,clock,delay_within,0.056,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,clock,delay_within_2x,0.333,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,clock,delay_median,1.259,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,clock,delay_p05,0.959,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,clock,delay_p95,1.849,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,by_extraction,count,500,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,by_extraction,delay_within,0.182,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,by_extraction,delay_within_2x,0.362,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,by_extraction,delay_median,0.768,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,by_extraction,delay_p05,0.432,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,by_extraction,delay_p95,1.347,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,all,count,500,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,all,delay_within,0.210,>= 0.95
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,all,delay_within_2x,0.418,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,all,delay_median,0.996,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,all,delay_p05,0.572,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,all,delay_p95,1.645,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,signal,count,481,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,signal,delay_within,0.214,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,signal,delay_within_2x,0.422,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,signal,delay_median,0.969,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,signal,delay_p05,0.571,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,signal,delay_p95,1.645,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,clock,count,19,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,clock,delay_within,0.105,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,clock,delay_within_2x,0.316,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,clock,delay_median,1.287,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,clock,delay_p05,0.941,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,clock,delay_p95,1.584,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,by_extraction,count,500,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,by_extraction,delay_within,0.156,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,by_extraction,delay_within_2x,0.322,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,by_extraction,delay_median,0.735,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,by_extraction,delay_p05,0.436,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,by_extraction,delay_p95,1.278,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,worst path,setup_slack_estimated_ns,1.519,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,worst path,setup_slack_extracted_ns,1.573,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,worst path,setup_slack_difference_ns,-0.053,<= 0.15
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,worst path,hold_slack_estimated_ns,0.036,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,worst path,hold_slack_extracted_ns,0.032,
"layout 0d973e98 (build/layout), measured at d89e365",ff_n40C_1v95,worst path,hold_slack_difference_ns,0.003,<= 0.15
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_li1_global_um,0,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_li1_detailed_um,0,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met1_global_um,30029,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met1_detailed_um,912,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met2_global_um,1228,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met2_detailed_um,616,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met3_global_um,189074,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met3_detailed_um,191352,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met4_global_um,87354,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met4_detailed_um,82480,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met5_global_um,0,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,wire_met5_detailed_um,0,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,thin_share_moved_over_10pt,0.316,
"layout 0d973e98 (build/layout), measured at d89e365",ss_100C_1v60,all,thin_share_moved_over_20pt,0.222,
