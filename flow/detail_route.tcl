# Detailed route on met1 to met4

set lib_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 10_grt
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

set reports [file join $results reports]
file mkdir $reports

# Route only a layout that is close: global routing already stops on overflow, and timing on the
# global routes must be within the floor
estimate_parasitics -global_routing
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "global routes: setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < $::env(DRT_SLACK_FLOOR) || $hold < $::env(DRT_SLACK_FLOOR)} {
  error "timing on the global routes is below $::env(DRT_SLACK_FLOOR) ns: repair it before detailed routing"
}

routing_hook
detailed_route -output_drc [file join $reports drc_route.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1 {*}$::route_options
check_antennas -report_file [file join $reports antenna_route.rpt]

report_design_area
save_stage 11_route 1
