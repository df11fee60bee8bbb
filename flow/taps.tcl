# Well taps, a tap within 14 um of every site along both wells

source [file join [file dirname [info script]] layout_setup.tcl]
open_stage 1_floorplan

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14

save_stage 2_taps
