# Fast speed grade (clk_core at 833 ps): threshold rules and the SLVT choice.
# Sourced by load.tcl when REVISION=fast; see the specification, section
# "Fast speed grade".

source [file join $flow_dir path_class.tcl]

# Repair and sizing choose among LVT cells only. RVT stays for the hold delay
# cells, which unset_dont_use frees by name where hold is repaired: one RVT
# delay cell gives more delay than its LVT twin in the same site, so fewer of
# them crowd the SRAM inputs. SLVT stays barred to repair, so that every SLVT
# cell is one that swap_slvt chose.
lappend dont_use_cells *_ASAP7_75t_R
set scan_gate_vt L

# The specification caps SLVT at 28% of the cells of each level. The flow
# stops at 25%, so that cells which later repairs remove cannot lift the
# share over the cap.
set slvt_ceiling_pct 25.0

# Setup margin (ps) below which a path's cells become SLVT, by stage. Placement
# and global-route estimates run ahead of the extracted wires, so the early
# stages ask for more.
array set slvt_margin {
  place 40
  cts 25
  groute 20
  eco 5
}

# Cells that count for the share: every standard cell but taps, fill and decap
proc vt_counts {} {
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
  return [list $cells $slvt]
}

# The SLVT twin of a cell's master, or "" where there is none
proc slvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master_name -> base vt]} {
    return ""
  }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {$twin eq ""} {
    return ""
  }
  return [get_name [lindex $twin 0]]
}

# Swap to SLVT the cells of every setup path whose slack is under the margin,
# worst path first, until no path is under it, the ceiling is reached or six
# rounds have passed. Only the data path's cells change: clock-tree cells,
# spares and cells kept by dont_touch stay as they are. Each cell keeps its
# footprint, so placement and routing do not move.
proc swap_slvt {stage} {
  global slvt_margin slvt_ceiling_pct
  set margin $slvt_margin($stage)
  set block [ord::get_db_block]
  lassign [vt_counts] cells slvt
  set ceiling [expr {int(floor($slvt_ceiling_pct / 100.0 * $cells))}]
  array set by_class {}
  set swapped 0
  for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max [expr {$margin * 1e-12}] -sort_by_slack]
    if {[llength $paths] == 0} {
      break
    }
    set round_swaps 0
    foreach path $paths {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set points {}
      foreach point [get_property $path points] {
        if {![catch {get_property $point pin} pin] && $pin ne ""} {
          lappend points $pin
        }
      }
      set class [path_class $start $end [join [lmap pin $points {get_full_name $pin}] " "]]
      foreach pin $points {
        # A port has no instance part
        if {[string first / [get_full_name $pin]] < 0} {
          continue
        }
        set inst_name [get_name [get_cells -of_objects $pin]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* $inst_name]} {
          continue
        }
        set master_name [[$inst getMaster] getName]
        if {[string match CK* $master_name] || [string match ICG* $master_name]} {
          continue
        }
        set twin [slvt_twin $master_name]
        if {$twin eq ""} {
          continue
        }
        if {$slvt >= $ceiling} {
          break
        }
        replace_cell $inst_name $twin
        incr slvt
        incr swapped
        incr round_swaps
        if {![info exists by_class($class)]} {
          set by_class($class) 0
        }
        incr by_class($class)
      }
      if {$slvt >= $ceiling} {
        break
      }
    }
    puts [format "slvt: %s round %d, %d paths under %d ps, %d cells swapped, worst %.1f ps" $stage $round \
      [llength $paths] $margin $round_swaps [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {$round_swaps == 0 || $slvt >= $ceiling} {
      break
    }
  }
  set classes {}
  foreach class [lsort [array names by_class]] {
    lappend classes "$class $by_class($class)"
  }
  lassign [vt_counts] cells slvt
  puts [format "slvt: %s swapped %d cells (%s); SLVT %d of %d cells, %.1f%%, ceiling %.1f%%" $stage $swapped \
    [join $classes ", "] $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}] $slvt_ceiling_pct]
}

# Slew and capacitance violations on the extracted wires. The functional
# SDC holds scan_en at 0, which leaves the scan enable's buffer tree without
# slews, so it is freed for the count; sign-off judges that tree too.
proc electrical_violations {} {
  unset_case_analysis [get_ports scan_en]
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_en]
  puts "slvt: eco sees $violations slew and capacitance violations with scan_en free"
  return $violations
}

# Switching inputs that reach logic other than a buffer, as placement leaves
# none. Timing repair after placement may take a port buffer out on a
# bounded path (rst_core_n at 833 ps), and sign-off wants a buffer at every
# port that switches.
proc bare_inputs {} {
  set bare_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
      continue
    }
    set bare 0
    set clock 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
      } elseif {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {$bare && !$clock} {
      lappend bare_nets [$net getName]
    }
  }
  return $bare_nets
}

proc revision_step {step} {
  switch -- $step {
    place_before_setup_repair { swap_slvt place }
    cts_before_setup_repair { swap_slvt cts }
    groute_before_setup_repair { swap_slvt groute }
    cts_after_tree {}
    eco_extracted {
      swap_slvt eco
      set bare [llength [bare_inputs]]
      puts "slvt: eco sees $bare inputs without a port buffer"
      uplevel #0 [list set eco_electrical [expr {[electrical_violations] + $bare}]]
    }
    eco_electrical_repair {
      global port_buffer
      unset_case_analysis [get_ports scan_en]
      repair_design
      set_case_analysis 0 [get_ports scan_en]
      foreach net [bare_inputs] {
        set buffer [insert_buffer -net $net -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
      }
    }
    default { error "revision_step: no step $step" }
  }
}
