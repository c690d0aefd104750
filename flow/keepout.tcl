# Keep-outs around placed macros

proc macro_insts {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Side of a placed macro on which its signal pins lie
proc pin_side {inst} {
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

# Close the gaps between a macro and the core edge or another macro that are
# too narrow for tapped rows, so that no cell lands in a sliver.
proc block_macro_gaps {limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [dbu $limit]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set west [$core xMin]
    set east [$core xMax]
    set south [$core yMin]
    set north [$core yMax]
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set overlap_y [expr {[$obox yMin] < $y1 && [$obox yMax] > $y0}]
      set overlap_x [expr {[$obox xMin] < $x1 && [$obox xMax] > $x0}]
      if {$overlap_y && [$obox xMax] <= $x0} { set west [expr {max($west, [$obox xMax])}] }
      if {$overlap_y && [$obox xMin] >= $x1} { set east [expr {min($east, [$obox xMin])}] }
      if {$overlap_x && [$obox yMax] <= $y0} { set south [expr {max($south, [$obox yMax])}] }
      if {$overlap_x && [$obox yMin] >= $y1} { set north [expr {min($north, [$obox yMin])}] }
    }
    set gaps {}
    if {$x0 > $west && $x0 - $west < $limit} { lappend gaps [list $west $y0 $x0 $y1] }
    if {$east > $x1 && $east - $x1 < $limit} { lappend gaps [list $x1 $y0 $east $y1] }
    if {$y0 > $south && $y0 - $south < $limit} { lappend gaps [list $x0 $south $x1 $y0] }
    if {$north > $y1 && $north - $y1 < $limit} { lappend gaps [list $x0 $y1 $x1 $north] }
    foreach gap $gaps {
      lassign $gap gx0 gy0 gx1 gy1
      create_blockage -region [list [um $gx0] [um $gy0] [um $gx1] [um $gy1]]
    }
  }
}

# Keep the strip along a macro's pins half empty for the hold buffers that
# its inputs will need after the clock tree.
proc reserve_pin_room {inst width density} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set width [dbu $width]
  if {[pin_side $inst] eq "west"} {
    set x0 [expr {max([$core xMin], [$box xMin] - $width)}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {min([$core xMax], [$box xMax] + $width)}]
  }
  if {$x1 > $x0} {
    create_blockage -region [list [um $x0] [um [$box yMin]] [um $x1] [um [$box yMax]]] \
      -max_density $density
  }
}

# The pin strips only steer global placement; later legalization and hold
# repair may fill them.
proc release_pin_room {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# Stretches of a left or right edge where horizontal supply straps run, as
# place_pins exclusions, so that no pin lands on a strap
proc strap_exclusions {edge low high layer} {
  set excluded {}
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        set strap_low [expr {[um [$box yMin]] - 0.1}]
        set strap_high [expr {[um [$box yMax]] + 0.1}]
        if {$strap_high > $low && $strap_low < $high} {
          lappend excluded -exclude [format "%s:%.3f-%.3f" $edge $strap_low $strap_high]
        }
      }
    }
  }
  return $excluded
}
