# ECO 1 database: the patched DEF with the changed nets' routes, checked, extracted and timed at
# the patched endpoints

set lib_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] layout_setup.tcl]
set out_dir $::env(ECO1_DIR)
read_def [file join $out_dir spliced.def]
set block [ord::get_db_block]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source [file join $flow_dir via_resistance.tcl]

check_placement
set antenna_nets [check_antennas -report_file [file join $out_dir antenna_eco1.rpt]]
if {$antenna_nets != 0} {
  error "eco1: $antenna_nets nets break the antenna rule"
}

# Timing of the patched endpoints on their extracted routes
foreach corner $lib_corners rules {max min} {
  extract_parasitics -ext_model_file [file join $::env(RCX_RULES_DIR) rules.openrcx.sky130A.$rules.calibre]
  set spef [file join $out_dir eco1_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
}
set endpoints [get_pins -of_objects [get_nets {eco1_pix_valid_d eco1_rdata8_d eco1_rdata9_d}] \
  -filter "direction == input"]
report_checks -path_delay max -corner ss_100C_1v60 -through $endpoints -group_path_count 3 \
  -format full_clock_expanded
report_checks -path_delay min -corner ff_n40C_1v95 -through $endpoints -group_path_count 3 \
  -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach pin $endpoints {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco1: %s setup %.3f ns, hold %.3f ns" [get_full_name $pin] $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "eco1: [get_full_name $pin] misses timing"
  }
}
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "eco1: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations over the design" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        $slew $capacitance]
if {$slew > 0 || $capacitance > 0} {
  error "eco1: slew or capacitance limits are broken"
}

report_design_area
write_db [file join $out_dir final.odb]
write_def [file join $out_dir final.def]
