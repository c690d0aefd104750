# Synthesis of one level, run by the synthesize recipe of tools/tools.mk

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The first file sets the time unit (ps), so tools.mk lists the standard cells first and the macros last.
foreach liberty $env(SYNTH_LIBERTY) {
  read_liberty $liberty
}

# Cells
# DFFHQx4 has no scan twin. Scan flops and clock gates come only from scan insertion and the RTL,
# and the fractional-drive cells stay out as in the platform's own list.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Registers
# Every register of the RTL keeps its name and polarity, so that the equivalence and RTL checks can
# pair them and scan insertion finds every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $env(SYNTH_RESETS)]} {
  set_reset_inputs $env(SYNTH_RESETS)
}

# Sources
set list_file [open $env(SYNTH_FILES)]
set files [split [string trim [read $list_file]] "\n"]
close $list_file
foreach box $env(SYNTH_BLACKBOX) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$files

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# An instantiated clock gate whose enable is constant would otherwise be swept.
set clock_gates [get_cells -hierarchical *.u_icg]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.rpt
report_checks -path_delay max -format end -group_path_count 5000 > $out_dir/ends.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
write_register_record $out_dir/registers.tsv

# Cell classes
set counts [dict create logic 0 buffers 0 inverters 0 flops 0 clock_gates 0 macros 0 blocks 0 slvt 0]
set area [dict create logic 0.0 buffers 0.0 inverters 0.0 flops 0.0 clock_gates 0.0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob $master {
    BUF* - HB* { set class buffers }
    INV* { set class inverters }
    DFF* - SDF* { set class flops }
    ICG* { set class clock_gates }
    fakeram* { set class macros }
    pcu_* { set class blocks }
    default { set class logic }
  }
  dict incr counts $class
  if {$class ni {macros blocks}} {
    dict set area $class [expr {[dict get $area $class] + [get_property $cell area]}]
  }
  if {[string match *_SL $master]} {
    dict incr counts slvt
  }
}
set summary [open $out_dir/summary.rpt w]
set standard 0
set standard_area 0.0
foreach class {logic buffers inverters flops clock_gates} {
  puts $summary [format "%-12s %7d cells %10.1f um2" $class [dict get $counts $class] [dict get $area $class]]
  incr standard [dict get $counts $class]
  set standard_area [expr {$standard_area + [dict get $area $class]}]
}
puts $summary [format "%-12s %7d cells %10.1f um2" "standard" $standard $standard_area]
puts $summary [format "%-12s %7d" "macros" [dict get $counts macros]]
puts $summary [format "%-12s %7d" "blocks" [dict get $counts blocks]]
puts $summary [format "%-12s %7d cells %9.1f %%" "slvt" [dict get $counts slvt] \
  [expr {$standard ? 100.0 * [dict get $counts slvt] / $standard : 0.0}]]
puts $summary [format "%-12s %10.1f ps" "ideal slack" [worst_slack -max]]
close $summary

write_netlist $env(SYNTH_NETLIST)
