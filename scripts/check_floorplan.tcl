# Floorplan and scan check of a placed level; any failure, or a check that
# cannot run, exits 1

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

# A spare that a metal fix took drives a net
proc spare_used {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL" \
        && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-14s %s" $name $detail]
  } else {
    puts [format "FAIL  %-14s %s" $name $detail]
    incr failures
  }
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

proc center {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_side_of {inst} {
  set box [$inst getBBox]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr west
    } else {
      incr east
    }
  }
  return [expr {$west >= $east ? "west" : "east"}]
}

proc is_flop {master} {
  return [expr {![$master isBlock] && [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]}]
}

# Timing repair may use the clock inverters (CKINVDC) as data repeaters too
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[is_output $iterm] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

# The AND gate that holds a scan output at 0 while scan_en is 0
proc is_scan_hold {inst} {
  return [expr {[string match scan_out_hold_* [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]}]
}

# What a net reaches through buffers and inverters: a list of
# {kind object inversions}, kind being si, port or block
proc scan_reach {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm $parity]
      } elseif {[is_flop $master] && $pin eq "SI"} {
        lappend found [list si $inst $parity]
      } elseif {[is_repeater $master] || ([is_scan_hold $inst] && $pin eq "A")} {
        set output [output_of $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set invert [regexp {^(INV|CKINV)} [$master getName]]
          lappend queue [list [$output getNet] [expr {$parity ^ $invert}]]
        }
      }
    }
  }
  return $found
}

# Whether a pin is driven from a port through repeaters alone, with an even
# number of inversions
proc driven_by_port {iterm port} {
  set net [$iterm getNet]
  set parity 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$parity == 0}]
      }
    }
    set next NULL
    foreach candidate [$net getITerms] {
      set master [[$candidate getInst] getMaster]
      if {[is_output $candidate] && [is_repeater $master]} {
        set next [[[$candidate getInst] findITerm A] getNet]
        set parity [expr {$parity ^ [regexp {^(INV|CKINV)} [$master getName]]}]
      }
    }
    set net $next
  }
  return 0
}

# Walk one chain from a scan input port; returns flops, slice passes and the
# port that it ends on
proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set flops 0
  set blocks 0
  set parity 0
  set seen [dict create]
  while {$net ne "NULL"} {
    set reach {}
    foreach item [scan_reach $net] {
      if {[lindex $item 0] ne "si" || ![dict exists $seen [lindex $item 1]]} {
        lappend reach $item
      }
    }
    set next [lsearch -all -inline -index 0 -not $reach port]
    set ends [lsearch -all -inline -index 0 $reach port]
    if {[llength $next] > 1} {
      error "$port: a net feeds [llength $next] scan inputs"
    }
    if {[llength $next] == 0} {
      if {[llength $ends] != 1} {
        error "$port: chain stops after $flops flops"
      }
      lassign [lindex $ends 0] kind bterm step
      set parity [expr {$parity ^ $step}]
      return [list $flops $blocks [$bterm getName] $parity]
    }
    lassign [lindex $next 0] kind object step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "si"} {
      dict set seen $object 1
      incr flops
      set parity [expr {$parity ^ 1}]
      set net [[$object findITerm QN] getNet]
    } else {
      incr blocks
      set inst [$object getInst]
      set out_pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[$inst findITerm $out_pin] getNet]
    }
  }
  error "$port: chain ends on an unconnected output"
}

