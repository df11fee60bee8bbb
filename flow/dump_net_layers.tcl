# Wire length of every net by layer, as the estimates see it, for the RC fit

set lib_corners [list $::env(RC_CORNER)]
source [file join [file dirname [info script]] layout_setup.tcl]
read_db $::env(RC_DB)

set probe_dir $::env(RC_PROBE_DIR)
file mkdir $probe_dir

set layers $::env(RC_LAYERS)
set tech [ord::get_db_tech]
foreach layer $layers {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getType] ne "ROUTING"} {
    error "dump_net_layers: $layer is no routing layer"
  }
}

# The estimate is linear in the values given, so 1 fF per micron on one layer and nothing on the
# others gives each net's length on that layer. Values are set for every corner at once: with
# -corner, a resistance or capacitance of 0 leaves the earlier value in place.
set unit 1e-3
set manifest [open [file join $probe_dir probes.tsv] w]
puts $manifest "probe\tlayer\tspef"
set_wire_rc -signal -resistance 0 -capacitance 0
set_wire_rc -clock -resistance 0 -capacitance 0
foreach probe $layers {
  foreach layer $layers {
    set_layer_rc -layer $layer -resistance 0 -capacitance [expr {$layer eq $probe ? $unit : 0}]
  }
  set spef [file join $probe_dir $probe.spef]
  estimate_parasitics -global_routing -spef_file $spef
  puts $manifest "route\t$probe\t$spef"
}

# Placement: each net's estimated length, whichever values price it. Some estimates price clock
# trunks by the layers they will be routed on instead of by the clock wire values, so every layer
# and both kinds of wire get the same unit here.
foreach layer $layers {
  set_layer_rc -layer $layer -resistance 0 -capacitance $unit
}
set_wire_rc -signal -resistance $unit -capacitance $unit
set_wire_rc -clock -resistance $unit -capacitance $unit
set spef [file join $probe_dir placement.spef]
estimate_parasitics -placement -spef_file $spef
puts $manifest "placement\t-\t$spef"
close $manifest

# Pin span: the half perimeter of the pins' bounding box, as the long-net rule measures it
set spans [open [file join $probe_dir span.tsv] w]
puts $spans "net\tspan_um"
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} continue
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts $spans [format "%s\t%.3f" [$net getName] [microns $span]]
}
close $spans
puts "dump_net_layers: [llength $layers] layers, the placement and the pin spans in $probe_dir"
