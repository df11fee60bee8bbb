# Wire length of every net by layer, in the global or the detailed route of one database

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_db $::env(RC_DB)

set route $::env(RC_ROUTE)
if {$route ni {global_route detailed_route}} {
  error "wire_layers: unknown route '$route'"
}

# The verbose report also prints every net, which only the file needs
with_output_to_variable printed {
  report_wire_length -net [get_nets *] -$route -verbose -file $::env(RC_WIRES)
}
puts "wire_layers: $route of [llength [get_nets *]] nets in $::env(RC_WIRES)"
