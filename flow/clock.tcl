# SRAM clock pins and the register tree

# Take the SRAMs' clock pins off their net, so that the tree builder does not
# give them a macro tree of their own, and return {iterm clock_port} pairs.
proc detach_sram_clocks {} {
  global sram_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set port [clock_root $iterm]
    $iterm disconnect
    lappend detached [list $iterm $port]
  }
  return $detached
}

proc is_clock_leaf {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(BUF|CKINV|INV)} [$master getName]]} {
    return 0
  }
  set net [[leaf_output $inst] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Clock port behind a tree buffer through buffers and inverters alone, or ""
# if a clock gate or an odd count of inverters lies on the way
proc plain_clock_root {inst} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[string match *INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inversions % 2 == 0 ? [$bterm getName] : ""}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# Give each SRAM clock pin a buffer of its own beside the pin, driven from the
# input of the nearest ungated leaf of the same port, so that the SRAM sees the
# registers' latency without loading a leaf with its 25 fF pin and a long wire.
proc hang_sram_clocks {detached} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[is_clock_leaf $inst]} {
      lappend leaves $inst
    }
  }
  set index 0
  foreach pair $detached {
    lassign $pair iterm port
    set pin [$iterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best ""
    set best_distance Inf
    foreach inst $leaves {
      if {[plain_clock_root $inst] ne $port} {
        continue
      }
      lassign [inst_center $inst] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no register tree of $port for [[$iterm getInst] getName]"
    }

    set master [$best getMaster]
    set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [leaf_output $buffer] connect $net
    $iterm connect $net
    set macro [[$iterm getInst] getBBox]
    set x [expr {$px < ([$macro xMin] + [$macro xMax]) / 2 ? $px - [$master getWidth] - [dbu 1.0] : $px + [dbu 1.0]}]
    $buffer setLocation $x [expr {$py - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "clock: [[$iterm getInst] getName] on [$net getName] ([$master getName]), fed beside [$best getName] %.1f um away" \
      [um $best_distance]]
    incr index
  }
}

proc leaf_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}
