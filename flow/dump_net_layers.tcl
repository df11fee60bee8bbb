# Wire length of every net by layer, as the estimates see it, for the RC fit

set lib_corners ss_100C_1v60
source [file join [file dirname [info script]] layout_setup.tcl]
read_db $::env(RC_DB)

set probe_dir $::env(RC_PROBE_DIR)
file mkdir $probe_dir

# Signal layers
set tech [ord::get_db_tech]
set bottom [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $bottom
      && [$layer getRoutingLevel] <= $top} {
    lappend layers [$layer getName]
  }
}

# The estimate is linear in the values given, so 1 fF per micron on one layer and nothing on the
# others gives each net's length on that layer. Values are set for every corner at once: with
# -corner, a resistance or capacitance of 0 leaves the earlier value in place.
set unit 1e-3
set manifest [open [file join $probe_dir probes.tsv] w]
puts $manifest "probe\tlayer\tspef"
foreach probe $layers {
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance [expr {$layer eq $probe ? $unit : 0}]
  }
  set spef [file join $probe_dir $probe.spef]
  estimate_parasitics -global_routing -spef_file $spef
  puts $manifest "route\t$probe\t$spef"
}

# Placement: the Steiner length of each net
set_wire_rc -signal -resistance $unit -capacitance $unit
set_wire_rc -clock -resistance $unit -capacitance $unit
set spef [file join $probe_dir placement.spef]
estimate_parasitics -placement -spef_file $spef
puts $manifest "placement\t-\t$spef"
close $manifest
puts "dump_net_layers: [llength $layers] layers and the placement in $probe_dir"
