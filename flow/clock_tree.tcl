# Clock trees for clk and axil_clk, then setup and hold repair on propagated clocks

set lib_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 8_place_timing
load_timing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Trees
# No non-default rules on the tree's nets, since repair after the tree stopped on them (ODB-0445)
# and global routing underflowed on one (GRT-0183). The hook adds the tree builder's own
# options, among them the bound on skew, without which it spends skew on timing.
set cts_options {}
if {$::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
unset_dont_use $::env(CLOCK_CELLS)
clock_tree_synthesis -buf_list $::env(CLOCK_CELLS) -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -apply_ndr none {*}$cts_options
legalize

# Port budgets now count from the trees' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_arrivals {} {
  foreach corner $::lib_corners {
    foreach clock {clk axil_clk} {
      puts [format "clock %s at %s: mean register arrival %.3f ns" $clock $corner \
              [mean_clock_arrival $clock $corner]]
    }
  }
}
report_arrivals

# Balance the trees
# Paths cross both ways between clk and axil_clk, whose edges meet at the ports, so the earlier
# tree gets clock buffers at its root until the mean register arrivals at the slow corner are
# within half a buffer's delay.
set slow [lindex $lib_corners 0]
set step_delay 0.0
for {set added 0} {$added < 40} {incr added} {
  set gap [expr {[mean_clock_arrival clk $slow] - [mean_clock_arrival axil_clk $slow]}]
  set early [expr {$gap > 0 ? "axil_clk" : "clk"}]
  if {abs($gap) <= $step_delay / 2 + 0.02} break
  set before [mean_clock_arrival $early $slow]
  add_balance_buffer $early ${early}_balance
  estimate_parasitics -placement
  set step_delay [expr {[mean_clock_arrival $early $slow] - $before}]
}
puts [format "balance: %d buffers at the root of the earlier tree, %.3f ns apart at %s" \
        $added [expr {[mean_clock_arrival clk $slow] - [mean_clock_arrival axil_clk $slow]}] $slow]
set_dont_use $::env(CLOCK_CELLS)
legalize
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_arrivals
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair to the clock-tree stage's margins
source $::env(STAGE_MARGINS)
repair_design
repair_timing -setup -setup_margin $stage_margin(cts,setup)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $stage_margin(cts,hold)
set_dont_use $::env(HOLD_CELLS)
legalize

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -group_path_count 3

save_stage 9_cts 1
