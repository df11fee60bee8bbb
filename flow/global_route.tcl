# Global route on met1 to met4, timing repair on the routes' parasitics, antenna repair

set lib_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 9_1_spares
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports [file join $results reports]
file mkdir $reports

# A non-default rule on a clock net broke global routing during repair (GRT-0183), so no net
# keeps one
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Each move of the long nets' wire reports its gcell usage before and after it
set held_dir [file join $reports held_routes]
file delete -force $held_dir
measure_route_tracks
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
routing_hook
global_route -congestion_report_file [file join $reports congestion_grt.rpt] -verbose
hold_route_layers

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Timing repair on the global routes, to the global-route stage's margins
source $::env(STAGE_MARGINS)
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $stage_margin(grt,setup)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $stage_margin(grt,hold)
set_dont_use $::env(HOLD_CELLS)
legalize
routing_hook
global_route -end_incremental -congestion_report_file [file join $reports congestion_repair.rpt]
hold_route_layers

# Antennas, with the SRAM's run-time LEF that gives its inputs a gate area
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30

# Diodes and rerouted nets add load, so limits are repaired once more
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
legalize
routing_hook
global_route -end_incremental
hold_route_layers
check_antennas -report_file [file join $reports antenna_grt.rpt]

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3

save_stage 10_grt 1
