# Hand-off views of the routed block, one kind per session: the abstract and the netlists, a
# timing model at one corner, or the constraints of one mode

set view $::env(VIEW)
if {[string match liberty:* $view]} {
  set lib_corners [list [string range $view 8 end]]
}
source [file join [file dirname [info script]] layout_setup.tcl]
open_stage final
set views $::env(VIEWS_DIR)
file mkdir $views
set design $::env(DESIGN_NAME)

proc load_routed {sdc corner} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef [file join $::env(SPEF_DIR) $corner.spef]
}

switch -glob $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
    write_verilog -include_pwr_gnd [file join $views ${design}_pg.v]
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) [file join $views $design.v]
  }
  liberty:* {
    set corner [lindex $lib_corners 0]
    load_routed $::env(VIEW_SDC) $corner
    write_timing_model -library_name ${design}_$corner -cell_name $design \
      [file join $views ${design}_$corner.lib]
  }
  sdc:* {
    set mode [string range $view 4 end]
    load_routed $::env(VIEW_SDC) ss_100C_1v60
    write_sdc [file join $views ${design}_$mode.sdc]
  }
  default {
    error "views: unknown view '$view'"
  }
}
