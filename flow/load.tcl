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

# Settings of the layout tool's own, kept outside the flow
proc tool_hook {name} {
  if {[info exists ::env(PNR_HOOKS)]} {
    set hook [file join $::env(PNR_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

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

# The kit ships a second, later FF view of the RVT simple cells. Sign-off
# reads the first release of every group, so the flow does too.
proc cell_liberty {group vt corner} {
  global lib_dir
  set release [dict get {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} $group]
  return [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release]
}

proc read_timing_libraries {corner} {
  global lib_dir vt_tags sram_masters level
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty [cell_liberty $group $tag $corner]
    }
  }
  foreach master $sram_masters {
    read_liberty [file join $lib_dir $master.lib]
  }
  if {$level eq "katydid_pcu"} {
    read_liberty [slice_view [string tolower $corner].lib]
  }
}

# Both corners in one session: SS for setup, FF for hold. The SRAMs have one
# typical view, which serves in both, and the slice its own view per corner.
proc read_corner_libraries {} {
  global lib_dir vt_tags sram_masters level
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_tags {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty -corner $corner [cell_liberty $group $vt $tag]
      }
    }
    foreach master $sram_masters {
      read_liberty -corner $corner [file join $lib_dir $master.lib]
    }
    if {$level eq "katydid_pcu"} {
      read_liberty -corner $corner [slice_view [string tolower $tag].lib]
    }
  }
}

# Wire values, parasitics, SDC and barred cells; the SDC carries the derates.
# Behind the tree the SDC counts port budgets from the registers' mean clock
# arrival, so the parasitics it is measured on come first: placement or
# global_routing estimates, or a SPEF file.
proc setup_timing {{parasitics ""}} {
  global platform_dir dont_use_cells
  source [file join $platform_dir setRC.tcl]
  switch -- $parasitics {
    "" {}
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default { read_spef $parasitics }
  }
  read_sdc $::env(SDC)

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
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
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
    if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  set line [format "%s: cells %d, area %.1f um2, utilization %.1f%%, SLVT %.1f%%, worst slack %.1f ps, TNS %.1f ps" \
    $stage $cells $area [expr {100 * $ratio}] [expr {100.0 * $slvt / max($cells, 1)}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    append line [format ", hold %.1f ps, hold TNS %.1f ps" \
      [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  }
  puts $line
  set file [open [file join $reports_dir $stage.summary] w]
  puts $file $line
  close $file
}

if {$level eq "katydid_pcu"} {
  source [file join $flow_dir top_geometry.tcl]
}

# Steps that a revision adds to the shared stage scripts. The released
# revisions add none; REVISION=fast loads the speed grade's threshold choice
# and REVISION=final_lp the power respin's settings, each of which redefines
# this procedure.
proc revision_step {step} {}
if {[info exists ::env(REVISION)] && $::env(REVISION) in {fast final_lp}} {
  source [file join $flow_dir $::env(REVISION).tcl]
}

# Digest of every supply wire and via, to show that a grid was kept
proc grid_digest {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getName]
        } else {
          set layer [[$box getBlockVia] getName]
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set text [join [lsort $shapes] "\n"]
  return "[llength $shapes]-[format %08x [zlib crc32 $text]]"
}
