# One OpenRCX probe of a routed layout at one corner: the extraction as it is (PROBE_VIA and
# PROBE_SCALED_RULES empty), or with one metal's resistance doubled in a copy of the rules, or
# with one via layer's resistance doubled. The difference of a path's resistance between a probe
# and the extraction as it is is that layer's part of it. OpenRCX keeps the via resistance of a
# session's first extraction, so each probe runs in a session of its own.

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PROBE_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]

set rules $::env(PROBE_RULES)
set via $::env(PROBE_VIA)
if {$via ne ""} {
  set layer [[ord::get_db_tech] findLayer $via]
  if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
    error "rc_probe_extract: $via is no via layer"
  }
  $layer setResistance [expr {2 * [$layer getResistance]}]
}
extract_parasitics -ext_model_file $rules
write_spef $::env(PROBE_SPEF)
puts "rc_probe_extract: $rules, via [expr {$via eq "" ? "none" : $via}] doubled, in $::env(PROBE_SPEF)"
