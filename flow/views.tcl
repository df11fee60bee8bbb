# Hand-off views of the routed block, one kind per session: the abstract and the netlists, a
# timing model at one corner, the constraints of one mode, or the port timing that the model is
# compared with

set view $::env(VIEW)
if {[regexp {^(liberty|ports):(.+)$} $view -> kind corner]} {
  set lib_corners [list $corner]
}
source [file join [file dirname [info script]] layout_setup.tcl]
open_stage final
set views $::env(VIEWS_DIR)
file mkdir $views
set design $::env(DESIGN_NAME)

# The parasitics go in before the SDC, so that the port budgets count from the mean clock
# arrival of the extracted tree and not of the bare netlist
proc load_routed {sdc corner} {
  read_spef [file join $::env(SPEF_DIR) $corner.spef]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Worst path from or to a port on one edge: launch clock, capture clock, arrival, required, slack
proc port_path {direction edge delay port} {
  set ends [find_timing_paths -${edge}_$direction $port -path_delay $delay -group_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  list [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]] \
    [get_property $end arrival] [get_property $end required] [get_property $end slack]
}

switch -glob $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
    write_verilog -include_pwr_gnd [file join $views ${design}_pg.v]
    write_verilog -remove_cells $::env(PHYSICAL_CELLS) [file join $views $design.v]
  }
  liberty:* {
    load_routed $::env(VIEW_SDC) $corner
    write_timing_model -library_name ${design}_$corner -cell_name $design \
      [file join $views ${design}_$corner.lib]
  }
  sdc:* {
    set mode [string range $view 4 end]
    load_routed $::env(VIEW_SDC) ss_100C_1v60
    write_sdc [file join $views ${design}_$mode.sdc]
  }
  ports:* {
    load_routed $::env(VIEW_SDC) $corner

    # The model counts from the clock edge at the block's clock port, with no uncertainty, so
    # each port's delay goes to zero against its own clock and every uncertainty to zero
    set clocks [all_clocks]
    set_clock_uncertainty 0 $clocks
    foreach from $clocks {
      foreach to $clocks {
        set_clock_uncertainty -from $from -to $to 0
      }
    }
    set clock_ports {}
    foreach clock $clocks {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }

    set out [open [file join $views ${design}_ports_$corner.tsv] w]
    puts $out "port\tdirection\tdelay\tedge\tlaunch\tcapture\tperiod_ns\tarrival_ns\trequired_ns\tslack_ns"
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      set input [expr {[get_property $port direction] eq "input"}]
      set direction [expr {$input ? "from" : "to"}]
      set found [port_path $direction rise max $port]
      if {![llength $found]} {
        set found [port_path $direction rise min $port]
      }
      if {![llength $found]} {
        puts $out "$name\t[get_property $port direction]\tnone"
        continue
      }

      # Inputs count from the clock that captures them, outputs from the one that launches them
      set clock [get_clocks [lindex $found [expr {$input ? 1 : 0}]]]
      if {$input} {
        unset_input_delay -clock $clock $port
        set_input_delay 0 -clock $clock $port
      } else {
        unset_output_delay -clock [get_clocks [lindex $found 1]] $port
        set_output_delay 0 -clock $clock $port
      }
      set period [get_property $clock period]
      foreach delay {max min} {
        foreach edge {rise fall} {
          set path [port_path $direction $edge $delay $port]
          if {[llength $path]} {
            puts $out [join [list $name [get_property $port direction] $delay $edge {*}[lrange $path 0 1] \
              $period {*}[lrange $path 2 end]] "\t"]
          }
        }
      }
    }
    close $out
  }
  default {
    error "views: unknown view '$view'"
  }
}
