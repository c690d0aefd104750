# Scan flop swap and chain stitching

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set base "[$inst getName]_$pin"
    set name $base
    set index 0
    while {[$block findNet $name] ne "NULL"} {
      set name "${base}_[incr index]"
    }
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_flop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

# Swap every plain rising-edge flop for its scan twin. Both have QN only, so
# the function is kept, and SE joins scan_en at once.
proc scan_swap {} {
  global scan_swap_map
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [port_net scan_en]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> base vt]} {
      continue
    }
    set twin [$db findMaster "[dict get $scan_swap_map $base]_ASAP7_75t_$vt"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
  }

  set plain 0
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && ![is_scan_flop $inst]} {
      puts "scan: not swapped [$inst getName] ([[$inst getMaster] getName])"
      incr plain
    }
  }
  puts "scan: $swapped flops swapped, $plain left plain"
  if {$plain > 0} {
    error "flops without a scan twin"
  }
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[is_output $candidate]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach candidate [$inst getITerms] {
      set mterm [$candidate getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        lappend inputs $candidate
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A chain may end only on a flop whose data comes from registers of its own
# clock, which keeps synchronizer first stages and port registers off the end.
proc can_end_chain {inst domain} {
  set startpoints [get_fanin -to [get_pins "[$inst getName]/D"] -startpoints_only -flat]
  foreach pin $startpoints {
    if {[get_property $pin is_port]} {
      return 0
    }
    set source [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$source eq "NULL" || ![is_flop $source]} {
      return 0
    }
    if {[clock_root [$source findITerm CLK]] ne $domain} {
      return 0
    }
  }
  return 1
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bterm_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops by nearest neighbour from a start point
proc order_chain {flops start} {
  set remaining {}
  foreach inst $flops {
    lappend remaining [list $inst {*}[inst_center $inst]]
  }
  lassign $start x y
  set order {}
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $remaining {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $remaining $best]
    set remaining [lreplace $remaining $best $best]
    lappend order [lindex $entry 0]
    lassign [lrange $entry 1 2] x y
  }
  return $order
}

# Remove a buffer or tie cell left with no load, and so on upstream
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|TIE|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set upstream NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Drive a scan output port from the end of a chain. The chain inverts at
# every flop, so an odd chain ends on an inverter to keep its ends in phase.
# An AND gate with scan_en holds the port at a known value while scan_en is 0,
# since a chain may end on a register that reset does not set: without it the
# port reads unknown after reset. The gate's name marks it for the chain
# tracers, which pass through its A input.
proc drive_scan_out {port source location invert} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dangling $old
  }

  set net [$block findNet $port]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
  }
  $bterm connect $net
  lassign $location x y
  set suffix [string map {[ _ ] {}} $port]

  set hold [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$::scan_gate_vt] "scan_out_hold_$suffix"]
  set held [odb::dbNet_create $block "scan_out_held_$suffix"]
  [$hold findITerm A] connect $source
  [$hold findITerm B] connect [port_net scan_en]
  [$hold findITerm Y] connect $held
  $hold setLocation $x $y
  $hold setPlacementStatus PLACED

  set master [$db findMaster [expr {$invert ? "INVx2_ASAP7_75t_$::scan_gate_vt" : "BUFx2_ASAP7_75t_$::scan_gate_vt"}]]
  set cell [odb::dbInst_create $block $master "scan_out_drive_$suffix"]
  [$cell findITerm A] connect $held
  [$cell findITerm Y] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# Chains inside hardened blocks leave on the top's scan_out bit that matches
# the scan_in bit feeding them
proc connect_block_chains {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm {scan_out[0]}] eq "NULL"} {
      continue
    }
    for {set bit 0} {[$inst findITerm "scan_out\[$bit\]"] ne "NULL"} {incr bit} {
      set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
      set port ""
      if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
          if {[string match scan_in* [$bterm getName]]} {
            set port [string map {scan_in scan_out} [$bterm getName]]
          }
        }
      }
      if {$port eq ""} {
        error "scan: [$inst getName] scan_in\[$bit\] is not fed by a scan input port"
      }
      set source [iterm_net $inst "scan_out\[$bit\]"]
      set box [[$inst findITerm "scan_out\[$bit\]"] getBBox]
      drive_scan_out $port $source [list [$box xMin] [$box yMin]] 0
      puts "scan: [$inst getName] chain $bit leaves on $port"
    }
  }
}

# Stitch the chains by location. chains is a list of clock port and the
# scan_in bits that its flops share.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  connect_block_chains
  set by_domain [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict lappend by_domain [clock_root [$inst findITerm CLK]] $inst
    }
  }
  foreach domain [dict keys $by_domain] {
    if {![dict exists $chains $domain]} {
      error "scan: [llength [dict get $by_domain $domain]] flops on clock '$domain' have no chain"
    }
  }

  dict for {domain bits} $chains {
    set flops {}
    foreach inst [dict get $by_domain $domain] {
      lappend flops [list $inst {*}[inst_center $inst]]
    }
    set flops [lsort -integer -index 2 $flops]
    set count [llength $flops]
    set chain_count [llength $bits]

    # Bands of equal, even length from south to north
    set share [expr {2 * ($count / (2 * $chain_count))}]
    set first 0
    foreach bit $bits {
      set last_index [expr {$bit eq [lindex $bits end] ? $count - 1 : $first + $share - 1}]
      set band {}
      foreach entry [lrange $flops $first $last_index] {
        lappend band [lindex $entry 0]
      }
      set first [expr {$last_index + 1}]

      set order [order_chain $band [bterm_center "scan_in\[$bit\]"]]
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[can_end_chain [lindex $order $index] $domain]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain $bit has no flop that may end it"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

      set previous [port_net "scan_in\[$bit\]"]
      foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [iterm_net $inst QN]
      }
      set length [llength $order]
      set last [lindex $order end]
      drive_scan_out "scan_out\[$bit\]" [iterm_net $last QN] [inst_center $last] [expr {$length % 2}]
      puts "scan: chain $bit on $domain, $length flops, ends on [[lindex $order end] getName]"
    }
  }
}

