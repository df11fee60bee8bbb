run,corner,measure,value,target
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,delay_within_10,0.312,>= 0.95
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,delay_within_20,0.536,
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,delay_median,0.997,
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,delay_p05,0.625,
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,delay_p95,1.760,
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,delay_within_10,0.288,>= 0.95
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,delay_within_20,0.580,
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,delay_median,1.032,
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,delay_p05,0.650,
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,delay_p95,1.815,
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,setup_slack_estimated_ns,1.363,
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,setup_slack_extracted_ns,1.359,
layout 4fd1be25 (measured at f7b4a17+changes),ss_100C_1v60,setup_slack_difference_ns,0.004,<= 0.15
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,hold_slack_estimated_ns,0.058,
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,hold_slack_extracted_ns,0.053,
layout 4fd1be25 (measured at f7b4a17+changes),ff_n40C_1v95,hold_slack_difference_ns,0.005,<= 0.15
