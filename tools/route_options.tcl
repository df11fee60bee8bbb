# laypnr's own routing options and commands, sourced by the routing stages

# Without timing the detailed router moves no net between layers by its slack
lappend route_options -no_timing

# Layers that both routers and the repairs keep to for the given nets
proc keep_layers {nets layers} {
  if {[llength $nets] > 0} {
    set_net_routing -layers $layers [get_nets $nets]
  }
}
