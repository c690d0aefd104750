# Metal fix: the patch's nets routed alone, every other wire held as fixed
# wiring. The session starts from a DEF, since the router stops on a database
# whose held nets were made special in place.

source [file join [file dirname [info script]] load.tcl]

read_physical_libraries
read_def $::env(HELD_DEF)

# The patch stays on the lowest signal layers, so that the fewest masks change
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc [file join $reports_dir metal_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

write_def $::env(ROUTED_DEF)
