# Clock tree and timing repair at both corners

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir clock.tcl]

read_corner_libraries
read_db [file join $results_dir 3_place.odb]
tool_hook settings
setup_timing
set_routing_layers -signal $cfg(signal_layers) -clock $cfg(clock_layers)

# Tree
set detached [detach_sram_clocks]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_slew $clock_max_slew -max_skew $clock_max_skew
hang_sram_clocks $detached
revision_step cts_after_tree
detailed_placement

# Port budgets count from the tree's mean arrival, so the SDC is read again.
set ::clock_tree_built 1
setup_timing placement
report_summary 4_1_tree

repair_design
revision_step cts_before_setup_repair
repair_timing -setup -setup_margin $cfg(cts_setup_margin)
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $cfg(hold_margin)
detailed_placement
check_placement
estimate_parasitics -placement
report_summary 4_2_repair

set report [file join $reports_dir 4_cts.rpt]
report_clock_skew > $report
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 4_cts
