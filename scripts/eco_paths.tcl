# Worst setup and hold paths into the registers that a metal fix changes, on
# one routed slice with its extracted parasitics

source [file join [file dirname [file dirname [file normalize [info script]]]] flow load.tcl]

read_corner_libraries
read_db $::env(ECO_DB)
set ::clock_tree_built 1
setup_timing $::env(ECO_SPEF)

set endpoints {}
foreach name $::env(ECO_ENDPOINTS) {
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    error "eco_paths: no pin matches $name"
  }
  lappend endpoints {*}$pins
}

set report [open $::env(ECO_REPORT) w]
foreach {delay corner} {max slow min fast} {
  set path [lindex [find_timing_paths -to $endpoints -path_delay $delay -corner $corner] 0]
  if {$path eq ""} {
    error "eco_paths: no $delay path into the changed registers"
  }
  set slack [get_property $path slack]
  puts $report [format "%s %s %.1f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
  puts [format "eco_paths: %s at %s %.1f ps" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
}
close $report
report_checks -to $endpoints -path_delay max -corner slow -format full_clock_expanded -fields {cap slew} -digits 1 \
  > $::env(ECO_REPORT).paths
