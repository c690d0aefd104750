# Hand-off constraints of a routed level, one mode at one corner a session.
# The sourcing constraints are read after the clock tree, and the timer writes
# them back with the reference register of every port budget named.

source [file join [file dirname [info script]] load.tcl]

set corner $::env(HANDOFF_CORNER)
read_physical_libraries
read_timing_libraries $corner
read_def [file join $results_dir 6_final.def]
read_spef $::env(HANDOFF_SPEF)

# With SE held at 1, the kit's clock gates pass no rising edge in this timer,
# and the shift mode's mean arrival would leave out every gated register that
# sign-off counts. The case analysis is held back until the constraints have
# been read, and set after them.
set ::clock_tree_built 1
set held_cases {}
rename set_case_analysis held_set_case_analysis
proc set_case_analysis {args} {
  lappend ::held_cases $args
}
read_sdc $::env(SDC)
rename set_case_analysis {}
rename held_set_case_analysis set_case_analysis
foreach case $held_cases {
  set_case_analysis {*}$case
}

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
