# Functional ECO 1 on the released routed database: a beat of disparity bin 0 is no longer
# counted, and INFO[15:8] reads 0x02 (interface version 2). With ECO1_PLAN set, the script only
# finds the objects, chooses the sites and prints the plan.

set lib_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] layout_setup.tcl]
read_db $::env(ECO1_START)
set block [ord::get_db_block]
set plan_only [expr {[info exists ::env(ECO1_PLAN)] && $::env(ECO1_PLAN) ne "0"}]
set out_dir $::env(ECO1_DIR)
file mkdir $out_dir

# Queries
# Each query must match exactly one object, so that a renamed or duplicated register stops the
# ECO instead of patching the wrong cell.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc register_cell {register} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [plain_name [$inst getName]]
    if {($name eq $register || [string first "$register\$" $name] == 0)
        && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: query for register $register matched [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [plain_name [$inst getName]]/$pin has no net"
  }
  return [$iterm getNet]
}

# The buffer that an input port drives, which must be a plain non-inverting buffer
proc port_buffer {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: query for port $port matched no port"
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    error "eco1: port $port drives [llength $loads] pins, not one buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} {
    error "eco1: port $port drives [[$buffer getMaster] getName], not a buffer"
  }
  return $buffer
}

proc output_net {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  if {[llength $outputs] != 1} {
    error "eco1: [plain_name [$inst getName]] has [llength $outputs] output nets, not one"
  }
  return [lindex $outputs 0]
}

set pix_valid [register_cell u_intake.pix_valid]
set rdata8 [register_cell {u_regs.s_axil_rdata[8]}]
set rdata9 [register_cell {u_regs.s_axil_rdata[9]}]
set arready [register_cell u_regs.s_axil_arready]
foreach bit {1 2 3 4 5 6} {
  set bin_register($bit) [register_cell "u_intake.in_data\[$bit\]"]
  set bin_bit($bit) [pin_net $bin_register($bit) Q]
}
foreach bit {2 3 4 5 6 7} {
  set address_buffer($bit) [port_buffer "s_axil_araddr\[$bit\]"]
  set address($bit) [output_net $address_buffer($bit)]
}
set arvalid_buffer [port_buffer s_axil_arvalid]
set arvalid [output_net $arvalid_buffer]
set pix_valid_d [pin_net $pix_valid D]
set rdata8_d [pin_net $rdata8 D]
set rdata9_d [pin_net $rdata9 D]
set arready_q [pin_net $arready Q]

# Patch
# Cell, master, the cells whose centre it goes nearest, and input pin to net; a net given as a
# name is a new one. Bits 1 to 4 and 6 of the bin are registered about 640 um south of
# pix_valid, and bit 5 beside it, so the OR of the five far bits is made next to them and sent
# north on one net from a strong driver.
set patch [list \
  eco1_bin_low sky130_fd_sc_hd__or3_1 [list $bin_register(1) $bin_register(2) $bin_register(3)] \
    [list A $bin_bit(1) B $bin_bit(2) C $bin_bit(3) X eco1_bin_low] \
  eco1_bin_far sky130_fd_sc_hd__or3_4 [list $bin_register(1) $bin_register(2) $bin_register(3) \
      $bin_register(4) $bin_register(6)] \
    [list A eco1_bin_low B $bin_bit(4) C $bin_bit(6) X eco1_bin_far] \
  eco1_pix_valid sky130_fd_sc_hd__o21a_1 [list $pix_valid] \
    [list A1 eco1_bin_far A2 $bin_bit(5) B1 $pix_valid_d X eco1_pix_valid_d] \
  eco1_info_address sky130_fd_sc_hd__and4bb_1 [list $address_buffer(7) $address_buffer(6) \
      $address_buffer(5) $address_buffer(3) $rdata8 $rdata9] \
    [list A_N $address(7) B_N $address(6) C $address(5) D $address(3) X eco1_info_address] \
  eco1_info_read sky130_fd_sc_hd__and4b_1 [list $address_buffer(4) $address_buffer(2) $arvalid_buffer \
      $arready $rdata8 $rdata9] \
    [list A_N $address(4) B $address(2) C $arvalid D $arready_q X eco1_info_read] \
  eco1_rdata8 sky130_fd_sc_hd__a21boi_1 [list $rdata8] \
    [list A1 eco1_info_address A2 eco1_info_read B1_N $rdata8_d Y eco1_rdata8_d] \
  eco1_rdata9 sky130_fd_sc_hd__a31o_1 [list $rdata9] \
    [list A1 eco1_info_address A2 eco1_info_read A3 $rdata8_d B1 $rdata9_d X eco1_rdata9_d]]

