# ----------------------------------------------------------------------------
# net_layers.tcl  Routing layers of single nets in laypnr
# ----------------------------------------------------------------------------
# OpenROAD sets the routing layers of all signal nets at once. laypnr keeps
# chosen nets to a layer range of their own with set_net_routing, which its
# global and detailed routers and its repairs follow. The layout stages load
# this file from NET_LAYERS_TCL (tools/flow.mk).

# keep_net_layers(names, layers): the nets named route on the layers
# LOW-HIGH only, but for the wire into their pins
proc keep_net_layers {names layers} {
  set nets [get_nets $names]
  if {[llength $nets] != [llength $names]} {
    error "keep_net_layers: [llength $names] names but [llength $nets] nets found"
  }
  set_net_routing -layers $layers $nets
}
