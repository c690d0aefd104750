# Revision final_lp: the power respin's layout settings (REVISION=final_lp)

# Repair sizes among LVT cells, and RVT serves the hold delay cells alone, as
# in the fast grade. The fast grade's SLVT swaps are not called here.
source [file join $flow_dir fast.tcl]

# The tree builder keeps about 40 ps back for legalizing and routing
# (CTS-0911). Under a lower limit it can never meet, it buys skew with
# buffers: 276 in the final slice against 184 in the base.
set clock_max_skew 40

# SRAM clock lead: levels above the leaf, the setup slack (ps) that the
# inputs keep at the slow corner, and the hold slack at which it stops
set sram_clock_max_lead 4
set sram_clock_setup_keep 10.0
set sram_clock_hold_aim 15.0

# Data, address and control pins of an SRAM
proc sram_input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$mterm getName] ne "clk"
        && [$iterm getNet] ne "NULL"} {
      lappend pins [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/[$mterm getName]"]
    }
  }
  return [concat {*}$pins]
}

proc worst_at_pins {pins delay corner} {
  if {[llength $pins] == 0} {
    return Inf
  }
  set paths [find_timing_paths -path_delay $delay -corner $corner -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    return Inf
  }
  # Slack comes in the SDC's unit, ps
  return [get_property [lindex $paths 0] slack]
}

# Move each SRAM clock buffer's input up the tree, one level at a time, while
# the SRAM's inputs keep the setup slack asked for. A level is the input net
# of the driving tree buffer of the net that feeds the SRAM buffer now.
proc lead_sram_clocks {} {
  global sram_clock_max_lead sram_clock_setup_keep sram_clock_hold_aim
  set block [ord::get_db_block]
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_sram_* [$buffer getName]]} {
      continue
    }
    set out [[leaf_output $buffer] getNet]
    set sram ""
    foreach iterm [$out getITerms] {
      if {[lsearch -exact $::sram_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
        set sram [$iterm getInst]
      }
    }
    if {$sram eq ""} {
      error "lead_sram_clocks: [$buffer getName] drives no SRAM"
    }
    set pins [sram_input_pins $sram]
    estimate_parasitics -placement
    set setup [worst_at_pins $pins max slow]
    set hold [worst_at_pins $pins min fast]
    set start_setup $setup
    set start_hold $hold
    set level 0
    set input [$buffer findITerm A]
    while {$level < $sram_clock_max_lead && $hold < $sram_clock_hold_aim} {
      set net [$input getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]
          || [string match *INV* [[$driver getMaster] getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      $input disconnect
      $input connect $upper
      estimate_parasitics -placement
      set new_setup [worst_at_pins $pins max slow]
      if {$new_setup < $sram_clock_setup_keep && $new_setup < $setup} {
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        break
      }
      set setup $new_setup
      set hold [worst_at_pins $pins min fast]
      incr level
    }
    puts [format "sram_clock: %s led by %d level(s); input setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" \
      [$sram getName] $level $start_setup $setup $start_hold $hold]
  }
}

# Hold margins. The repair pads every end that meets hold within its own
# allowance for coupling and variation whenever its margin is 0 or a little
# above: 601 ends and 655 delay cells at the final_lp slice's global route,
# with no end failing. The SDC's 10 ps hold uncertainty is that allowance
# here, so repair runs just under 0, which turns the padding off, and the
# routed ECO gives each end still under 5 ps one delay cell where its setup
# slack allows. At the top the floor is 10 ps, because flat timing measures
# the input ports against a mean clock arrival that takes in the slices'
# registers, and the change bus's port registers lost 6 ps of hold there.
set cfg(hold_margin) -0.01
set cfg(eco_hold_margin) -0.01
set hold_floor [expr {$level eq "katydid_pcu" ? 10.0 : 5.0}]
set hold_floor_setup 40.0
set hold_floor_cell HB1xp67_ASAP7_75t_R

# Data pins whose hold slack at the fast corner is under the floor
proc narrow_hold_ends {} {
  global hold_floor
  set ends {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_floor] {
    lappend ends [get_property $path endpoint]
  }
  return $ends
}

# Up to three rounds, since one delay cell may not lift an end far enough
proc raise_narrow_holds {ends} {
  global hold_floor_setup hold_floor_cell
  for {set round 1} {$round <= 3 && [llength $ends] > 0} {incr round} {
    set raised 0
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set setup [worst_at_pins [list $pin] max slow]
      if {$setup < $hold_floor_setup} {
        continue
      }
      insert_buffer -load_pins [list $pin] -buffer_cell $hold_floor_cell -buffer_name hold_floor -net_name hold_floor_net
      incr raised
    }
    puts "final_lp: round $round, [llength $ends] ends under the hold floor, $raised given a delay cell"
    if {$raised == 0} {
      break
    }
    set ends [narrow_hold_ends]
  }
}

proc revision_step {step} {
  switch -- $step {
    place_before_setup_repair {}
    cts_after_tree {
      global cfg
      scan_restitch_by_tree $cfg(scan_chains)
    }
    cts_before_setup_repair { lead_sram_clocks }
    groute_before_setup_repair {}
    eco_extracted {
      set bare [llength [bare_inputs]]
      set ::narrow_ends [narrow_hold_ends]
      puts "final_lp: eco sees $bare inputs without a port buffer, [llength $::narrow_ends] ends under the hold floor"
      uplevel #0 [list set eco_electrical [expr {[electrical_violations] + $bare + [llength $::narrow_ends]}]]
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
      raise_narrow_holds $::narrow_ends
    }
    default { error "revision_step: no step $step" }
  }
}
