# Repair on extracted parasitics of a routed database, incremental route of the nets it touched,
# then fill. The flow runs it on the routed stage with OpenRCX's parasitics for the last
# violations, and again on the final database with sign-off's where a sign-off run has left them.

set lib_corners {ss_100C_1v60 ff_n40C_1v95}
source [file join [file dirname [info script]] layout_setup.tcl]
foreach {name value} [list ECO_FROM 11_route ECO_TO final ECO_SPEF_DIR [file join $results parasitics_route]] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
open_stage $::env(ECO_FROM)
source [file join $flow_dir via_resistance.tcl]
set ::clock_tree_built 1
load_timing
set_propagated_clock [all_clocks]

# Sign-off's own extraction read slews up to 4% over this flow's, so limits are judged and
# repaired here against a tighter slew limit than the SDC's
set_max_transition $::env(ECO_MAX_SLEW) [current_design]

set block [ord::get_db_block]
routing_hook
set target $::env(ECO_TO)
set reports [file join $results reports]
file mkdir $reports

# Parasitics of each corner: a SPEF from the given folder where there is one, else the kit's
# rules for that corner on the routed wires
foreach corner $lib_corners rules {max min} {
  set spef [file join $::env(ECO_SPEF_DIR) $corner.spef]
  if {$::env(ECO_SPEF_DIR) eq "" || ![file exists $spef]} {
    extract_parasitics -ext_model_file [file join $::env(RCX_RULES_DIR) rules.openrcx.sky130A.$rules.calibre]
    set spef [file join $reports ${target}_$corner.spef]
    write_spef $spef
  }
  puts "eco: $corner parasitics from $spef"
  read_spef -corner $corner $spef
  set judged($corner) $spef
}

# The routed stage's margins: what extraction after these rounds may still take off
source $::env(STAGE_MARGINS)
set setup_margin $stage_margin(drt,setup)
set hold_margin $stage_margin(drt,hold)

proc report_state {} {
  set ::setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set ::hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
          $::setup $::hold $slew $capacitance]
  return [expr {$::setup >= $::setup_margin && $::hold >= $::hold_margin && $slew == 0 && $capacitance == 0}]
}

# Fill and decap cells out, to make room
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fill and decap cells taken out"

# Trees balanced on the extracted figure. The tree stage balances the mean register arrivals of
# clk and axil_clk on placement estimates, which priced the large clk tree's leaf wire low: the
# routed clk tree came out about 0.26 ns later. Balance buffers are added at the earlier tree's
# root, or taken off the later one's, by the delay of one buffer as extracted, and are routed in
# the first round.
set balance_moves 0
if {$::env(ECO_BALANCE)} {
  set slow [lindex $lib_corners 0]
  set balance_step 0.0
  set balance_buffers {}
  foreach inst [$block getInsts] {
    if {[string match *_balance* [$inst getName]]} {
      lappend balance_buffers [$inst getName]
    }
  }
  if {[llength $balance_buffers] > 0} {
    set probe [lindex $balance_buffers 0]
    foreach edge [get_timing_edges -from [get_pins $probe/A] -to [get_pins $probe/X]] {
      set balance_step [expr {max($balance_step, [get_property $edge delay_max_rise])}]
    }
  }
  set clock_gap [expr {[mean_clock_arrival clk $slow] - [mean_clock_arrival axil_clk $slow]}]
  if {$balance_step > 0} {
    set balance_moves [expr {round(abs($clock_gap) / $balance_step)}]
  }
  puts [format "eco: clk %.3f ns after axil_clk at %s, %d balance steps of %.3f ns" \
          $clock_gap $slow $balance_moves $balance_step]
}

proc balance_trees {gap moves} {
  set early [expr {$gap > 0 ? "axil_clk" : "clk"}]
  set late [expr {$gap > 0 ? "clk" : "axil_clk"}]
  set removable {}
  foreach name $::balance_buffers {
    if {[string match ${late}_balance* $name]} {
      lappend removable $name
    }
  }
  for {set i 0} {$i < $moves} {incr i} {
    if {[llength $removable] > 0} {
      set cells [get_cells [lindex $removable end]]
      if {[llength $cells] != 1} {
        error "balance buffer [lindex $removable end] not found"
      }
      remove_buffers $cells
      set removable [lrange $removable 0 end-1]
      puts "eco: one balance buffer off the $late tree"
    } else {
      add_balance_buffer $early ${early}_balance_eco
      puts "eco: one balance buffer at the $early root"
    }
  }
}

# Rounds of repair and incremental route, each judged on the parasitics of its own wires
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {[report_state] && !($round == 1 && $balance_moves > 0)} {
    puts "eco: nothing to repair"
    break
  }

  # Cells as they stand, to find what the repair changes
  array unset before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # A wider margin on slew touched hundreds of nets, and their new routes lost 1.4 ns of setup in
  # three rounds. Timing is repaired only where it fails, since the repair otherwise resizes
  # cells all over for area.
  global_route -start_incremental
  if {$round == 1 && $balance_moves > 0} {
    balance_trees $clock_gap $balance_moves
  }
  repair_design -cap_margin $::env(ECO_CAP_MARGIN)
  if {$setup < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < $hold_margin} {
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $hold_margin
    set_dont_use $::env(HOLD_CELLS)
  }

  # Only new and resized cells move in legalization, and tie cells, so that they keep their room
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists before($name)] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex $before($name) 1] eq $master && $master ne "sky130_fd_sc_hd__conb_1"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  legalize
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Nets on new, moved or resized cells lose their wires and are routed again
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![info exists before($name)]
          || $before($name) ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        odb::dbWire_destroy [$net getWire]
        incr touched
        break
      }
    }
  }
  puts "eco: round $round, $touched nets routed again"
  routing_hook
  global_route -end_incremental

  detailed_route -output_drc [file join $reports drc_$target.rpt] \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$::route_options
  check_antennas -report_file [file join $reports antenna_$target.rpt]

  foreach corner $lib_corners rules {max min} {
    extract_parasitics -ext_model_file [file join $::env(RCX_RULES_DIR) rules.openrcx.sky130A.$rules.calibre]
    set spef [file join $reports ${target}_round${round}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
    set judged($corner) $spef
  }
  if {$round == $::env(ECO_ROUNDS)} {
    report_state
  }
}

# The parasitics that the last judgement read, for the detailed-route row of the stage margins
set out [open [file join $reports ${target}_judged.tsv] w]
foreach corner $lib_corners {
  puts $out "$corner\t$judged($corner)"
}
close $out

# Rows filled with decap cells where they fit. The site kept free on each side of a tie cell
# takes a fill_1, which has no npc, since decap cells carry npc as other cells do.
set fill_1 [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set site [$fill_1 getWidth]
set tie_fills 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set box [$inst getBBox]
  set row_box ""
  foreach row [$block getRows] {
    set candidate [$row getBBox]
    if {[$candidate yMin] == [$box yMin] && [$candidate xMin] <= [$box xMin]
        && [$box xMax] <= [$candidate xMax]} {
      set row_box $candidate
    }
  }
  foreach x [list [expr {[$box xMin] - $site}] [$box xMax]] {
    if {$row_box eq "" || $x < [$row_box xMin] || $x + $site > [$row_box xMax]} continue
    set fill [odb::dbInst_create $block $fill_1 FILLER_tie_[incr tie_fills]]
    $fill setOrient [$inst getOrient]
    $fill setLocation $x [$box yMin]
    $fill setPlacementStatus PLACED
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

report_design_area
save_stage $target 1
