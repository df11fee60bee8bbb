# ECO routes: the changed nets alone, in a session of their own from the held DEF that
# flow/eco_held.py hold writes, in which every other net is special wiring that the router keeps
# as it is. Reads ECO_DIR/held.def; writes ECO_DIR/routed.def and the router's markers in
# ECO_DIR/drc_route.rpt, which flow/eco_held.py markers reads.

source [file join [file dirname [info script]] layout_setup.tcl]
set out_dir $::env(ECO_DIR)
read_def [file join $out_dir held.def]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Long changed nets keep to met3 and met4 as in the flow; the held ones are special already
set route_options {}
source $::env(ROUTE_HOOK)
set block [ord::get_db_block]
set nets {}
foreach name [long_nets $::env(LONG_NET_LENGTH)] {
  if {![[$block findNet $name] isSpecial]} {
    lappend nets $name
  }
}
keep_layers $nets $::env(LONG_NET_LAYERS)
puts "eco_route: [llength $nets] changed nets over $::env(LONG_NET_LENGTH) um kept on $::env(LONG_NET_LAYERS)"

global_route -verbose
detailed_route -output_drc [file join $out_dir drc_route.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$route_options
write_def [file join $out_dir routed.def]
