run,stage,check,corner,endpoints,drift_mean_ns,drift_p95_ns,drift_max_ns,worst_endpoint,margin_ns
layout e34d79dd (measured at 1c0d376),place,setup,ss_100C_1v60,200,0.3105,0.6244,1.0237,u_dp.moved[0][16]$_DFFE_PP_/D,1.030
layout e34d79dd (measured at 1c0d376),place,hold,ff_n40C_1v95,200,0.0256,0.1049,0.1491,u_seq.frame_vote_min[5]$_SDFFE_PP0P_/D,0.150
layout e34d79dd (measured at 1c0d376),cts,setup,ss_100C_1v60,200,0.2301,0.5468,0.8600,u_dp.moved[17][17]$_DFFE_PP_/D,0.860
layout e34d79dd (measured at 1c0d376),cts,hold,ff_n40C_1v95,200,-0.0107,0.0525,0.1000,u_seq.frame_obst_min[4]$_SDFFE_PP0P_/D,0.100
layout e34d79dd (measured at 1c0d376),grt,setup,ss_100C_1v60,200,-0.1432,0.0178,0.4082,u_cg_dp.u_gate/GATE,0.410
layout e34d79dd (measured at 1c0d376),grt,hold,ff_n40C_1v95,200,0.0019,0.0353,0.0436,u_intake.in_last$_SDFF_PP0_/D,0.050
layout e34d79dd (measured at 1c0d376),drt,setup,ss_100C_1v60,200,-0.0989,0.0658,0.4933,u_cg_dp.u_gate/GATE,0.500
layout e34d79dd (measured at 1c0d376),drt,hold,ff_n40C_1v95,200,0.0150,0.0526,0.0574,u_seq.frame_prior_weight[3]$_SDFFE_PP0P_/D,0.060
