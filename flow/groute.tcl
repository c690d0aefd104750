# Global route, repair on routed estimates at both corners

source [file join [file dirname [info script]] load.tcl]

read_corner_libraries
read_db [file join $results_dir 4_cts.odb]
tool_hook settings
set ::clock_tree_built 1
setup_timing placement
set_routing_layers -signal $cfg(signal_layers) -clock $cfg(clock_layers)
set_global_routing_layer_adjustment $cfg(signal_layers) $cfg(route_adjustment)

set congestion_report [file join $reports_dir 5_congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_summary 5_1_groute

global_route -start_incremental
repair_design
revision_step groute_before_setup_repair
repair_timing -setup -setup_margin $cfg(route_setup_margin)
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $cfg(hold_margin)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_summary 5_2_repair

set report [file join $reports_dir 5_groute.rpt]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 5_groute
