# Global placement, timing driven, with the large units held to their budget regions

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 4_scan
load_timing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Unit budgets. The voter and the DP hold three quarters of the cells and both read V, so each
# gets its own stretch of the band: the voter over the west V column, the DP over the east V
# column and the middle column, the scanner and packer over the east U column and the strip.
# The band over the west U column and the windows over the middle of each cluster stay open for
# the histogram pipelines, the intake and the register file.
set block [ord::get_db_block]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
lassign [find_macros {*u_vhist*u_bank0*u_macro *u_vhist*u_bank1*u_macro *u_vhist*u_bank2*u_macro
                      *u_uhist*u_bank0*u_macro *u_uhist*u_bank1*u_macro}] \
  v_west v_east v_north u_west u_east
set band_y1 [expr {[[$v_west getBBox] yMax] + [dbu $halo_y]}]
set band_y2 [expr {[[$v_north getBBox] yMin] - [dbu $halo_y]}]

proc budget {name patterns x1 x2} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $::band_y1 $x2 $::band_y2
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "budget: $count cells of $patterns in $name"
}

budget voter {u_hough.*} [[$v_west getBBox] xMin] [[$v_west getBBox] xMax]
# The DP's stretch reaches into the west U column only where the middle column is too narrow
# to hold it at the placement density, as on a shorter outline
set dp_area 0
foreach inst [$block getInsts] {
  if {[string match u_dp.* [$inst getName]]} {
    set master [$inst getMaster]
    incr dp_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set dp_x1 [[$v_east getBBox] xMin]
set dp_width [expr {round($dp_area / $::env(PLACE_DENSITY) / ($band_y2 - $band_y1))}]
set dp_x2 [expr {min(max([[$u_west getBBox] xMin], $dp_x1 + $dp_width), [[$u_west getBBox] xMax])}]
budget dp {u_dp.*} $dp_x1 $dp_x2
budget scanner {u_colscan.* u_packer.*} [[$u_east getBBox] xMin] [[[ord::get_db_block] getCoreArea] xMax]

# Read-data registers
# dout1 may drive only 27.6 fF, so each read-data flop is put against its pin before the placer
# runs and held there (FIRM), and its net is kept free of buffers. Left to the placer, the flops
# drifted up to 400 um toward the bank select and the nets took buffer chains. Held flops can't
# be resized, so they get the strongest twin now for the long wire to the bank select.
set strong_flop [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_4]
set site_w [dbu 0.46]
set flop_room [dbu 11.5]
array set taken {}
foreach row [$block getRows] {
  set taken([[$row getBBox] yMin]) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# Row segment at y that holds x, or else the one that starts just east of it
proc row_at {x y} {
  set best NULL
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y || $y >= [$box yMax] || [$box xMax] <= $x} continue
    if {[$box xMin] <= $x} {
      return $row
    }
    if {[$box xMin] - $x < [dbu 10] && ($best eq "NULL" || [$box xMin] < [[$best getBBox] xMin])} {
      set best $row
    }
  }
  return $best
}

# First free span of flop_room in the row at y, scanning from x by whole sites in the given
# directions
proc free_x {x y steps} {
  set row [row_at $x $y]
  if {$row eq "NULL"} {
    return ""
  }
  set box [$row getBBox]
  set origin [$box xMin]
  set x0 [expr {$origin + (max($x - $origin, 0) / $::site_w) * $::site_w}]
  foreach step $steps {
    set x1 [expr {$x0 + $step * $::site_w}]
    set x2 [expr {$x1 + $::flop_room}]
    if {$x1 < [$box xMin] || $x2 > [$box xMax]} continue
    set clear 1
    foreach span $::taken([$box yMin]) {
      if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $row $x1]
    }
  }
  return ""
}

set centred {0}
set eastward {}
for {set i 1} {$i <= 24} {incr i} {
  lappend centred $i -$i
  lappend eastward $i
}
set row_h [dbu 2.72]
set read_flops 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $sram_master} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match {dout1\[*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    set flop [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match *__sdf* [[$flop getMaster] getName]]} {
      error "[$net getName] from [$macro getName] does not drive a lone read-data flop"
    }
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set half [expr {$flop_room / 2}]
    if {abs($py - [$box yMax]) < [dbu 2]} {
      set x [expr {$px - $half}]
      set spots {}
      for {set k 0} {$k < 3} {incr k} {
        lappend spots $x [expr {[$box yMax] + [dbu $halo_y] + $row_h / 2 + $k * $row_h}] $centred
      }
    } elseif {abs($py - [$box yMin]) < [dbu 2]} {
      set x [expr {$px - $half}]
      set spots {}
      for {set k 0} {$k < 3} {incr k} {
        lappend spots $x [expr {[$box yMin] - [dbu $halo_y] - $row_h / 2 - $k * $row_h}] $centred
      }
    } elseif {abs($px - [$box xMax]) < [dbu 2]} {
      set x [expr {[$box xMax] + [dbu $halo_x]}]
      set spots [list $x $py [concat 0 $eastward] $x [expr {$py + $row_h}] [concat 0 $eastward] \
                   $x [expr {$py - $row_h}] [concat 0 $eastward]]
    } else {
      error "dout1 pin of [$macro getName] is on no edge that faces the rows"
    }
    set found ""
    foreach {x y steps} $spots {
      set found [free_x $x $y $steps]
      if {$found ne ""} break
    }
    if {$found eq ""} {
      error "no room for [$flop getName] beside its dout1 pin"
    }
    lassign $found row x
    $flop swapMaster $strong_flop
    set row_box [$row getBBox]
    $flop setOrient [$row getOrient]
    $flop setLocation [expr {$x + ($flop_room - [[$flop getMaster] getWidth]) / 2 / $site_w * $site_w}] \
      [$row_box yMin]
    $flop setPlacementStatus FIRM
    $net setDoNotTouch 1
    lappend taken([$row_box yMin]) [list $x [expr {$x + $flop_room}]]
    incr read_flops
  }
}
puts "placement: $read_flops read-data flops against their dout1 pins"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 5_place 1
