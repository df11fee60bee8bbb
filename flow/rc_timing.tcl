# Wire delay of every net, and slack at listed endpoints, of one database at one corner

set corner $::env(RC_CORNER)
set lib_corners [list $corner]
source [file join [file dirname [info script]] layout_setup.tcl]
read_db $::env(RC_DB)

# Timed as the stage reports time a routed stage
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir layer_rc.tcl]

# A trial table in place of the estimates' own, with the wire resistance scaled
if {[info exists ::env(RC_TABLE)] && $::env(RC_TABLE) ne ""} {
  source $::env(RC_TABLE)
  set scale $::env(RC_R_SCALE)
  dict for {layer values} [dict get $layer_rc [dict get $corner_rules $corner]] {
    lassign $values resistance capacitance
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance $capacitance
  }
}

set parasitics $::env(RC_PARASITICS)
switch -glob $parasitics {
  global_routing {
    estimate_parasitics -global_routing
  }
  spef:* {
    read_spef [string range $parasitics 5 end]
  }
  default {
    error "rc_timing: unknown parasitics '$parasitics'"
  }
}

set check [expr {[string match ff* $corner] ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
puts "rc_timing: $corner, $parasitics, $check worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]] ns"

# Nets with one driver: the largest wire delay from the driver to a load, the wire capacitance
# and the pins, by which later steps' changes are told
set out [open $::env(RC_NETS) w]
puts $out "net\twire_delay_ns\twire_cap_pf\tdriver\tloads"
set written 0
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  set worst 0.0
  foreach load $loads {
    foreach edge [get_timing_edges -from $driver -to $load] {
      set worst [expr {max($worst, [get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
    }
  }
  set names [lsort [lmap load $loads {get_full_name $load}]]
  puts $out [format "%s\t%.5f\t%.6f\t%s\t%s" [get_full_name $net] $worst \
    [get_property $net wire_capacitance] [get_full_name $driver] [join $names " "]]
  incr written
}
close $out
puts "rc_timing: $written nets in $::env(RC_NETS)"

# Worst path
if {[info exists ::env(RC_WORST)] && $::env(RC_WORST) ne ""} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  set out [open $::env(RC_WORST) w]
  puts $out "check\tcorner\tendpoint\tslack_ns"
  puts $out [format "%s\t%s\t%s\t%.4f" $check $corner [get_full_name [[$path_end vertex] pin]] \
    [sta::time_sta_ui [$path_end slack]]]
  close $out
}

# Slack of each listed endpoint, the worst over its paths
if {[info exists ::env(RC_ENDPOINTS)] && $::env(RC_ENDPOINTS) ne ""} {
  set in [open $::env(RC_ENDPOINTS)]
  set out [open $::env(RC_SLACKS) w]
  puts $out "check\tcorner\tendpoint\tslack_ns"
  set written 0
  foreach name [split [string trim [read $in]] "\n"] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports -quiet $name]
    }
    if {[llength $pin] != 1} {
      puts $out [format "%s\t%s\t%s\t%s" $check $corner $name missing]
      continue
    }
    set slack [get_property $pin slack_$delay]
    puts $out [format "%s\t%s\t%s\t%.4f" $check $corner $name $slack]
    incr written
  }
  close $in
  close $out
  puts "rc_timing: $written endpoints in $::env(RC_SLACKS)"
}
