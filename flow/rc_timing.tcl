# Wire delay of every net of one database at one corner

set corner $::env(RC_CORNER)
set lib_corners [list $corner]
source [file join [file dirname [info script]] layout_setup.tcl]
read_db $::env(RC_DB)

# Timed as the stage reports time a routed stage
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir layer_rc.tcl]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A table in place of the fitted one, for a trial or a candidate. Each kind of wire resistance
# can be scaled apart, and the thin layers apart from the others, so that the fit can tell what
# each one adds to a net's delay. A scale of 0 would leave the earlier value in place, so the fit
# scales by a millionth instead.
set table [env_or RC_TABLE ""]
if {$table ne ""} {
  unset -nocomplain layer_rc wire_rc
  source $table
  set rules $::env(RC_RULES)
  set layer_scale [env_or RC_LAYER_R_SCALE 1]
  set thin_scale [env_or RC_THIN_R_SCALE 1]
  set thin_layers [env_or RC_THIN_LAYERS ""]
  if {$thin_scale != 1 && $thin_layers eq ""} {
    error "rc_timing: RC_THIN_R_SCALE needs RC_THIN_LAYERS"
  }
  foreach layer $thin_layers {
    if {![dict exists $layer_rc $rules $layer]} {
      error "rc_timing: thin layer $layer is not in the $rules rules of $table"
    }
  }
  dict for {layer values} [dict get $layer_rc $rules] {
    lassign $values resistance capacitance
    set scale $layer_scale
    if {$layer in $thin_layers} {
      set scale [expr {$scale * $thin_scale}]
    }
    set_layer_rc -corner $corner -layer $layer -resistance [expr {$resistance * $scale}] \
      -capacitance $capacitance
  }
  if {[info exists wire_rc]} {
    foreach kind {signal clock} {
      lassign [dict get $wire_rc $rules $kind] resistance capacitance
      set scale [env_or RC_[string toupper $kind]_R_SCALE 1]
      set_wire_rc -corner $corner -$kind -resistance [expr {$resistance * $scale}] \
        -capacitance $capacitance
    }
  }
  puts "rc_timing: $rules rules of $table, layer resistance times $layer_scale,\
    thin layers ($thin_layers) times $thin_scale more"
}

set parasitics $::env(RC_PARASITICS)
switch -glob $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  spef:* {
    read_spef [string range $parasitics 5 end]
  }
  default {
    error "rc_timing: unknown parasitics '$parasitics'"
  }
}

set check [env_or RC_CHECK ""]
switch $check {
  setup { set delay max }
  hold { set delay min }
  "" { set delay "" }
  default { error "rc_timing: unknown check '$check'" }
}
if {$delay ne ""} {
  puts "rc_timing: $corner, $parasitics, $check worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]] ns"
}

# Nets with one driver: the largest wire delay from the driver to a load, the wire capacitance,
# whether the clock network reaches the driver, and the pins, by which later steps' changes are
# told, and the load of the largest delay
set out [open $::env(RC_NETS) w]
puts $out "net\twire_delay_ns\twire_cap_pf\tclock\tdriver\tloads\tworst_load"
set written 0
set clock_nets 0
foreach net [get_nets *] {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  set driver [lindex $drivers 0]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 0} continue
  set worst 0.0
  set worst_load [lindex $loads 0]
  foreach load $loads {
    foreach edge [get_timing_edges -from $driver -to $load] {
      set delay_edge [expr {max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])}]
      if {$delay_edge > $worst} {
        set worst $delay_edge
        set worst_load $load
      }
    }
  }
  set clock [expr {[llength [get_property $driver clocks]] > 0}]
  incr clock_nets $clock
  set names [lsort [lmap load $loads {get_full_name $load}]]
  puts $out [format "%s\t%.5f\t%.6f\t%d\t%s\t%s\t%s" [get_full_name $net] $worst \
    [get_property $net wire_capacitance] $clock [get_full_name $driver] [join $names " "] \
    [get_full_name $worst_load]]
  incr written
}
close $out
puts "rc_timing: $written nets, $clock_nets of them clock nets, in $::env(RC_NETS)"

# Worst path
set worst_file [env_or RC_WORST ""]
if {$worst_file ne ""} {
  set path_end [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  set out [open $worst_file w]
  puts $out "check\tcorner\tendpoint\tslack_ns"
  puts $out [format "%s\t%s\t%s\t%.4f" $check $corner [get_full_name [[$path_end vertex] pin]] \
    [sta::time_sta_ui [$path_end slack]]]
  close $out
}
