# Detailed route

source [file join [file dirname [info script]] load.tcl]

read_corner_libraries
read_db [file join $results_dir 5_groute.odb]
tool_hook settings
set ::clock_tree_built 1
setup_timing global_routing

lassign [split $cfg(signal_layers) -] bottom_layer top_layer
detailed_route -output_drc [file join $reports_dir 5_route_drc.rpt] \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# ASAP7's LEF carries no antenna rules, so this is a record, not a repair.
check_antennas -report_file [file join $reports_dir 5_antennas.rpt]

save_stage 5_route
