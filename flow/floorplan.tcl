# Floorplan: outline sized from the netlist, macro clusters, channels and pins

source [file join [file dirname [info script]] layout_setup.tcl]

read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
load_timing

set block [ord::get_db_block]
set db [ord::get_db]
set sram [$db findMaster $sram_master]
set macro_w [microns [$sram getWidth]]
set macro_h [microns [$sram getHeight]]
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w [microns [$site getWidth]]
set row_h [microns [$site getHeight]]

# Instance area after the scan swap: standard cells, with each flop as its scan twin, and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$twin ne "NULL" && $twin ne $master} {
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Geometry in microns
set core_margin 5.0
set channel 50.0
set cluster_gap 60.0
set read_gap 60.0
set west_channel 40.0
set east_strip 120.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set gcell 6.9
set gcell_offset 0.8
set aspect 3.0
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]

# Macro top edges sit 0.8 um above a gcell line, where such columns routed best
proc gcell_top {top {way round}} {
  set k [expr {($top - $::gcell_offset) / $::gcell}]
  set k [expr {$way eq "floor" ? floor($k) : round($k)}]
  return [expr {$k * $::gcell + $::gcell_offset}]
}

proc snap_site {x {way ceil}} {
  set sites [expr {($x - $::core_margin) / $::site_w}]
  set sites [expr {$way eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$::core_margin + $::site_w * $sites}]
}

# Outline: the fewest whole rows whose 3:1 die holds every instance at the target utilisation.
# A given die size (FLOORPLAN_DIE, width and height) replaces it, to rebuild an earlier outline.
set instance_area [expr {$cell_area + $macro_area}]
if {[info exists ::env(FLOORPLAN_DIE)] && $::env(FLOORPLAN_DIE) ne ""} {
  lassign $::env(FLOORPLAN_DIE) given_w given_h
  set rows [expr {round(($given_h - 2 * $core_margin) / $row_h)}]
  set sites [expr {round(($given_w - 2 * $core_margin) / $site_w)}]
  set core_h [expr {$rows * $row_h}]
  set die_h [expr {$core_h + 2 * $core_margin}]
  set core_w [expr {$sites * $site_w}]
  set utilisation [expr {$instance_area / ($core_w * $core_h)}]
  # The first floorplan's channels: 40 um from the die edge
  set channel [expr {40.0 - $core_margin}]
  puts "floorplan: die given as $given_w x $given_h um, channels of $channel um"
} else {
  # A given row count (FLOORPLAN_ROWS) keeps a released outline for a respin
  set given_rows [expr {[info exists ::env(FLOORPLAN_ROWS)] ? $::env(FLOORPLAN_ROWS) : ""}]
  set rows [expr {$given_rows ne "" ? $given_rows : int(floor(sqrt($instance_area / $target / $aspect) / $row_h))}]
  while 1 {
    set core_h [expr {$rows * $row_h}]
    set die_h [expr {$core_h + 2 * $core_margin}]
    set sites [expr {round(($aspect * $die_h - 2 * $core_margin) / $site_w)}]
    set core_w [expr {$sites * $site_w}]
    set utilisation [expr {$instance_area / ($core_w * $core_h)}]
    if {$given_rows ne "" || $utilisation <= $target} break
    incr rows
  }
}
set die_w [expr {$core_w + 2 * $core_margin}]
set core_top [expr {$die_h - $core_margin}]
set core_right [expr {$die_w - $core_margin}]

# Rows of macros against the channels at the long edges, the band between them
set south_top [gcell_top [expr {$core_margin + $channel + $macro_h}]]
set south_y [expr {$south_top - $macro_h}]
set north_top [gcell_top [expr {$core_top - $channel}] floor]
set north_y [expr {$north_top - $macro_h}]
set band [expr {$north_y - $south_top}]

# Columns west to east: BP's write channel, BP, its read-data rows, the V cluster, the middle
# column, the U cluster and the strip for the U banks' east-edge pins
set bp_x [snap_site [expr {$core_margin + $west_channel}]]
set v_west [snap_site [expr {$bp_x + $macro_h + $read_gap}]]
set v_east [snap_site [expr {$v_west + $macro_w + $cluster_gap}]]
set u_east [snap_site [expr {$core_right - $east_strip - $macro_w}] floor]
set u_west [snap_site [expr {$u_east - $cluster_gap - $macro_w}] floor]
set middle [expr {$u_west - $v_east - $macro_w}]
if {$middle < $cluster_gap || $band < 4 * $gcell} {
  error [format "a %.0f x %.0f um core leaves a %.0f um middle column and a %.0f um band" \
           $core_w $core_h $middle $band]
}
set bp_y [expr {[gcell_top [expr {($south_top + $north_y + $macro_w) / 2.0}]] - $macro_w}]

