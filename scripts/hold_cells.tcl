# Hold repair cells of a routed level, each with the class of the hold paths it delays

set root [file dirname [file dirname [file normalize [info script]]]]
set ::env(LEVEL) $::env(HOLD_LEVEL)
set ::env(SDC) $::env(HOLD_SDC)
set ::env(RESULTS_DIR) [file dirname $::env(HOLD_OUT)]
set ::env(REPORTS_DIR) [file dirname $::env(HOLD_OUT)]
if {![info exists ::env(SLICE_DIR)]} {
  set ::env(SLICE_DIR) .
}
if {![info exists ::env(THREADS)]} {
  set ::env(THREADS) 3
}
source [file join $root flow load.tcl]

# Hold is judged at FF
read_timing_libraries FF
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_spef $::env(HOLD_SPEF)
read_sdc $::env(HOLD_SDC)

source [file join $root flow path_class.tcl]

# Hold repair names the cells that it inserts hold<N>, but HB delay cells also stand under other
# names (rebuffer<N>), and some hold<N> cells are plain buffers. So the HB master alone makes a
# delay cell, and other cells named hold<N> are counted apart as hold buffers.
set delay_cells {}
set hold_buffers {}
foreach cell [get_cells *] {
  if {[regexp {^HB[1-4]xp67_ASAP7_75t_} [get_property $cell ref_name]]} {
    lappend delay_cells $cell
  } elseif {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    lappend hold_buffers $cell
  }
}

# Class of one hold path, with the speed-grade class beside it. A scan input (a flop's SI, a
# slice's scan_in, a scan_out port) comes first, then any input pin of an SRAM macro, then the
# speed-grade class.
proc hold_path_class {path} {
  global sram_masters
  set start [get_full_name [get_property $path startpoint]]
  set end_pin [get_property $path endpoint]
  set end [get_full_name $end_pin]
  set through {}
  foreach point [get_property $path points] {
    if {![catch {get_property $point pin} pin] && $pin ne ""} {
      lappend through [get_full_name $pin]
    }
  }
  set speed_class [path_class $start $end [join $through " "]]

  if {[get_property $end_pin is_port]} {
    if {[string match scan_out* $end]} {
      return [list scan_shift $speed_class]
    }
  } else {
    set master [get_property [get_cells -of_objects $end_pin] ref_name]
    set pin [get_property $end_pin lib_pin_name]
    if {$pin eq "SI" || ($master eq "pcu_slice" && [string match scan_in* $pin])} {
      return [list scan_shift $speed_class]
    }
    if {$master in $sram_masters} {
      return [list sram_inputs $speed_class]
    }
  }
  return [list $speed_class $speed_class]
}

# Paths through each cell
# Every endpoint's worst hold path through the cell is read. The cell takes the class of the
# worst of them, since that path is the one that bounds its delay, and the other classes are
# listed beside it.
set limit [expr {[info exists ::env(HOLD_PATH_LIMIT)] ? $::env(HOLD_PATH_LIMIT) : 5000}]
set out [open $::env(HOLD_OUT) w]
puts $out [format "# %s %s, SDC %s: %d delay cells, %d hold buffers" $::env(HOLD_LEVEL) $::env(HOLD_DB) \
  $::env(HOLD_SDC) [llength $delay_cells] [llength $hold_buffers]]
puts $out "# cell master kind paths worst_ps class speed_class start end classes"
set timed 0
foreach {kind cells} [list delay $delay_cells buffer $hold_buffers] {
  foreach cell $cells {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set paths [find_timing_paths -through $output -path_delay min -group_path_count $limit \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] >= $limit} {
      error "hold_cells: [get_full_name $cell] passes $limit paths, the limit; its classes would be short"
    }
    set master [get_property $cell ref_name]
    if {[llength $paths] == 0} {
      puts $out [format "%s %s %s 0 - none - - - -" [get_full_name $cell] $master $kind]
      continue
    }
    incr timed
    set tally [dict create]
    set worst_path [lindex $paths 0]
    foreach path $paths {
      dict incr tally [lindex [hold_path_class $path] 0]
      if {[get_property $path slack] < [get_property $worst_path slack]} {
        set worst_path $path
      }
    }
    lassign [hold_path_class $worst_path] class speed_class
    set classes [join [lmap {name count} $tally { string cat $name = $count }] ,]
    puts $out [format "%s %s %s %d %.1f %s %s %s %s %s" [get_full_name $cell] $master $kind [llength $paths] \
      [get_property $worst_path slack] $class $speed_class [get_full_name [get_property $worst_path startpoint]] \
      [get_full_name [get_property $worst_path endpoint]] $classes]
  }
}
close $out

puts [format "hold_cells: %s, %d delay cells and %d hold buffers, %d on timed paths, worst hold %.1f ps" \
  $::env(HOLD_LEVEL) [llength $delay_cells] [llength $hold_buffers] $timed [expr {[sta::worst_slack_cmd min] * 1e12}]]
