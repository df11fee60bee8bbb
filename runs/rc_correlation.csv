run,corner,measure,value,target
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,delay_within_10,0.190,>= 0.95
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,delay_within_20,0.394,
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,delay_median,0.808,
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,delay_p05,0.513,
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,delay_p95,1.643,
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,delay_within_10,0.112,>= 0.95
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,delay_within_20,0.272,
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,delay_median,0.719,
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,delay_p05,0.455,
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,delay_p95,1.394,
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,setup_slack_estimated_ns,0.839,
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,setup_slack_extracted_ns,1.123,
layout e34d79dd (measured at 1c0d376),ss_100C_1v60,setup_slack_difference_ns,-0.284,<= 0.15
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,hold_slack_estimated_ns,0.044,
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,hold_slack_extracted_ns,0.024,
layout e34d79dd (measured at 1c0d376),ff_n40C_1v95,hold_slack_difference_ns,0.020,<= 0.15
