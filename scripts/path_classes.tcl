# Failing paths of a routed level, or of the flat design, sorted into the
# classes of the specification's speed-grade plan, with a count and the worst
# slack of each. One corner a session: SS for setup, FF for hold.
#
# Environment: CLASS_LEVEL (pcu_slice, katydid_pcu or flat), CLASS_CORNER (SS
# or FF), CLASS_SDC, CLASS_REPORT, and either CLASS_DB and CLASS_SPEF (a level)
# or SLICE_NETLIST, TOP_NETLIST, SLICE_SPEF and TOP_SPEF (flat). A level's top
# reads the slice views from SLICE_DIR. CLASS_LIMIT bounds the paths read
# (default 60000); reaching it is an error, since the counts would be short.

set root [file dirname [file dirname [file normalize [info script]]]]
set class_level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
set side [dict get {SS max FF min} $corner]
set limit [expr {[info exists ::env(CLASS_LIMIT)] ? $::env(CLASS_LIMIT) : 60000}]

if {$class_level eq "flat"} {
  set ::env(LEVEL) katydid_pcu
} else {
  set ::env(LEVEL) $class_level
}
set ::env(SDC) $::env(CLASS_SDC)
set ::env(RESULTS_DIR) [file dirname $::env(CLASS_REPORT)]
set ::env(REPORTS_DIR) [file dirname $::env(CLASS_REPORT)]
if {![info exists ::env(SLICE_DIR)]} {
  set ::env(SLICE_DIR) .
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 4
}
source [file join $root flow load.tcl]

if {$class_level eq "flat"} {
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [cell_liberty $group $tag $corner]
    }
  }
  foreach master $sram_masters {
    read_liberty [file join $lib_dir $master.lib]
  }
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design katydid_pcu
  read_spef $::env(TOP_SPEF)
  foreach slice [get_cells -filter "ref_name == pcu_slice" *] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(CLASS_SDC)
  # The top's SDC names only its own macros; the slices' parameter SRAMs take
  # the same doubled derate as in the slice's SDC.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]
} else {
  read_timing_libraries $corner
  read_db $::env(CLASS_DB)
  set ::clock_tree_built 1
  read_spef $::env(CLASS_SPEF)
  read_sdc $::env(CLASS_SDC)
}

source [file join $root flow path_class.tcl]

# Endpoints up to CLASS_SLACK_MAX (ps, default 150) are read, so that a class
# that passes still shows its worst slack.
set slack_max [expr {[info exists ::env(CLASS_SLACK_MAX)] ? $::env(CLASS_SLACK_MAX) : 150}]
set paths [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
if {[llength $paths] >= $limit} {
  error "path_classes: $limit paths read, the limit; counts would be short"
}

set detail [open [file rootname $::env(CLASS_REPORT)].paths w]
array set count {}
array set failing {}
set failing_total 0
array set worst {}
array set example {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set through {}
  # A point at a hierarchical boundary of the flat netlist has no leaf pin.
  foreach point [get_property $path points] {
    if {![catch {get_property $point pin} pin] && $pin ne ""} {
      lappend through [get_full_name $pin]
    }
  }
  set class [path_class $start $end [join $through " "]]
  set slack [expr {[get_property $path slack] * 1.0}]
  puts $detail [format "%-24s %8.1f  %s -> %s" $class $slack $start $end]
  incr count($class)
  if {![info exists failing($class)]} {
    set failing($class) 0
  }
  if {$slack < 0} {
    incr failing($class)
    incr failing_total
  }
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set example($class) "$start -> $end"
  }
}

close $detail
set check [dict get {SS setup FF hold} $corner]
set report [open $::env(CLASS_REPORT) w]
puts $report [format "# %s %s at %s, SDC %s: %d failing endpoints, %d read up to %+.0f ps" $class_level $check \
  $corner $::env(CLASS_SDC) $failing_total [llength $paths] $slack_max]
puts $report [format "%-24s %8s %8s %10s  %s" class failing read worst_ps "worst path"]
foreach class [lsort [array names count]] {
  puts $report [format "%-24s %8d %8d %10.1f  %s" $class $failing($class) $count($class) $worst($class) $example($class)]
}
close $report
puts [format "path_classes: %s %s %s, %d failing endpoints, worst %.1f ps" $class_level $check $corner \
  $failing_total [expr {[sta::worst_slack_cmd $side] * 1e12}]]
