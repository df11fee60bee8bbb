layout,corner,nets,measure,value,target
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,count,500,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,delay_within,0.238,>= 0.95
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,delay_within_2x,0.480,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,delay_median,0.885,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,delay_p05,0.582,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,delay_p95,1.535,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,signal,count,485,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,signal,delay_within,0.241,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,signal,delay_within_2x,0.476,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,signal,delay_median,0.876,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,signal,delay_p05,0.582,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,signal,delay_p95,1.474,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,clock,count,15,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,clock,delay_within,0.133,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,clock,delay_within_2x,0.600,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,clock,delay_median,1.172,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,clock,delay_p05,1.009,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,clock,delay_p95,2.113,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,by_extraction,count,500,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,by_extraction,delay_within,0.132,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,by_extraction,delay_within_2x,0.284,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,by_extraction,delay_median,0.710,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,by_extraction,delay_p05,0.391,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,by_extraction,delay_p95,1.075,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,all,count,500,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,all,delay_within,0.202,>= 0.95
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,all,delay_within_2x,0.440,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,all,delay_median,0.866,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,all,delay_p05,0.542,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,all,delay_p95,1.525,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,signal,count,485,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,signal,delay_within,0.200,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,signal,delay_within_2x,0.445,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,signal,delay_median,0.856,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,signal,delay_p05,0.541,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,signal,delay_p95,1.468,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,clock,count,15,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,clock,delay_within,0.267,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,clock,delay_within_2x,0.267,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,clock,delay_median,1.243,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,clock,delay_p05,1.008,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,clock,delay_p95,1.893,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,by_extraction,count,500,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,by_extraction,delay_within,0.090,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,by_extraction,delay_within_2x,0.230,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,by_extraction,delay_median,0.663,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,by_extraction,delay_p05,0.371,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,by_extraction,delay_p95,1.032,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,worst path,setup_slack_estimated_ns,1.839,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,worst path,setup_slack_extracted_ns,1.719,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,worst path,setup_slack_difference_ns,0.120,<= 0.15
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,worst path,hold_slack_estimated_ns,0.080,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,worst path,hold_slack_extracted_ns,0.084,
"layout 72efc79b (build/layout), measured at fb2ac09",ff_n40C_1v95,worst path,hold_slack_difference_ns,-0.005,<= 0.15
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_li1_global_um,0,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_li1_detailed_um,0,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met1_global_um,9777,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met1_detailed_um,1073,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met2_global_um,711,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met2_detailed_um,640,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met3_global_um,183002,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met3_detailed_um,171150,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met4_global_um,88582,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met4_detailed_um,82492,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met5_global_um,0,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,wire_met5_detailed_um,0,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,thin_share_moved_over_10pt,0.126,
"layout 72efc79b (build/layout), measured at fb2ac09",ss_100C_1v60,all,thin_share_moved_over_20pt,0.076,
