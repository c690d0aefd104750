# Global route of the placed top against the real slice pins, with the load
# on the two vertical cuts beside S0 and S1

source [file join [file dirname [info script]] load.tcl]

read_timing_libraries SS
read_db [file join $results_dir 3_place.odb]
setup_timing
set_routing_layers -signal $cfg(signal_layers) -clock $cfg(clock_layers)
set_global_routing_layer_adjustment $cfg(signal_layers) $cfg(route_adjustment)

set congestion_report [file join $reports_dir 4_congestion.rpt]
file delete $congestion_report
global_route -allow_congestion -verbose -congestion_report_file $congestion_report
estimate_parasitics -global_routing
report_summary 4_groute

# Demand over capacity on the vertical layers in every gcell row of a cut;
# the worst row and the sum of overflow are reported
proc report_cut {name x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"
        && [$layer getRoutingLevel] <= [[[[ord::get_db] getTech] findLayer [lindex [split $::cfg(signal_layers) -] 1]] getRoutingLevel]} {
      lappend layers $layer
    }
  }
  set worst 0.0
  set worst_row ""
  set overflow 0
  set columns 0
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set cy [expr {([lindex $ys $row] + [lindex $ys [expr {$row + 1}]]) / 2}]
    if {$cy < [dbu $y0] || $cy > [dbu $y1]} {
      continue
    }
    set capacity 0
    set usage 0
    set columns 0
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
      set cx [expr {([lindex $xs $column] + [lindex $xs [expr {$column + 1}]]) / 2}]
      if {$cx < [dbu $x0] || $cx > [dbu $x1]} {
        continue
      }
      incr columns
      foreach layer $layers {
        set cell_capacity [$grid getCapacity $layer $column $row]
        set cell_usage [$grid getUsage $layer $column $row]
        set capacity [expr {$capacity + $cell_capacity}]
        set usage [expr {$usage + $cell_usage}]
        set overflow [expr {$overflow + max(0, $cell_usage - $cell_capacity)}]
      }
    }
    if {$capacity > 0 && double($usage) / $capacity > $worst} {
      set worst [expr {double($usage) / $capacity}]
      set worst_row [format "%.0f of %.0f tracks at y %.1f" $usage $capacity [um $cy]]
    }
  }
  puts [format "groute: cut %s (x %.1f to %.1f, %d gcells wide), worst row %.0f%% (%s), overflow %.0f" \
    $name $x0 $x1 $columns [expr {100 * $worst}] $worst_row $overflow]
}

set geometry [top_geometry_from_block]
lassign [dict get $geometry columns] column0 column1 column2
lassign [dict get $geometry rows] row0 row1
set slice_width [dict get $geometry slice_width]
set slice_height [dict get $geometry slice_height]
report_cut "S0-S1" [expr {$column0 + $slice_width}] $row1 $column1 [expr {$row1 + $slice_height}]
report_cut "S1-notch" [expr {$column1 + $slice_width}] $row1 [dict get $geometry notch_x] \
  [expr {$row1 + $slice_height}]

save_stage 4_groute
