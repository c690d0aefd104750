# Timing ECO on the routed design: repair on extracted parasitics, then
# route the touched nets again. A level that already meets its margins on
# extracted wires passes through unchanged.

source [file join [file dirname [info script]] load.tcl]

read_corner_libraries

# The final revision's top starts from the base's routed and filled top, on
# the final slice's timing views
if {[info exists ::env(ECO_START)] && $::env(ECO_START) ne ""} {
  read_db $::env(ECO_START)
  remove_fillers
} else {
  read_db [file join $results_dir 5_route.odb]
}
tool_hook settings

set rules [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
set spef [file join $results_dir 5_route.spef]
write_spef $spef
set ::clock_tree_built 1
setup_timing $spef
report_summary 5_3_extracted

# A revision may change cells in place on the extracted timing, before the
# repair is judged, and may ask for electrical repair by setting
# eco_electrical to the count of its violations
set eco_electrical 0
revision_step eco_extracted

set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set repair [expr {$setup < 0 || $hold < $cfg(eco_hold_margin) || $eco_electrical > 0}]

# The final revision's top takes its spare cells here, in the free sites of
# the routed base, so that no cell of the base moves
set spares [expr {[info exists ::env(SPARES)] && $::env(SPARES)}]
if {$repair || $spares} {
  global_route -start_incremental
  if {$spares} {
    source [file join $flow_dir spares.tcl]
    insert_spares 1
  }
  if {$repair} {
    puts [format "eco: setup %.1f ps, hold %.1f ps against a margin of %.1f ps, %d electrical violations, repairing" \
      $setup $hold $cfg(eco_hold_margin) $eco_electrical]
    if {$eco_electrical > 0} {
      revision_step eco_electrical_repair
    }
    if {$setup < 0} {
      repair_timing -setup
    }
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $cfg(eco_hold_margin)
    detailed_placement
    check_placement
  } else {
    puts [format "eco: setup %.1f ps, hold %.1f ps, nothing to repair" $setup $hold]
  }
  global_route -end_incremental

  lassign [split $cfg(signal_layers) -] bottom_layer top_layer
  detailed_route -output_drc [file join $reports_dir 5_eco_drc.rpt] \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
} else {
  puts [format "eco: setup %.1f ps, hold %.1f ps, nothing to repair" $setup $hold]
}

save_stage 5_eco
