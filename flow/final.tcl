# Fill, final database, extraction and sign-off-style timing at both corners

source [file join [file dirname [info script]] load.tcl]

read_corner_libraries
read_db [file join $results_dir 5_eco.odb]
tool_hook settings

filler_placement $filler_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches from the session.
save_stage 6_final

set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
set spef [file join $results_dir 6_final.spef]
write_spef $spef
set ::clock_tree_built 1
setup_timing $spef
report_summary 6_final

set report [file join $reports_dir 6_final.rpt]
report_clock_skew > $report
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
