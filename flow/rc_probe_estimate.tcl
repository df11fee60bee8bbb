# Probes of the estimate after global route at one corner: the estimate with the table as it
# is, and once more for each probe with one layer's or one via layer's resistance doubled. The
# difference of a path's resistance between a probe and the estimate as it is is that layer's
# part of it.

set corner $::env(RC_CORNER)
set lib_corners [list $corner]
source [file join [file dirname [info script]] layout_setup.tcl]
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
source [file join $flow_dir layer_rc.tcl]

set rules [dict get $corner_rules $corner]
set out_dir $::env(PROBE_DIR)
file mkdir $out_dir
set manifest [open [file join $out_dir probes.tsv] w]
puts $manifest "probe\tlayer\tspef"

proc probe {name} {
  set spef [file join $::out_dir $name.spef]
  estimate_parasitics -global_routing -spef_file $spef
  puts $::manifest "$name\t$name\t$spef"
  puts "rc_probe_estimate: $name in $spef"
}

probe base
dict for {layer values} [dict get $layer_rc $rules] {
  lassign $values resistance capacitance
  set_layer_rc -corner $corner -layer $layer -resistance [expr {2 * $resistance}] -capacitance $capacitance
  probe $layer
  set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
}
dict for {via resistance} $via_rc {
  if {$via ni $::env(PROBE_VIAS)} continue
  set_layer_rc -corner $corner -via $via -resistance [expr {2 * $resistance}]
  probe $via
  set_layer_rc -corner $corner -via $via -resistance $resistance
}
close $manifest
