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
  grt {
    # Global routes made afresh on the finished netlist and placement, with the settings of the
    # global-route stage. The router ignores the detailed wires that are there.
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # A full global route leaves the pins of antenna diodes to the detailed router, and the long
    # nets' routes are read back only with every pin covered, so this view takes the diodes off
    # their nets, about 1 fF each
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $::env(DIODE_CELL)} continue
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
    }
    routing_hook
    global_route
    hold_route_layers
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
if {$written == 0} {
  error "stage_drift: no constrained endpoints"
}
puts "stage_drift: $view at $corner, $written endpoints, $check worst\
  [sta::time_sta_ui [sta::worst_slack_cmd $delay]] ns"
