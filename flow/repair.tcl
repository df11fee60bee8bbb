# Repair after placement: buffers at the SRAM address and mask pins, slew and load, legal rows

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 6_stitch
load_timing

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The unit regions only steer global placement. Left in place, they bar every later cell that is
# no member, so repair buffers, clock gates and the clock tree's buffers were legalized up to
# 800 um away from their nets.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Clock gates beside their registers
# The placer leaves clock nets out, so gates landed up to 1.5 mm from what they clock, and the
# tree builder then moved them there and pushed 3,000 cells aside. Each gate goes to the middle
# of its loads. Gates that clock other gates follow them, so three passes settle two levels.
set gates {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} continue
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
    if {$loads == 0} continue
    set master [$gate getMaster]
    $gate setLocation [expr {$sum_x / $loads - [$master getWidth] / 2}] \
      [expr {$sum_y / $loads - [$master getHeight] / 2}]
  }
}
puts "repair: [llength $gates] clock gates moved to their loads"
estimate_parasitics -placement

# A buffer at every data port, so that no port meets logic directly
buffer_ports -inputs -outputs

# No cell meets the SRAMs' 0.04 ns limit on these pins, so each gets a strong buffer right
# outside its edge, kept as placed by dont_touch.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|addr1|wmask0)\[} $pin] || [$iterm getNet] eq "NULL"} continue
    set at [$iterm getBBox]
    set x [expr {([$at xMin] + [$at xMax]) / 2}]
    set y [expr {([$at yMin] + [$at yMax]) / 2}]
    set gaps [list \
      [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E \
      [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N]
    set side [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
    switch $side {
      W {set x [expr {[$box xMin] - [dbu [expr {$halo_x + 3}]]}]}
      E {set x [expr {[$box xMax] + [dbu [expr {$halo_x + 3}]]}]}
      S {set y [expr {[$box yMin] - [dbu [expr {$halo_y + 3}]]}]}
      N {set y [expr {[$box yMax] + [dbu [expr {$halo_y + 3}]]}]}
    }
    set name [regsub -all {[^A-Za-z0-9_]} "[$inst getName]_$pin" _]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) \
                  -load_pins [list [get_pins "[$inst getName]/$pin"]] \
                  -location [list [microns $x] [microns $y]] \
                  -buffer_name ${name}_buf -net_name ${name}_net]
    set_dont_touch $buffer
    incr pin_buffers
  }
}
puts "repair: $pin_buffers SRAM pin buffers"

repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
legalize

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 7_repair 1
