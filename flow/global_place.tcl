# Global placement, timing driven, with the units held to their budget regions

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 4_scan
load_timing

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

save_stage 5_place 1
