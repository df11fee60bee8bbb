# Global placement, timing driven, with the large units held to their budget regions

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 4_scan
load_timing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Unit budgets. The voter and the DP hold three quarters of the cells and both read V, so each
# gets its own stretch of the band: the voter over the west V column, the DP from the east V
# column to the west U column, the scanner and packer over the east U column. The windows over
# the middle of each cluster stay open for its histogram pipeline.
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
budget dp {u_dp.*} [[$v_east getBBox] xMin] [[$u_west getBBox] xMax]
budget scanner {u_colscan.* u_packer.*} [[$u_east getBBox] xMin] [[[ord::get_db_block] getCoreArea] xMax]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 5_place 1
