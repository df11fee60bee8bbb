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
foreach bit {1 2 3 4 5 6} {
  set bin_register($bit) [register_cell "u_intake.in_data\[$bit\]"]
  set bin_bit($bit) [pin_net $bin_register($bit) Q]
}
foreach bit {2 3 4 5 6 7} {
  set address_buffer($bit) [port_buffer "s_axil_araddr\[$bit\]"]
  set address($bit) [output_net $address_buffer($bit)]
}
set pix_valid_d [pin_net $pix_valid D]
set rdata8_d [pin_net $rdata8 D]
set rdata9_d [pin_net $rdata9 D]

# Patch
# Cell, master, the cells whose centre it goes nearest, and input pin to net; a net given as a
# name is a new one. Bits 1 to 4 and 6 of the bin are registered about 640 um south of
# pix_valid, and bit 5 beside it, so the OR of the five far bits is made next to them and sent
# north by a buf_12: about 150 fF of wire, on which an or3_4 gave 0.71 ns of slew at
# ss_100C_1v60. The rdata registers load only while their clock gate is open, on a taken read
# or in reset, so the INFO term needs the read address alone; in reset the old rdata[8] D is 0,
# which clears both terms.
set bin_registers [list $bin_register(1) $bin_register(2) $bin_register(3) $bin_register(4) $bin_register(6)]
set patch [list \
  eco1_bin_low sky130_fd_sc_hd__or3_1 [list $bin_register(1) $bin_register(2) $bin_register(3)] \
    [list A $bin_bit(1) B $bin_bit(2) C $bin_bit(3) X eco1_bin_low_x] \
  eco1_bin_far sky130_fd_sc_hd__or3_1 $bin_registers \
    [list A eco1_bin_low_x B $bin_bit(4) C $bin_bit(6) X eco1_bin_far_x] \
  eco1_bin_drive sky130_fd_sc_hd__buf_12 $bin_registers \
    [list A eco1_bin_far_x X eco1_bin_drive_x] \
  eco1_pix_valid sky130_fd_sc_hd__o21a_1 [list $pix_valid] \
    [list A1 eco1_bin_drive_x A2 $bin_bit(5) B1 $pix_valid_d X eco1_pix_valid_d] \
  eco1_info_address sky130_fd_sc_hd__and4bb_1 [list $address_buffer(7) $address_buffer(6) \
      $address_buffer(5) $address_buffer(3) $rdata8 $rdata9] \
    [list A_N $address(7) B_N $address(6) C $address(5) D $address(3) X eco1_info_address_x] \
  eco1_info_read sky130_fd_sc_hd__and2b_1 [list $address_buffer(4) $address_buffer(2) $rdata8 $rdata9] \
    [list A_N $address(4) B $address(2) X eco1_info_read_x] \
  eco1_rdata8 sky130_fd_sc_hd__a21boi_1 [list $rdata8] \
    [list A1 eco1_info_address_x A2 eco1_info_read_x B1_N $rdata8_d Y eco1_rdata8_d] \
  eco1_rdata9 sky130_fd_sc_hd__a31o_1 [list $rdata9] \
    [list A1 eco1_info_address_x A2 eco1_info_read_x A3 $rdata8_d B1 $rdata9_d X eco1_rdata9_d]]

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

# Signal wires on met1 over the free sites: a new cell under one would leave the router no way to
# its pins without moving a held net. Each box grows by a met1 spacing and is kept by row.
set windows {}
foreach {name master_name anchors pins} $patch {
  foreach anchor $anchors {
    set box [$anchor getBBox]
    lappend windows [list [expr {[$box xMin] - [dbu 80]}] [expr {[$box yMin] - [dbu 80]}] \
                       [expr {[$box xMax] + [dbu 80]}] [expr {[$box yMax] + [dbu 80]}]]
  }
}
proc in_windows {x0 y0 x1 y1} {
  foreach window $::windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x0 < $wx1 && $x1 > $wx0 && $y0 < $wy1 && $y1 > $wy0} {
      return 1
    }
  }
  return 0
}
array set wires {}
set met1 [[ord::get_db_tech] findLayer met1]
set clearance [dbu 0.17]
set shape [odb::new_dbShape]
set walker [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  set box [$wire getBBox]
  if {$box eq "NULL" || ![in_windows [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
  odb::dbWireShapeItr_begin $walker $wire
  while {[odb::dbWireShapeItr_next $walker $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL" || $met1 ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
    } elseif {[odb::dbShape_getTechLayer $shape] ne $met1} {
      continue
    }
    set x0 [expr {[odb::dbShape_xMin $shape] - $clearance}]
    set x1 [expr {[odb::dbShape_xMax $shape] + $clearance}]
    set y0 [expr {[odb::dbShape_yMin $shape] - $clearance}]
    set y1 [expr {[odb::dbShape_yMax $shape] + $clearance}]
    foreach y [array names fills] {
      if {$y < $y1 && $y + $row_height > $y0} {
        lappend wires($y) [list $x0 $x1]
      }
    }
  }
}

# The site nearest the target on a run of fill within 60 um in x and in y and clear of met1
# signal wires, as x y cost and the fill cells it covers
proc free_site {width target_x target_y} {
  set best {}
  set reach [dbu 60]
  foreach y [array names ::fills] {
    set dy [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {$dy > $reach} continue
    set offset [expr {$::row_start($y) % $::site_width}]
    set blocked [expr {[info exists ::wires($y)] ? $::wires($y) : {}}]
    foreach run [fill_runs $y] {
      lassign $run run_start run_end run_fills
      if {$run_end - $run_start < $width} continue

      # Stretches of the run between wires
      set stretches [list [list $run_start $run_end]]
      foreach wire $blocked {
        lassign $wire wire_start wire_end
        set next {}
        foreach stretch $stretches {
          lassign $stretch start end
          if {$wire_end <= $start || $wire_start >= $end} {
            lappend next $stretch
            continue
          }
          if {$wire_start > $start} {
            lappend next [list $start $wire_start]
          }
          if {$wire_end < $end} {
            lappend next [list $wire_end $end]
          }
        }
        set stretches $next
      }
      foreach stretch $stretches {
        lassign $stretch start end
        set first [expr {int(ceil(double($start - $offset) / $::site_width)) * $::site_width + $offset}]
        set last [expr {int(floor(double($end - $width - $offset) / $::site_width)) * $::site_width + $offset}]
        if {$first > $last} continue
        set x [expr {round(double($target_x - $width / 2 - $offset) / $::site_width) * $::site_width + $offset}]
        set x [expr {min(max($x, $first), $last)}]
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
  }
  if {[llength $best] == 0} {
    error "eco1: no run of fill clear of met1 wires within 60 um of ([microns $target_x], [microns $target_y])"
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

# Changed nets lose their wires; the router sees every other net as fixed (flow/eco1_route.tcl)
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name is missing after the edit"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set out [open [file join $out_dir changed_nets.txt] w]
puts $out [join $changed_nets \n]
close $out
write_db [file join $out_dir patched.odb]
write_def [file join $out_dir patched.def]
