# Parasitics of a routed layout by OpenRCX with the kit's rules, one SPEF for each corner

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
source [file join [file dirname [info script]] via_resistance.tcl]

set rules_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
file mkdir $::env(SPEF_DIR)
foreach corner $::env(EXTRACT_CORNERS) {
  set rules [file join $::env(RCX_RULES_DIR) rules.openrcx.sky130A.[dict get $rules_of $corner].calibre]
  extract_parasitics -ext_model_file $rules
  write_spef [file join $::env(SPEF_DIR) $corner.spef]
}