# Routing-only channels: write ports to the die edge, the gaps inside each cluster where both
# banks' port-0 pins face, the strip east of the U banks, and BP's write side
set channels {}
foreach x [list $v_west $u_west] {
  set x1 [expr {$x - $halo_x}]
  set x2 [expr {$x + 2 * $macro_w + $cluster_gap + $halo_x}]
  lappend channels [list $x1 $core_margin $x2 [expr {$south_y - $halo_y}]]
  lappend channels [list $x1 [expr {$north_top + $halo_y}] $x2 $core_top]
  set gx1 [expr {$x + $macro_w + $halo_x}]
  set gx2 [expr {$x + $macro_w + $cluster_gap - $halo_x}]
  lappend channels [list $gx1 [expr {$south_y - $halo_y}] $gx2 [expr {$south_top + $halo_y}]]
  lappend channels [list $gx1 [expr {$north_y - $halo_y}] $gx2 [expr {$north_top + $halo_y}]]
}
set ex1 [expr {$u_east + $macro_w + $halo_x}]
lappend channels [list $ex1 $core_margin $core_right [expr {$south_top + $halo_y}]]
lappend channels [list $ex1 [expr {$north_y - $halo_y}] $core_right $core_top]
lappend channels [list $core_margin [expr {$bp_y - $halo_y}] [expr {$bp_x - $halo_x}] \
                    [expr {$bp_y + $macro_w + $halo_y}]]

puts [format "floorplan: cells %.0f um2 after the scan swap, macros %.0f um2, utilisation %.2f%%" \
        $cell_area $macro_area [expr {100 * $utilisation}]]
puts [format "floorplan: die %.2f x %.2f um (%.3f:1, %.3f mm2), band %.2f um, middle column %.2f um" \
        $die_w $die_h [expr {$die_w / $die_h}] [expr {$die_w * $die_h / 1e6}] $band $middle]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# South row R0 and north row MX, so every dout1 faces the band. The west bank of each cluster is
# mirrored (MY, R180), so both banks' port-0 pins face the gap between them and the loop from
# a read-data register back to din0 runs down the gap, not around the far side of a macro.
set banks [find_macros {*u_vhist*u_bank0*u_macro *u_vhist*u_bank1*u_macro
                        *u_vhist*u_bank2*u_macro *u_vhist*u_bank3*u_macro
                        *u_uhist*u_bank0*u_macro *u_uhist*u_bank1*u_macro
                        *u_uhist*u_bank2*u_macro *u_uhist*u_bank3*u_macro}]
set spots [list \
  [list $v_west $south_y MY] [list $v_east $south_y R0] \
  [list $v_west $north_y R180] [list $v_east $north_y MX] \
  [list $u_west $south_y MY] [list $u_east $south_y R0] \
  [list $u_west $north_y R180] [list $u_east $north_y MX]]
foreach inst $banks spot $spots {
  lassign $spot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# BP turned so that dout1 faces east across the read-data rows
set bp [find_macros {*u_bp*u_macro}]
place_macro -macro_name [$bp getName] -location [list $bp_x $bp_y] -orientation R270 -exact

foreach inst [concat $banks $bp] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
          [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

# Soft blockages keep the placer out of the channels; repair buffers may still land there
foreach r $channels {
  create_blockage -region $r -soft
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Ports: a released footprint's pins where a pin file is given, else about the middle column
# The released shapes are made as they stand, since place_pin centres a shape on a grid that
# its odd-sized release shapes are not centred on.
if {$::env(PIN_FILE) ne ""} {
  source $::env(PIN_FILE)
  if {$pin_units != [$block getDbUnitsPerMicron]} {
    error "pin file in $pin_units units a micron"
  }
  foreach pin $released_pins {
    lassign $pin name layer_name x1 y1 x2 y2 status
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL" || [llength [$bterm getBPins]] > 0} {
      error "pin file: no port $name, no layer $layer_name, or the port has a pin already"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
  }
  if {[llength $released_pins] != [llength [$block getBTerms]]} {
    error "pin file: [llength $released_pins] pins for [llength [$block getBTerms]] ports"
  }
} else {
  # Stream, clock and scan south, results and registers north. A side with more pins than
  # the middle column holds spreads over the channels beside it.
  set pin_pitch [expr {2 * [microns [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch]]}]
  set centre [expr {($v_east + $macro_w + $u_west) / 2.0}]
  foreach {side patterns} {
    bottom {s_disp_* clk rst_n scan_en scan_in* scan_out*}
    top {m_res_* s_axil_* axil_clk axil_rst_n}
  } {
    set names {}
    foreach port [get_ports $patterns] {
      lappend names [get_full_name $port]
    }
    set span [expr {max($middle, 1.5 * $pin_pitch * [llength $names])}]
    set x1 [expr {round($centre - $span / 2.0)}]
    set x2 [expr {round($centre + $span / 2.0)}]
    set_io_pin_constraint -region $side:$x1-$x2 -pin_names $names
  }
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
}

save_stage 1_floorplan
