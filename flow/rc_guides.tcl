# Global-route guides of given nets, box by box, and their pins, for the RC traces

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(RC_DB)
set block [ord::get_db_block]
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set out [open $::env(RC_GUIDES) w]
puts $out "net\tkind\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\tname"
foreach name $::env(RC_TRACE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "rc_guides: no net $name"
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    error "rc_guides: net $name has no guides"
  }
  foreach guide $guides {
    set box [$guide getBox]
    puts $out [format "%s\tguide\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t-" $name [[$guide getLayer] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} continue
    puts $out [format "%s\tpin\t-\t%.3f\t%.3f\t%.3f\t%.3f\t%s/%s" $name [microns $x] [microns $y] \
      [microns $x] [microns $y] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
close $out
puts "rc_guides: guides of [llength $::env(RC_TRACE_NETS)] nets in $::env(RC_GUIDES)"