if {[catch {
  source [file join $root flow settings.tcl]
  source [file join $root flow units.tcl]
  set level $::env(LEVEL)
  array set cfg [array get $level]
  set def $::env(CHECK_DEF)
  if {![file readable $def]} {
    error "cannot read $def"
  }

  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach master $sram_masters {
    read_lef [file join $lef_dir $master.lef]
  }
  if {$level eq "katydid_pcu"} {
    read_lef $::env(SLICE_LEF)
  }
  read_def $def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set tolerance 0.01

  # Outline: the die polygon and the core against the frozen settings
  set file [open $def]
  set head [read $file 4096]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS ([0-9]+)} $head -> def_units] \
      || ![regexp {DIEAREA ([^;]*);} $head -> die_text]} {
    error "no UNITS or DIEAREA in $def"
  }
  set die_points {}
  foreach {x y} [regexp -all -inline {[-0-9]+} $die_text] {
    lappend die_points [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]]
  }
  lassign $cfg(die_size) want_width want_height
  if {$level eq "pcu_slice"} {
    set want_points [list [list 0 0] [list $want_width $want_height]]
  } else {
    lassign $cfg(notch_size) notch_width notch_height
    set notch_x [expr {$want_width - $notch_width}]
    set notch_y [expr {$want_height - $notch_height}]
    set want_points [list {0 0} [list 0 $want_height] [list $notch_x $want_height] \
      [list $notch_x $notch_y] [list $want_width $notch_y] [list $want_width 0]]
  }
  set outline_ok [expr {[llength $die_points] == [llength $want_points]}]
  if {$outline_ok} {
    foreach have $die_points want $want_points {
      if {abs([lindex $have 0] - [lindex $want 0]) > 0.0005 || abs([lindex $have 1] - [lindex $want 1]) > 0.0005} {
        set outline_ok 0
      }
    }
  }
  set want_core $cfg(core_box)
  set have_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  foreach have $have_core want $want_core {
    if {abs($have - $want) > 0.0005} {
      set outline_ok 0
    }
  }
  result outline $outline_ok [format "die %s, core %s (frozen die %s)" \
    [join $die_points " "] [join [lmap v $have_core {format %.3f $v}] " "] $cfg(die_size)]

  # Utilization
  set cells 0.0
  set macros 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[$master isBlock]} {
      set macros [expr {$macros + [master_area $master]}]
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      # Fill and decap of a finished layout take the free sites, which the band leaves free
      continue
    } else {
      set cells [expr {$cells + [master_area $master]}]
    }
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$level eq "katydid_pcu"} {
    source [file join $root flow top_geometry.tcl]
    set geometry [top_geometry_from_block]
    set core_area [dict get $geometry core_area]
  }
  set ratio [expr {$cells / ($core_area - $macros)}]
  set band $cfg(utilization_band)
  # final_lp places the final revision's netlist in the same outline, and takes its band
  set band_revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : ""}]
  if {$band_revision eq "final_lp"} {
    set band_revision final
  }
  if {[info exists cfg(utilization_band_$band_revision)]} {
    set band $cfg(utilization_band_$band_revision)
  }
  lassign $band low high
  result utilization [expr {$ratio >= $low && $ratio <= $high && $unplaced == 0}] \
    [format "%.1f%% of the free core (band %.0f to %.0f%%), %d unplaced" \
      [expr {100 * $ratio}] [expr {100 * $low}] [expr {100 * $high}] $unplaced]

  # Spares of the final revision: the planned clusters, each complete, every
  # input tied low and every output open, and every logic cell outside the
  # channels within reach of a cluster
  # The spares of the fast speed grade and of final_lp reach the channel cells too.
  if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) in {final fast final_lp}} {
    source [file join $root flow spares.tcl]
    if {[info exists ::env(CHECK_DROP_CLUSTER)]} {
      foreach inst [$block getInsts] {
        if {[string match "spare_$::env(CHECK_DROP_CLUSTER)_*" [$inst getName]]} {
          odb::dbInst_destroy $inst
        }
      }
    }
    set want [dict create $spare_tie_master 1]
    foreach {name count} $spare_kinds($level) {
      dict incr want $name $count
    }
    set clusters [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^spare_([0-9]+)_} [$inst getName] -> index]} {
        dict lappend clusters $index $inst
      }
    }
    set spare_faults {}
    set centers {}
    set spare_count 0
    set used_kinds [dict create]
    set spares_used_allowed [expr {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED)}]
    dict for {index insts} $clusters {
      set have [dict create]
      set tie_net NULL
      foreach inst $insts {
        dict incr have [[$inst getMaster] getName]
        if {[[$inst getMaster] getName] eq $spare_tie_master} {
          set tie_net [[output_of $inst] getNet]
        }
      }
      foreach name [lsort -unique [concat [dict keys $want] [dict keys $have]]] {
        set need [expr {[dict exists $want $name] ? [dict get $want $name] : 0}]
        set got [expr {[dict exists $have $name] ? [dict get $have $name] : 0}]
        if {$need != $got} {
          lappend spare_faults "cluster $index has $got $name for $need"
        }
      }
      set x0 1e9
      set y0 1e9
      set x1 -1e9
      set y1 -1e9
      foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [um [$box xMin]])}]
        set y0 [expr {min($y0, [um [$box yMin]])}]
        set x1 [expr {max($x1, [um [$box xMax]])}]
        set y1 [expr {max($y1, [um [$box yMax]])}]
        if {[[$inst getMaster] getName] eq $spare_tie_master} {
          continue
        }
        incr spare_count

        # A metal fix's spares drive its nets and leave the rest of their inputs tied
        set used 0
        foreach iterm [$inst getITerms] {
          if {[is_output $iterm] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {$used && $spares_used_allowed} {
          dict incr used_kinds [[$inst getMaster] getName]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          set net [$iterm getNet]
          if {[is_output $iterm] && $net ne "NULL"} {
            lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is connected"
          } elseif {![is_output $iterm] && ($net eq "NULL" || $net ne $tie_net)} {
            lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is not tied low"
          }
        }
      }
      lappend centers [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {($x1 - $x0 + $y1 - $y0) / 2}]]
    }
    if {[dict size $clusters] != $spare_clusters($level)} {
      lappend spare_faults "[dict size $clusters] clusters for $spare_clusters($level)"
    }
    set blocks {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
        set box [$inst getBBox]
        lappend blocks [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    set farthest 0.0
    set far_cell ""
    set out_of_reach 0
    set channel_cells 0
    set channel_far 0
    set channel_farthest 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match spare_* [$inst getName]] \
          || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        continue
      }
      lassign [center [$inst getBBox]] x y
      set in_channel 0
      foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 - $spare_channel_width && $x < $bx1 + $spare_channel_width \
            && $y > $by0 - $spare_channel_width && $y < $by1 + $spare_channel_width} {
          set in_channel 1
          break
        }
      }
      # Reach to the cluster's farthest spare
      set nearest 1e9
      foreach point $centers {
        lassign $point center_x center_y extent
        set nearest [expr {min($nearest, abs($x - $center_x) + abs($y - $center_y) + $extent)}]
      }
      if {$in_channel} {
        incr channel_cells
        if {$nearest > $spare_reach} {
          incr channel_far
        }
        set channel_farthest [expr {max($channel_farthest, $nearest)}]
        continue
      }
      if {$nearest > $spare_reach} {
        incr out_of_reach
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_cell [$inst getName]
      }
    }
    if {$out_of_reach > 0} {
      lappend spare_faults "$out_of_reach cells beyond $spare_reach um, such as $far_cell"
    }
    if {$spare_reach_channels && $channel_far > 0} {
      lappend spare_faults "$channel_far channel cells beyond $spare_reach um"
    }
    set used_count 0
    set used_text ""
    dict for {name count} $used_kinds {
      incr used_count $count
      append used_text " [regsub {_ASAP7_75t_.*} $name {}] $count"
    }
    if {$spares_used_allowed} {
      set used_text [format ", %d used (%s), %d free" $used_count [string trim $used_text] \
        [expr {$spare_count - $used_count}]]
    }
    result spares [expr {[llength $spare_faults] == 0}] \
      [format "%d clusters, %d spare cells%s, farthest logic cell %.1f um from a spare of its nearest cluster (reach %.0f um), %d of %d channel cells beyond reach (farthest %.1f um)%s" \
        [dict size $clusters] $spare_count $used_text $farthest $spare_reach $channel_far $channel_cells $channel_farthest \
        [expr {[llength $spare_faults] ? ": [join [lrange $spare_faults 0 3] {; }]" : ""}]]
  }

  # Keep-outs: no cell within the halo of a macro or on a hard blockage
  set halo [expr {$cfg(macro_halo) - $tolerance}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
        [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}] [$inst getName]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [expr {[um [$box xMin]] + $tolerance}] [expr {[um [$box yMin]] + $tolerance}] \
        [expr {[um [$box xMax]] - $tolerance}] [expr {[um [$box yMax]] - $tolerance}] blockage]
    }
  }
  set intruders 0
  set example ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1 owner
      if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
        incr intruders
        set example " ([$inst getName] at $owner)"
        break
      }
    }
  }
  result keep-outs [expr {$intruders == 0}] \
    "$intruders cells in [llength $keepouts] keep-outs$example"

  # Macros: none turned, each facing its logic
  set macro_faults {}
  if {$level eq "pcu_slice"} {
    set decision {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] && [lsearch {R0 MY MX R180} [$inst getOrient]] < 0} {
        lappend macro_faults "[$inst getName] turned [$inst getOrient]"
      }
      if {$name eq $cfg(decision_master)} {
        lappend decision $inst
      } elseif {$name eq $cfg(parameter_master) && [pin_side_of $inst] ne "east"} {
        lappend macro_faults "[$inst getName] pins face [pin_side_of $inst]"
      }
    }
    if {[llength $decision] != 4} {
      lappend macro_faults "[llength $decision] decision SRAMs"
    } else {
      set middle 0.0
      foreach inst $decision {
        set middle [expr {$middle + [lindex [center [$inst getBBox]] 0] / 4.0}]
      }
      set pairs [dict create]
      foreach inst $decision {
        set x [lindex [center [$inst getBBox]] 0]
        set toward [expr {$x < $middle ? "east" : "west"}]
        if {[pin_side_of $inst] ne $toward} {
          lappend macro_faults "[$inst getName] pins face away from the lookup logic"
        }
        dict incr pairs $toward
      }
      if {[dict get $pairs east] != 2 || [dict get $pairs west] != 2} {
        lappend macro_faults "decision SRAMs are not two facing pairs"
      }
    }
  } else {
    set placed {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $cfg(slice_master)} {
        continue
      }
      set index [slice_index $inst]
      lappend placed $index
      lassign [dict get $geometry slots $index] x y orient
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orient} {
        lappend macro_faults "S$index is [$inst getOrient], not $orient"
      }
      if {abs([um [$box xMin]] - $x) > $tolerance || abs([um [$box yMin]] - $y) > $tolerance} {
        lappend macro_faults [format "S%d at (%.3f, %.3f), not (%.3f, %.3f)" \
          $index [um [$box xMin]] [um [$box yMin]] $x $y]
      }
    }
    if {[lsort $placed] ne [lsort [dict keys $cfg(slice_slots)]]} {
      lappend macro_faults "slices found: [lsort $placed]"
    }
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [lsearch {R0 MY MX R180} [$inst getOrient]] < 0} {
        lappend macro_faults "[$inst getName] turned [$inst getOrient]"
      }
    }
  }
  result macros [expr {[llength $macro_faults] == 0}] \
    [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "orientations and pin sides as planned"}]

  # Pin sides
  set pin_faults {}
  set pin_count 0
  set die_x0 [um [$die xMin]]
  set die_x1 [um [$die xMax]]
  set die_y0 [um [$die yMin]]
  if {$level eq "pcu_slice"} {
    set lowest_sram Inf
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $cfg(decision_master)} {
        set lowest_sram [expr {min($lowest_sram, [um [[$inst getBBox] yMin]])}]
      }
    }
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      incr pin_count
      lassign [center [$bterm getBBox]] x y
      if {abs($x - $die_x1) > 0.1 || $y < $cfg(pin_start) - $tolerance || $y > $lowest_sram} {
        lappend pin_faults [format "%s at (%.2f, %.2f)" [$bterm getName] $x $y]
      }
    }
  } else {
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "SIGNAL"} {
        continue
      }
      incr pin_count
      set name [$bterm getName]
      set box [$bterm getBBox]
      set zone [top_pin_zone $geometry $name]
      if {![top_pin_in_zone $geometry $zone [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
        lassign [center $box] x y
        lappend pin_faults [format "%s at (%.2f, %.2f) outside %s" $name $x $y $zone]
      }
    }
  }
  result pin-sides [expr {[llength $pin_faults] == 0}] \
    [format "%d ports, %d misplaced%s" $pin_count [llength $pin_faults] \
      [expr {[llength $pin_faults] ? ": [join [lrange $pin_faults 0 4] {, }]" : ""}]]

  # Scan: every flop a scan flop, chains traced end to end
  set flops 0
  set plain {}
  set unenabled {}
  set scan_en_loads 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master] && (![string match spare_* [$inst getName]] || [spare_used $inst])} {
      incr flops
      if {![string match SDFH* [$master getName]]} {
        lappend plain [$inst getName]
      } elseif {![driven_by_port [$inst findITerm SE] scan_en]} {
        lappend unenabled [$inst getName]
      }
    }
  }
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        continue
      }
      incr loads
      if {[is_repeater [[$iterm getInst] getMaster]]} {
        lappend queue [[output_of [$iterm getInst]] getNet]
      }
    }
    set scan_en_loads [expr {max($scan_en_loads, $loads)}]
  }
  set chained 0
  set chain_faults {}
  set chain_count 0
  set expected {}
  dict for {clock bits} $cfg(scan_chains) {
    lappend expected {*}$bits
  }
  if {$level eq "katydid_pcu"} {
    foreach index [dict keys $cfg(slice_slots)] {
      for {set bit 0} {$bit < 4} {incr bit} {
        lappend expected [expr {4 * $index + $bit}]
      }
    }
  }
  foreach bit [lsort -integer $expected] {
    if {[catch {trace_chain "scan_in\[$bit\]"} chain]} {
      lappend chain_faults $chain
      continue
    }
    lassign $chain length blocks port parity
    incr chained $length
    incr chain_count
    if {$port ne "scan_out\[$bit\]"} {
      lappend chain_faults "scan_in\[$bit\] ends on $port"
    }
    if {$parity} {
      lappend chain_faults "chain $bit inverts"
    }
    if {$length + $blocks == 0} {
      lappend chain_faults "chain $bit is empty"
    }
  }
  # Every scan output comes through buffers from a hold gate fed by scan_en
  foreach bit [lsort -integer $expected] {
    set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
    set gate NULL
    for {set depth 0} {$depth < 16 && $net ne "NULL" && $gate eq "NULL"} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[is_output $iterm]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      if {[is_scan_hold $driver]} {
        set gate $driver
      } elseif {[is_repeater [$driver getMaster]]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    if {$gate eq "NULL"} {
      lappend chain_faults "scan_out\[$bit\] is not held by scan_en"
    } elseif {![driven_by_port [$gate findITerm B] scan_en]} {
      lappend chain_faults "[$gate getName] is not fed by scan_en"
    }
  }
  if {$chained != $flops} {
    lappend chain_faults "$chained of $flops flops on chains"
  }
  if {[llength $plain] > 0} {
    lappend chain_faults "[llength $plain] plain flops, such as [lindex $plain 0]"
  }
  if {[llength $unenabled] > 0} {
    lappend chain_faults "[llength $unenabled] flops with SE off scan_en, such as [lindex $unenabled 0]"
  }
  if {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)} {
    puts "NOTE  scan           the scan_en fanout of a routed level is not judged ($scan_en_loads pins)"
  } elseif {$scan_en_loads > $cfg(scan_en_fanout)} {
    lappend chain_faults "a scan_en net drives $scan_en_loads pins"
  }
  result scan [expr {[llength $chain_faults] == 0}] \
    [format "%d of %d chains, %d flops, scan_en tree fanout %d%s" $chain_count [llength $expected] $flops $scan_en_loads \
      [expr {[llength $chain_faults] ? ": [join [lrange $chain_faults 0 3] {; }]" : ""}]]

  # Routing layers: settings, pins and wires against the specification
  set limits [file join $root signoff $level.limits.toml]
  set file [open $limits]
  set text [read $file]
  close $file
  if {![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> top_layer] \
      || ![regexp {top_supply_layer\s*=\s*"(M[0-9])"} $text -> top_supply_layer]} {
    error "no routing layers in $limits"
  }
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set layer_faults {}
  set signal_top [lindex [split $cfg(signal_layers) -] 1]
  if {[[$tech findLayer $signal_top] getRoutingLevel] > $top_level} {
    lappend layer_faults "signal layers $cfg(signal_layers) above $top_layer"
  }
  if {[[$tech findLayer [lindex [split $cfg(clock_layers) -] 1]] getRoutingLevel] > $top_level} {
    lappend layer_faults "clock layers $cfg(clock_layers) above $top_layer"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set limit [expr {[$bterm getSigType] eq "SIGNAL" ? $top_level : $supply_level}]
        if {[$layer getRoutingLevel] > $limit} {
          lappend layer_faults "[$bterm getName] pin on [$layer getName]"
        }
      }
    }
  }
  set file [open $def]
  set text [read $file]
  close $file
  set nets_start [string first "\nNETS " $text]
  if {$nets_start >= 0} {
    set nets [string range $text $nets_start [string first "\nEND NETS" $text $nets_start]]
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M[0-9]+)} $nets] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend layer_faults "signal wire on $layer"
        break
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_level} {
          lappend layer_faults "[$net getName] strap on [[$box getTechLayer] getName]"
          break
        }
      }
    }
  }
  result layers [expr {[llength $layer_faults] == 0}] \
    [format "signal to %s, supply to %s%s" $top_layer $top_supply_layer \
      [expr {[llength $layer_faults] ? ": [join [lrange $layer_faults 0 3] {; }]" : ""}]]
} message]} {
  puts "FAIL  could not run: $message"
  exit 1
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
