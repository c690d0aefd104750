# Views of a routed level for the level above: abstract LEF and a timing
# model, one corner a session

source [file join [file dirname [info script]] load.tcl]

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_timing_libraries $corner
read_db [file join $results_dir $stage.odb]

# A driving cell on the clock port would be counted into every arc of the model
set ::sdc_without_drivers 1
set spef [file join $results_dir $stage.spef]
if {[file exists $spef]} {
  set ::clock_tree_built 1
  setup_timing $spef
} else {
  setup_timing placement
}

# The views serve the level above in both modes, and the functional mode's
# case analysis on scan_en would leave the scan outputs with no arc, since
# each is held by an AND with scan_en.
unset_case_analysis [get_ports scan_en]

set name [string tolower $corner]
write_timing_model -library_name ${level}_$name [file join $results_dir $level.$name.lib]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $results_dir $level.lef]
}