# The registers' D pins move to the new nets
set rewired [list $pix_valid eco1_pix_valid_d $rdata8 eco1_rdata8_d $rdata9 eco1_rdata9_d]

# Free sites
# A new cell goes on the run of fill cells nearest its register, so that no released cell
# moves. The fill_1 cells on both sides of a tie cell keep its npc spacing and are not taken.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_orient([$row_box yMin]) [$row getOrient]
  set row_start([$row_box yMin]) [$row_box xMin]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

array set fills {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match FILLER_* $name] || [string match FILLER_tie_* $name]} continue
  set box [$inst getBBox]
  lappend fills([$box yMin]) [list [$box xMin] [$box xMax] $name]
}
foreach y [array names fills] {
  set fills($y) [lsort -integer -index 0 $fills($y)]
}

proc fill_runs {y} {
  set runs {}
  set run {}
  foreach fill $::fills($y) {
    if {[llength $run] > 0 && [lindex $fill 0] == [lindex $run 1]} {
      lset run 1 [lindex $fill 1]
      lset run 2 [concat [lindex $run 2] [list $fill]]
    } else {
      if {[llength $run] > 0} {
        lappend runs $run
      }
      set run [list [lindex $fill 0] [lindex $fill 1] [list $fill]]
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# The site nearest the target on a run of fill within 60 um in x and in y, as x y cost and the
# fill cells it covers
proc free_site {width target_x target_y} {
  set best {}
  set reach [dbu 60]
  foreach y [array names ::fills] {
    set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {$dy > $reach} continue
    foreach run [fill_runs $y] {
      lassign $run run_start run_end run_fills
      if {$run_end - $run_start < $width} continue
      set offset [expr {$::row_start($y) % $::site_width}]
      set x [expr {round(double($target_x - $width / 2 - $offset) / $::site_width) * $::site_width + $offset}]
      set x [expr {min(max($x, $run_start), $run_end - $width)}]
      set dx [expr {abs($x + $width / 2 - $target_x)}]
      if {$dx > $reach} continue
      set cost [expr {$dx + $dy}]
      if {[llength $best] == 0 || $cost < [lindex $best 2]} {
        set covered {}
        foreach fill $run_fills {
          if {[lindex $fill 1] > $x && [lindex $fill 0] < $x + $width} {
            lappend covered $fill
          }
        }
        set best [list $x $y $cost $covered]
      }
    }
  }
  if {[llength $best] == 0} {
    error "eco1: no run of fill within 60 um of ([microns $target_x], [microns $target_y])"
  }
  return $best
}

# Gaps left beside a new cell get fill again, widest cells first
set fill_masters {}
foreach name {decap_12 decap_8 decap_6 decap_4 decap_3 fill_2 fill_1} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  lappend fill_masters [list [expr {[$master getWidth] / $site_width}] $master]
}

proc gap_fill {start end y} {
  set cells {}
  set x $start
  while {$x < $end} {
    set sites [expr {($end - $x) / $::site_width}]
    foreach entry $::fill_masters {
      lassign $entry width master
      if {$width <= $sites} break
    }
    lappend cells [list $x $master]
    set x [expr {$x + $width * $::site_width}]
  }
  return $cells
}

set removed_fills {}
set added_fills [dict create]
set fill_count 0
set sites {}
foreach {name master_name anchors pins} $patch {
  set master [[ord::get_db] findMaster $master_name]
  set target_x 0
  set target_y 0
  foreach anchor $anchors {
    set box [$anchor getBBox]
    set target_x [expr {$target_x + ([$box xMin] + [$box xMax]) / 2}]
    set target_y [expr {$target_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set target_x [expr {$target_x / [llength $anchors]}]
  set target_y [expr {$target_y / [llength $anchors]}]
  lassign [free_site [$master getWidth] $target_x $target_y] x y cost covered
  set left [lindex $covered 0 0]
  set right [lindex $covered end 1]
  set gaps [concat [gap_fill $left $x $y] [gap_fill [expr {$x + [$master getWidth]}] $right $y]]
  dict set sites $name [list $master $x $y]

  # The chosen fill leaves the free list, and the new fill joins it. New fill that a later cell
  # takes again is never made.
  set taken 0
  set retaken 0
  foreach fill $covered {
    if {[dict exists $added_fills [lindex $fill 2]]} {
      set added_fills [dict remove $added_fills [lindex $fill 2]]
      incr retaken
    } else {
      lappend removed_fills [lindex $fill 2]
      incr taken
    }
  }
  set kept {}
  foreach fill $fills($y) {
    if {[lsearch -exact $covered $fill] < 0} {
      lappend kept $fill
    }
  }
  foreach gap $gaps {
    lassign $gap gap_x gap_master
    set gap_name FILLER_eco1_[incr fill_count]
    dict set added_fills $gap_name [list $gap_x $y $gap_master]
    lappend kept [list $gap_x [expr {$gap_x + [$gap_master getWidth]}] $gap_name]
  }
  set fills($y) [lsort -integer -index 0 $kept]
  puts [format "eco1: %s (%s) at (%.2f, %.2f) %s, %.1f um from the centre of its %d neighbours, on %d released and %d new fill cells, %d new fill" \
          $name $master_name [microns $x] [microns $y] $row_orient($y) [microns $cost] \
          [llength $anchors] $taken $retaken [llength $gaps]]
}

# Nets whose pins change: every existing net in the patch, and the new ones
set changed_nets {}
foreach {name master_name anchors pins} $patch {
  foreach {pin net} $pins {
    if {[string match eco1_* $net]} {
      set net_name $net
    } else {
      set net_name [plain_name [$net getName]]
    }
    if {[lsearch -exact $changed_nets $net_name] < 0} {
      lappend changed_nets $net_name
    }
  }
}
set new_nets [llength [lsearch -all -glob $changed_nets eco1_*]]
puts "eco1: plan: [expr {[llength $patch] / 4}] logic cells added, [llength $removed_fills] fill cells\
  removed, [dict size $added_fills] fill cells added, 0 cells moved"
puts "eco1: plan: [llength $changed_nets] nets rerouted ($new_nets new, [expr {[llength $changed_nets] - $new_nets}]\
  with new or changed pins): [join $changed_nets {, }]"
puts "eco1: plan: fill removed: [join $removed_fills {, }]"
set out [open [file join $out_dir plan.tsv] w]
puts $out "kind\tname"
foreach name $removed_fills {
  puts $out "fill_removed\t$name"
}
foreach net $changed_nets {
  puts $out "net\t$net"
}
close $out
if {$plan_only} {
  exit
}

# Timing and routing state of the release
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]
source [file join $flow_dir via_resistance.tcl]
global_route -start_incremental

# Fill out, new fill in
foreach name $removed_fills {
  odb::dbInst_destroy [$block findInst $name]
}
proc place_new {name master x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $::row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
dict for {name entry} $added_fills {
  lassign $entry x y master
  place_new $name $master $x $y
}

# Cells and nets
foreach {name master_name anchors pins} $patch {
  lassign [dict get $sites $name] master x y
  place_new $name $master $x $y
}
foreach net $changed_nets {
  if {[string match eco1_* $net]} {
    odb::dbNet_create $block $net
  }
}
foreach {name master_name anchors pins} $patch {
  set inst [$block findInst $name]
  foreach {pin net} $pins {
    if {[string match eco1_* $net]} {
      set net [$block findNet $net]
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach {register net} $rewired {
  set iterm [$register findITerm D]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

# Supplies of the new cells
global_connect
foreach {name master_name anchors pins} $patch {
  foreach {pin supply} {VPWR vccd1 VPB vccd1 VGND vssd1 VNB vssd1} {
    set net [[[$block findInst $name] findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      error "eco1: $name/$pin is not on $supply"
    }
  }
}
check_placement

# Routes of the changed nets only
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name is missing after the edit"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
routing_hook
global_route -end_incremental
detailed_route -output_drc [file join $out_dir drc_eco1.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::route_options
check_antennas -report_file [file join $out_dir antenna_eco1.rpt]

# Timing of the patched endpoints on their extracted routes
foreach corner $lib_corners rules {max min} {
  extract_parasitics -ext_model_file [file join $::env(RCX_RULES_DIR) rules.openrcx.sky130A.$rules.calibre]
  set spef [file join $out_dir eco1_$corner.spef]
  write_spef $spef
  read_spef -corner $corner $spef
}
set endpoints [get_pins -of_objects [get_nets {eco1_pix_valid_d eco1_rdata8_d eco1_rdata9_d}] -filter "direction == input"]
report_checks -path_delay max -corner ss_100C_1v60 -through $endpoints -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -corner ff_n40C_1v95 -through $endpoints -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach pin $endpoints {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts [format "eco1: %s setup %.3f ns, hold %.3f ns" [get_full_name $pin] $setup $hold]
  if {$setup < 0 || $hold < 0} {
    error "eco1: [get_full_name $pin] misses timing"
  }
}
puts [format "eco1: setup %.3f ns, hold %.3f ns over the design" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

report_design_area
write_db [file join $out_dir final.odb]
write_def [file join $out_dir final.def]

