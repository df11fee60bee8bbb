# Setup repair of the legal placement at the slow corner, ahead of the clock tree

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 7_repair
load_timing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Setup to the placement stage's margin, the drift that extraction may still take off
source $::env(STAGE_MARGINS)
repair_design
repair_timing -setup -setup_margin $stage_margin(place,setup)
legalize

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}

save_stage 8_place_timing 1
