# Power grid: met1 rails, met4 straps over the logic, met5 straps over everything

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 2_taps

set block [ord::get_db_block]
set core_y [microns [[$block getCoreArea] yMin]]
set strap_width 1.6

add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power vccd1 -ground vssd1

# BP's met4 ring bars, turned horizontal by R270
set bp [find_macros {*u_bp*u_macro}]
foreach term {vccd1 vssd1} {
  set bars($term) {}
  foreach mpin [[[$bp getMaster] findMTerm $term] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "met4"} continue
      set rect [odb::Rect]
      $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      [$bp getTransform] apply $rect
      if {[$rect dx] > [$rect dy]} {
        lappend bars($term) [microns [expr {([$rect yMin] + [$rect yMax]) / 2}]]
      }
    }
  }
  set bars($term) [lsort -real $bars($term)]
  if {[llength $bars($term)] != 2} {
    error "BP $term has [llength $bars($term)] horizontal met4 bars, 2 expected"
  }
}
lassign $bars(vssd1) vss_low vss_high
lassign $bars(vccd1) vcc_low vcc_high

# The met5 straps go in ground and power pairs as far apart as BP's lower bars, at a pitch
# that puts a pair on them and a ground strap on its upper ground bar. A pdngen macro grid
# with its own straps is cut off from the core's straps at the macro's edge, so BP's grid
# only makes the vias.
set pair_step [expr {$vcc_low - $vss_low}]
set pitches [expr {round(($vss_high - $vss_low) / 27.2)}]
set pitch [expr {round(($vss_high - $vss_low) / $pitches * 200) / 200.0}]
set offset [expr {fmod($vss_low - $core_y, $pitch)}]

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $pitch -offset $offset \
  -spacing [expr {$pair_step - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Upright banks: the met5 straps cross their met4 ring bars
define_pdn_grid -name banks -macro -cells $sram_master -orient {R0 MX MY R180} -halo 2.0
add_pdn_connect -grid banks -layers {met4 met5}

define_pdn_grid -name bp -macro -instances [list [$bp getName]] -halo 2.0
add_pdn_connect -grid bp -layers {met4 met5}

pdngen

# BP's upper power bar gets its own strap, with the vias of the lower one moved up
set vccd1 [$block findNet vccd1]
set shift [dbu [expr {$vcc_high - $vcc_low}]]
set bp_box [$bp getBBox]
set copies {}
foreach swire [$vccd1 getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {[$box isVia] || $layer eq "NULL" || [$layer getName] ne "met5"} continue
    if {abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $vcc_low) > 0.01} continue
    lappend copies [list $swire NULL [$bp_box xMin] [expr {[$box yMin] + $shift}] \
                      [$bp_box xMax] [expr {[$box yMax] + $shift}] $layer]
  }
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getBlockVia]
    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "met4"} continue
    set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($centre_y - $vcc_low) > 0.01} continue
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x < [$bp_box xMin] || $x > [$bp_box xMax]} continue
    lappend copies [list $swire $via $x [expr {([$box yMin] + [$box yMax]) / 2 + $shift}]]
  }
}
set new_vias 0
foreach copy $copies {
  if {[lindex $copy 1] eq "NULL"} {
    lassign $copy swire - x1 y1 x2 y2 layer
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  } else {
    lassign $copy swire via x y
    odb::dbSBox_create $swire $via $x $y STRIPE
    incr new_vias
  }
}
if {$new_vias == 0} {
  error "no met4 to met5 vias found on BP's lower power bar"
}
puts "pdn: BP upper power bar strap with $new_vias vias"

check_power_grid -net vccd1
check_power_grid -net vssd1
save_stage 3_pdn 1
