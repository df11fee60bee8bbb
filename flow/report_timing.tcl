# Timing of the repaired placement at the slow corner, by the functional constraints

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 7_repair

read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3
report_checks -path_delay max -group_path_count 1000 -slack_max 0 -format end
