# Design loading and timing set-up shared by the stage scripts

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir units.tcl]

set level $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
array set cfg [array get $level]

set_thread_count $::env(THREADS)

proc slice_view {kind} {
  return [file join $::env(SLICE_DIR) pcu_slice.$kind]
}

proc read_physical_libraries {} {
  global tech_lef lef_dir vt_tags sram_masters level
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach master $sram_masters {
    read_lef [file join $lef_dir $master.lef]
  }
  if {$level eq "katydid_pcu"} {
    read_lef [slice_view lef]
  }
}

proc read_timing_libraries {corner} {
  global lib_dir vt_tags sram_masters level
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob [file join $lib_dir asap7sc7p5t_${group}_${tag}VT_${corner}_nldm_*.lib*]] {
        read_liberty $file
      }
    }
  }
  foreach master $sram_masters {
    read_liberty [file join $lib_dir $master.lib]
  }
  if {$level eq "katydid_pcu"} {
    read_liberty [slice_view lib]
  }
}

# SDC, wire values and barred cells; the SDC carries the derates
proc setup_timing {} {
  global platform_dir dont_use_cells
  read_sdc $::env(SDC)
  source [file join $platform_dir setRC.tcl]

  set barred {}
  foreach pattern $dont_use_cells {
    lappend barred {*}[get_lib_cells -quiet */$pattern]
  }
  set_dont_use $barred
}

# Taps carry no logic, so the netlist leaves them out for equivalence
proc save_stage {name} {
  global results_dir tap_master
  write_db [file join $results_dir $name.odb]
  write_def [file join $results_dir $name.def]
  write_verilog -remove_cells [list $tap_master] [file join $results_dir $name.v]
}

# Standard-cell area, taps included, over the core less the macros
proc utilization {} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {[info procs top_geometry_from_block] ne ""} {
    set core_area [dict get [top_geometry_from_block] core_area]
  }
  return [list $cells [expr {$cells / ($core_area - $macros)}]]
}

proc report_summary {stage} {
  global reports_dir
  lassign [utilization] area ratio
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![string match TAPCELL* $name]} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set line [format "%s: cells %d, area %.1f um2, utilization %.1f%%, SLVT %.1f%%, worst slack %.1f ps, TNS %.1f ps" \
    $stage $cells $area [expr {100 * $ratio}] [expr {100.0 * $slvt / max($cells, 1)}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $line
  set file [open [file join $reports_dir $stage.summary] w]
  puts $file $line
  close $file
}

if {$level eq "katydid_pcu"} {
  source [file join $flow_dir top_geometry.tcl]
}
