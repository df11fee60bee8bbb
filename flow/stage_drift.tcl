# Slack of every timing endpoint of a finished layout, as one stage's timing would see it

set corner $::env(DRIFT_CORNER)
set lib_corners [list $corner]
source [file join [file dirname [info script]] layout_setup.tcl]
read_db $::env(DRIFT_DB)

# Placement timed ideal clocks; later stages time the tree, and the SDC then counts port
# budgets from its mean arrival
set view $::env(DRIFT_VIEW)
if {$view ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(DRIFT_SDC)
if {$view ne "place"} {
  set_propagated_clock [all_clocks]
}
source [file join $flow_dir layer_rc.tcl]

switch -glob $view {
  place -
  cts {
    estimate_parasitics -placement
  }
  grt -
  stage {
    # The global routes that the database keeps as its guides. On a final database (grt) they
    # are the global-route stage's own, after the long nets' move, and those that the later
    # repair rounds routed again; on the stage's own database (stage) they are what that stage
    # and the detailed-route stage timed. A global route run on a routed database routes no net
    # (release 1.2's view ran one, which timed these same guides, with the antenna diodes taken
    # off their nets), so the grt view is the stage's timing on the finished netlist.
    estimate_parasitics -global_routing
  }
  spef:* {
    read_spef [string range $view 5 end]
  }
  default {
    error "stage_drift: unknown view '$view'"
  }
}

# Every endpoint with a constrained path, setup at the slow corner and hold at the fast one
set check [expr {[string match ff* $corner] ? "hold" : "setup"}]
set delay [expr {$check eq "hold" ? "min" : "max"}]
set out [open $::env(DRIFT_OUT) w]
puts $out "check\tcorner\tendpoint\tslack_ns"
set written 0
foreach endpoint [sta::endpoints] {
  set slack [get_property $endpoint slack_$delay]
  if {abs($slack) > 1e6} continue
  puts $out [format "%s\t%s\t%s\t%.4f" $check $corner [get_full_name $endpoint] $slack]
  incr written
}
close $out

# Paths to trace arc by arc: one 'from to' pair a line, each reported in full with its clocks
if {[info exists ::env(DRIFT_TRACE)] && $::env(DRIFT_TRACE) ne ""} {
  set in [open $::env(DRIFT_TRACE)]
  set pairs [split [string trim [read $in]] "\n"]
  close $in
  set trace $::env(DRIFT_TRACE_OUT)
  file delete $trace
  set pins [dict create]
  foreach endpoint [sta::endpoints] {
    dict set pins [get_full_name $endpoint] $endpoint
  }
  foreach pair $pairs {
    lassign $pair from to
    if {![dict exists $pins $to]} {
      error "stage_drift: no endpoint $to"
    }
    set pin [dict get $pins $to]
    set ends [find_timing_paths -from [get_ports $from] -to $pin -path_delay $delay]
    if {![llength $ends]} {
      error "stage_drift: no path from $from to $to"
    }
    report_checks -from [get_ports $from] -to $pin -path_delay $delay -format full_clock_expanded \
      -fields {slew capacitance input_pins nets fanout} -digits 5 -no_line_splits >> $trace

    # The data path's nets: held to the long nets' layers or not, and their wire by layer in the
    # database's global routes and, where it has them, its detailed routes
    set nets {}
    foreach point [get_property [lindex $ends 0] points] {
      set net [get_nets -quiet -of_objects [get_property $point pin]]
      if {$net ne "" && [get_full_name $net] ni $nets} {
        lappend nets [get_full_name $net]
      }
    }
    set long [long_nets $::env(LONG_NET_LENGTH)]
    set out [open $trace.nets w]
    puts $out "net\theld"
    foreach net $nets {
      puts $out "$net\t[expr {$net in $long}]"
    }
    close $out
    set routed [expr {[ord::get_db_block] ne "NULL" && [llength [[[ord::get_db_block] findNet [lindex $nets end]] getWire]] \
      && [[[ord::get_db_block] findNet [lindex $nets end]] getWire] ne "NULL"}]
    report_wire_length -net [get_nets $nets] -global_route {*}[expr {$routed ? "-detailed_route" : ""}] \
      -verbose -file $trace.wires
  }
}
if {$written == 0} {
  error "stage_drift: no constrained endpoints"
}
puts "stage_drift: $view at $corner, $written endpoints, $check worst\
  [sta::time_sta_ui [sta::worst_slack_cmd $delay]] ns"
