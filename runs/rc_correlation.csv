layout,corner,nets,measure,value,target
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,count,500,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,delay_within,0.200,>= 0.95
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,delay_within_2x,0.424,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,delay_median,0.812,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,delay_p05,0.541,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,delay_p95,1.275,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,signal,count,481,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,signal,delay_within,0.202,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,signal,delay_within_2x,0.424,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,signal,delay_median,0.794,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,signal,delay_p05,0.541,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,signal,delay_p95,1.232,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,clock,count,19,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,clock,delay_within,0.158,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,clock,delay_within_2x,0.421,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,clock,delay_median,1.209,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,clock,delay_p05,0.949,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,clock,delay_p95,1.505,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,by_extraction,count,500,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,by_extraction,delay_within,0.070,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,by_extraction,delay_within_2x,0.204,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,by_extraction,delay_median,0.662,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,by_extraction,delay_p05,0.329,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,by_extraction,delay_p95,0.990,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,all,count,500,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,all,delay_within,0.182,>= 0.95
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,all,delay_within_2x,0.376,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,all,delay_median,0.780,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,all,delay_p05,0.497,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,all,delay_p95,1.287,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,signal,count,481,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,signal,delay_within,0.187,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,signal,delay_within_2x,0.378,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,signal,delay_median,0.770,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,signal,delay_p05,0.495,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,signal,delay_p95,1.248,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,clock,count,19,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,clock,delay_within,0.053,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,clock,delay_within_2x,0.316,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,clock,delay_median,1.268,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,clock,delay_p05,0.891,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,clock,delay_p95,1.535,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,by_extraction,count,500,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,by_extraction,delay_within,0.058,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,by_extraction,delay_within_2x,0.158,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,by_extraction,delay_median,0.619,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,by_extraction,delay_p05,0.322,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,by_extraction,delay_p95,0.950,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,worst path,setup_slack_estimated_ns,1.862,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,worst path,setup_slack_extracted_ns,1.759,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,worst path,setup_slack_difference_ns,0.103,<= 0.15
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,worst path,hold_slack_estimated_ns,0.094,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,worst path,hold_slack_extracted_ns,0.090,
"layout fd5ff292 (build/layout), measured at f2e4576",ff_n40C_1v95,worst path,hold_slack_difference_ns,0.005,<= 0.15
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_li1_global_um,0,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_li1_detailed_um,0,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met1_global_um,1159,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met1_detailed_um,1189,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met2_global_um,511,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met2_detailed_um,795,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met3_global_um,199134,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met3_detailed_um,183216,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met4_global_um,85684,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met4_detailed_um,81373,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met5_global_um,0,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,wire_met5_detailed_um,0,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,thin_share_moved_over_10pt,0.010,
"layout fd5ff292 (build/layout), measured at f2e4576",ss_100C_1v60,all,thin_share_moved_over_20pt,0.010,
