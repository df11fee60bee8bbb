# Repair after placement: buffers at the SRAM address and mask pins, slew and load, legal rows

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 6_stitch
load_timing

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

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
