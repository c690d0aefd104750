# Metal fix: database, netlist, extraction and timing of the spliced layout

source [file join [file dirname [info script]] load.tcl]

# The top's own layout is the final revision's, taken whole; the slice's
# comes from its spliced DEF
read_corner_libraries
if {[info exists ::env(ECO_START)]} {
  read_db $::env(ECO_START)
  write_def [file join $results_dir 6_final.def]
} else {
  read_physical_libraries
  read_def [file join $results_dir 6_final.def]
}
tool_hook settings

write_db [file join $results_dir 6_final.odb]
write_verilog -remove_cells [list $tap_master] [file join $results_dir 6_final.v]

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
