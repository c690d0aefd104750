# Parasitics of a routed level for its hand-off constraints, extracted from the
# DEF as sign-off extracts them, so that the port budgets are measured on the
# same wires

source [file join [file dirname [info script]] load.tcl]

# Liberty sets the units that setRC.tcl is read in
read_physical_libraries
read_timing_libraries TT
read_def [file join $results_dir 6_final.def]

# The kit's layer and via resistances, and its single RC rule set
source [file join $platform_dir setRC.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(HANDOFF_SPEF)