# Registers on a clock net and below it, in the order of a walk down the tree:
# the registers that the net drives, by nearest neighbour from the point
# reached so far, then each branch (through buffers, inverters and clock
# gates), the nearest first. Returns {registers x y}.
proc tree_walk {net x y} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {[is_output $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      foreach out [$inst getITerms] {
        if {[is_output $out] && [$out getNet] ne "NULL"} {
          lappend branches [list [$out getNet] {*}[inst_center $inst]]
        }
      }
    } elseif {$pin eq "CLK" && [is_scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set order {}
  if {[llength $flops] > 0} {
    set order [order_chain $flops [list $x $y]]
    lassign [inst_center [lindex $order end]] x y
  }
  while {[llength $branches] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $branches {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set branch [lindex $branches $best]
    set branches [lreplace $branches $best $best]
    lassign [tree_walk [lindex $branch 0] $x $y] below x y
    lappend order {*}$below
  }
  return [list $order $x $y]
}

# The net that feeds the first scan input of a chain, found from its scan_in
# port through buffers
proc chain_head_net {bit} {
  set net [port_net "scan_in\[$bit\]"]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
        return $net
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[leaf_output_iterm $inst] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      break
    }
    set net $next
  }
  error "scan: no chain head behind scan_in\[$bit\]"
}

proc leaf_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[is_output $iterm]} {
      return $iterm
    }
  }
  return NULL
}

# Stitch the chains of every clock again once its tree stands, in the order
# of a walk down the tree, so that each flop's scan input comes from a flop on
# the same leaf or the nearest branch. Chains keep their lengths, their scan
# ports and their output gates, which move beside their new last flop. Buffers
# that fed only the old chain are removed.
proc scan_restitch_by_tree {chains} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set by_domain [dict create]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
      set root [clock_root [$inst findITerm CLK]]
      if {$root ne ""} {
        dict lappend by_domain $root $inst
      }
    }
  }
  dict for {domain bits} $chains {
    lassign [tree_walk [port_net $domain] {*}[bterm_center $domain]] order
    set expected [llength [dict get $by_domain $domain]]
    if {[llength $order] != $expected} {
      error "scan: the walk down $domain's tree found [llength $order] scan flops, not $expected"
    }
    set heads {}
    foreach bit $bits {
      lappend heads [chain_head_net $bit]
    }

    # Take every scan input of the domain off its old net
    set old_nets {}
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
      }
    }

    set count [llength $order]
    set chain_count [llength $bits]
    set share [expr {2 * ($count / (2 * $chain_count))}]
    set first 0
    set crossings 0
    foreach bit $bits head $heads {
      set last_index [expr {$bit eq [lindex $bits end] ? $count - 1 : $first + $share - 1}]
      set segment [lrange $order $first $last_index]
      set first [expr {$last_index + 1}]
      for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
        if {[can_end_chain [lindex $segment $index] $domain]} {
          break
        }
      }
      if {$index < 0} {
        error "scan: chain $bit has no flop that may end it"
      }
      set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]

      set previous $head
      set previous_clock ""
      foreach inst $segment {
        [$inst findITerm SI] connect $previous
        set previous [iterm_net $inst QN]
        set clock [[$inst findITerm CLK] getNet]
        if {$previous_clock ne "" && $clock ne $previous_clock} {
          incr crossings
        }
        set previous_clock $clock
      }

      # The output gate takes the new last flop, and the output cell keeps
      # the chain's ends in phase.
      set suffix [string map {[ _ ] {}} "scan_out\[$bit\]"]
      set hold [$block findInst "scan_out_hold_$suffix"]
      set drive [$block findInst "scan_out_drive_$suffix"]
      if {$hold eq "NULL" || $drive eq "NULL"} {
        error "scan: no output gate for scan_out\[$bit\]"
      }
      set tail_input [$hold findITerm A]
      set tail_old [$tail_input getNet]
      $tail_input disconnect
      $tail_input connect $previous
      lappend old_nets [$tail_old getName]
      set invert [expr {[llength $segment] % 2}]
      set drive_master [expr {$invert ? "INVx2_ASAP7_75t_$::scan_gate_vt" : "BUFx2_ASAP7_75t_$::scan_gate_vt"}]
      if {[[$drive getMaster] getName] ne $drive_master} {
        $drive swapMaster [$db findMaster $drive_master]
      }
      lassign [inst_center [lindex $segment end]] x y
      foreach cell [list $hold $drive] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      puts "scan: chain $bit on $domain stitched again down the tree, [llength $segment] flops, ends on [[lindex $segment end] getName]"
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dangling $net
      }
    }
    puts "scan: $domain's chains cross from one clock net to another $crossings times"
  }
}
