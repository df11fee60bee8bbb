# Timing of one layout stage at one corner, by the functional constraints, as sign-off reads it.
#
# Writes reports/STAGE_CORNER.rpt and reports/slack_STAGE_CORNER.tsv. The .tsv has a header line
# and then one line per endpoint, tab-separated: check (setup or hold), corner, endpoint pin, slack
# in ns. It holds the 200 worst endpoints of setup at the slow corner, or of hold at the fast one,
# worst first. nets_STAGE.tsv, written with REPORT_NETS=1 at the slow corner, has a header line
# and one line per net: net, wire delay in ns (the largest from the driver to a load), wire
# capacitance in pF; the 500 nets of largest wire delay, largest first.

set lib_corners [list $::env(REPORT_CORNER)]
source [file join [file dirname [info script]] layout_setup.tcl]

set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set parasitics $::env(REPORT_PARASITICS)
set reports [file join $results reports]
file mkdir $reports
read_db $::env(REPORT_DB)

# Stages from the clock tree on time propagated clocks, and the SDC then counts port budgets from
# the tree's mean arrival
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
source [file join $flow_dir layer_rc.tcl]

set rules [dict get {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom} $corner]
switch -glob $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extraction {
    extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$rules.calibre
    set spef [file join $reports ${stage}_$corner.spef]
    write_spef $spef
    read_spef $spef
  }
  spef:* {
    read_spef [string range $parasitics 5 end]
  }
  default {
    error "report_stage: unknown parasitics '$parasitics'"
  }
}

set check [expr {[string match ff* $corner] ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]

# Worst endpoints
set ends [find_timing_paths -path_delay $delay -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path_end $ends {
  lappend rows [list [get_full_name [[$path_end vertex] pin]] [sta::time_sta_ui [$path_end slack]]]
}
set rows [lrange [lsort -real -index 1 $rows] 0 199]
if {[llength $rows] == 0} {
  error "report_stage: no $check paths found"
}
set out [open [file join $reports slack_${stage}_$corner.tsv] w]
puts $out "check\tcorner\tendpoint\tslack_ns"
foreach row $rows {
  puts $out [format "%s\t%s\t%s\t%.4f" $check $corner {*}$row]
}
close $out

# Nets of the longest wire delay
if {[info exists ::env(REPORT_NETS)] && $::env(REPORT_NETS)} {
  set nets {}
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set worst 0.0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      foreach edge [get_timing_edges -from $driver -to $load] {
        set worst [expr {max($worst, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      }
    }
    lappend nets [list [get_full_name $net] $worst]
  }
  set out [open [file join $results nets_$stage.tsv] w]
  puts $out "net\twire_delay_ns\twire_cap_pf"
  foreach row [lrange [lsort -real -decreasing -index 1 $nets] 0 499] {
    lassign $row name worst
    set wire_cap [get_property [get_nets $name] wire_capacitance]
    puts $out [format "%s\t%.4f\t%.5f" $name $worst $wire_cap]
  }
  close $out
}

# Readable report
set report [open [file join $reports ${stage}_$corner.rpt] w]
puts $report "stage $stage, corner $corner, parasitics $parasitics"
close $report
set report_file [file join $reports ${stage}_$corner.rpt]
proc report_to {command} {
  with_output_to_variable text $command
  set out [open $::report_file a]
  puts $out $text
  close $out
}
report_to {report_worst_slack -max}
report_to {report_worst_slack -min}
report_to {report_tns}
if {$stage ne "place"} {
  report_to {report_clock_skew}
  report_to {report_clock_latency}
}
report_to {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to [list report_checks -path_delay $delay -group_path_count 3 -fields {fanout capacitance slew}]
report_to [list report_checks -path_delay $delay -group_path_count 100 -slack_max 0 -format end]
puts "$stage $corner: $check worst [lindex $rows 0 1] ns at [lindex $rows 0 0]"
