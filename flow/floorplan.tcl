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

# Cell area after the scan swap, in all and for the units with rows of their own
set cell_area 0.0
array set unit_area {voter 0.0 dp 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set twin [$db findMaster [regsub {__(e?df)} [$master getName] {__s\1}]]
  if {$twin ne "NULL" && $twin ne $master} {
    set master $twin
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match u_hough.* [$inst getName]]} {
    set unit_area(voter) [expr {$unit_area(voter) + $area}]
  } elseif {[string match u_dp.* [$inst getName]]} {
    set unit_area(dp) [expr {$unit_area(dp) + $area}]
  }
}

# Geometry in microns
set core_margin 5.0
set channel 40.0
set cluster_gap 60.0
set read_gap 60.0
set east_margin 40.0
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set gcell 6.9
set gcell_offset 0.8
set aspect 3.0
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]

# Every SRAM top edge sits 0.8 um above a gcell line, where such columns routed best
proc gcell_top {top} {
  set k [expr {round(($top - $::gcell_offset) / $::gcell)}]
  return [expr {$k * $::gcell + $::gcell_offset}]
}

proc snap_site {x {way ceil}} {
  set sites [expr {($x - $::core_margin) / $::site_w}]
  set sites [expr {$way eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {$::core_margin + $::site_w * $sites}]
}

proc union_area {rects} {
  set xs {}
  foreach r $rects {
    lappend xs [lindex $r 0] [lindex $r 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xl [lindex $xs $i]
    set xh [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach r $rects {
      lassign $r rx1 ry1 rx2 ry2
      if {$rx1 <= $xl && $rx2 >= $xh} {
        lappend spans [list $ry1 $ry2]
      }
    }
    set covered 0.0
    set top -1e9
    foreach s [lsort -real -index 0 $spans] {
      lassign $s y1 y2
      if {$y1 > $top} {
        set covered [expr {$covered + $y2 - $y1}]
        set top $y2
      } elseif {$y2 > $top} {
        set covered [expr {$covered + $y2 - $top}]
        set top $y2
      }
    }
    set area [expr {$area + ($xh - $xl) * $covered}]
  }
  return $area
}

set south_top [gcell_top [expr {$channel + $macro_h}]]
set south_y [expr {$south_top - $macro_h}]
set band_step [expr {$gcell - fmod($macro_h, $gcell)}]

# Grow the band until the cells fill no more than the target, and the voter and the DP fit
# their stretches of the band at the placement density. The middle column widens the die to
# 3:1, but never below a cluster gap, so a small netlist gets a longer outline.
for {set n 0} {$n < 200} {incr n} {
  set band [expr {$band_step + $gcell * (10 + $n)}]
  set north_y [expr {$south_top + $band}]
  set north_top [expr {$north_y + $macro_h}]
  set rows [expr {int(ceil(($north_top + $channel - 2 * $core_margin) / $row_h))}]
  set die_h [expr {2 * $core_margin + $rows * $row_h}]
  set fixed_w [expr {$channel + $macro_h + $read_gap + 4 * $macro_w + 2 * $cluster_gap + $east_margin}]
  set sites [expr {round((max($aspect * $die_h, $fixed_w + $cluster_gap) - 2 * $core_margin) / $site_w)}]
  set die_w [expr {2 * $core_margin + $sites * $site_w}]

  set bp_x [snap_site $channel]
  set v_west [snap_site [expr {$bp_x + $macro_h + $read_gap}]]
  set v_east [snap_site [expr {$v_west + $macro_w + $cluster_gap}]]
  set u_east [snap_site [expr {$die_w - $east_margin - $macro_w}] floor]
  set u_west [snap_site [expr {$u_east - $cluster_gap - $macro_w}] floor]
  set middle [expr {$u_west - $v_east - $macro_w}]
  set bp_y [expr {[gcell_top [expr {($south_top + $north_y + $macro_w) / 2.0}]] - $macro_w}]

  set macros {}
  foreach x [list $v_west $v_east $u_west $u_east] {
    lappend macros [list $x $south_y [expr {$x + $macro_w}] $south_top]
    lappend macros [list $x $north_y [expr {$x + $macro_w}] $north_top]
  }
  lappend macros [list $bp_x $bp_y [expr {$bp_x + $macro_h}] [expr {$bp_y + $macro_w}]]

  # Routing-only channels: write ports to the die edge, and the gaps inside each cluster
  set core_top [expr {$die_h - $core_margin}]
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
  lappend channels [list $core_margin [expr {$bp_y - $halo_y}] [expr {$bp_x - $halo_x}] \
                      [expr {$bp_y + $macro_w + $halo_y}]]

  set keepouts $channels
  foreach m $macros {
    lassign $m x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] \
                        [expr {$x2 + $halo_x}] [expr {$y2 + $halo_y}]]
  }
  set core_area [expr {($die_w - 2 * $core_margin) * ($die_h - 2 * $core_margin)}]
  set placeable [expr {$core_area - [union_area $keepouts]}]
  set utilisation [expr {$cell_area / $placeable}]
  set rows_h [expr {$band - 2 * $halo_y}]
  set voter_density [expr {$unit_area(voter) / ($macro_w * $rows_h)}]
  set dp_density [expr {$unit_area(dp) / (($u_west + $macro_w - $v_east) * $rows_h)}]
  if {$utilisation <= $target && max($voter_density, $dp_density) <= $::env(PLACE_DENSITY)} break
}
if {$n == 200} {
  error "no band up to [format %.0f $band] um holds the cells"
}

puts [format "floorplan: cells %.0f um2, placeable %.0f um2, utilisation %.1f%%" \
        $cell_area $placeable [expr {100 * $utilisation}]]
puts [format "floorplan: voter %.0f um2 at %.2f, DP %.0f um2 at %.2f in their rows" \
        $unit_area(voter) $voter_density $unit_area(dp) $dp_density]
puts [format "floorplan: die %.2f x %.2f um (%.2f:1), band %.2f um, middle column %.2f um" \
        $die_w $die_h [expr {$die_w / $die_h}] $band $middle]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# South row R0 and north row MX, so every dout1 faces the band
set banks [find_macros {*u_vhist*u_bank0*u_macro *u_vhist*u_bank1*u_macro
                        *u_vhist*u_bank2*u_macro *u_vhist*u_bank3*u_macro
                        *u_uhist*u_bank0*u_macro *u_uhist*u_bank1*u_macro
                        *u_uhist*u_bank2*u_macro *u_uhist*u_bank3*u_macro}]
set spots [list \
  [list $v_west $south_y R0] [list $v_east $south_y R0] \
  [list $v_west $north_y MX] [list $v_east $north_y MX] \
  [list $u_west $south_y R0] [list $u_east $south_y R0] \
  [list $u_west $north_y MX] [list $u_east $north_y MX]]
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

# Ports about the middle column: stream, clock and scan south, results and registers north.
# A side with more pins than the middle column holds spreads over the channels beside it.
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

save_stage 1_floorplan
