# Spare cells of the final revision: clusters on a square grid over the
# standard-cell area, inputs tied low, outputs open

# One cluster by level. The slice carries two of the commonest kinds and of
# its flop; the top, whose count the spread sets, one of each.
set spare_kinds(pcu_slice) {
  INVx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 2
}
set spare_kinds(katydid_pcu) {
  INVx2_ASAP7_75t_L 1
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 1
  NOR2x1_ASAP7_75t_L 1
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}
set spare_clusters(pcu_slice) 15
set spare_clusters(katydid_pcu) 29
set spare_tie_master TIELOx1_ASAP7_75t_L

# An ECO net may run 29 um Manhattan to a spare and back within a tenth of
# the cycle, with the late derate. Nodes stand 20 um apart, so that a cluster
# moved off its node around an SRAM still reaches its grid square.
set spare_pitch 20.0
set spare_reach 29.0
set spare_sram_clearance 2.0
set spare_block_clearance 5.5
set spare_pin_clearance 8.0
set spare_edge_clearance 2.0

# Cells within a channel's width of a slice are channel cells, which the
# reach rule of the final revision leaves out
set spare_channel_width 10.0

# The spares of the fast speed grade and of final_lp reach the top's channel cells too
# (specification, section "Fast speed grade"): its clusters may stand 1 um
# from a slice, the macro halo, so that grid nodes next to a channel find
# free rows inside it. Its top is placed afresh, so the clusters go in
# before placement, where only fixed cells are obstacles. The detour
# allowance stays 94 ps (11% of 833 ps), so the reach stays 29 um.
set spare_revision ""
foreach variable {REVISION CHECK_REVISION} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set spare_revision $::env($variable)
    break
  }
}
set spare_reach_channels 0
if {$spare_revision in {fast final_lp}} {
  set spare_block_clearance 1.0
  set spare_reach_channels 1
  set spare_clusters(katydid_pcu) 48
}

# Free x intervals of a row, from obstacle boxes in database units
proc spare_row_free {row taken low high} {
  set box [$row getBBox]
  set free {}
  set x [expr {max($low, [$box xMin])}]
  set end [expr {min($high, [$box xMax])}]
  foreach interval [lsort -integer -index 0 $taken] {
    lassign $interval tx0 tx1
    if {$tx0 > $x} {
      lappend free [list $x [expr {min($tx0, $end)}]]
    }
    set x [expr {max($x, $tx1)}]
  }
  if {$x < $end} {
    lappend free [list $x $end]
  }
  return $free
}

# Obstacle x intervals by row level
proc spare_take {taken_name obstacle first_height row_height} {
  upvar $taken_name taken
  lassign $obstacle x0 y0 x1 y1
  set low [expr {max(0, ($y0 - $first_height) / $row_height)}]
  set high [expr {($y1 - $first_height - 1) / $row_height}]
  for {set level $low} {$level <= $high} {incr level} {
    dict lappend taken $level [list $x0 $x1]
  }
}

proc spare_taken {taken level} {
  if {[dict exists $taken $level]} {
    return [dict get $taken $level]
  }
  return {}
}

# Leftmost site-aligned x nearest to want where width fits in both rows
proc spare_fit {free_a free_b want width origin site} {
  set best ""
  foreach a $free_a {
    foreach b $free_b {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      set low [expr {$origin + $site * int(ceil(double($low - $origin) / $site))}]
      set last [expr {$high - $width}]
      if {$last < $low} {
        continue
      }
      set x [expr {$origin + $site * int(round(double($want - $origin) / $site))}]
      set x [expr {min(max($x, $low), $origin + $site * int(floor(double($last - $origin) / $site)))}]
      if {$x < $low} {
        continue
      }
      if {$best eq "" || abs($x - $want) < abs($best - $want)} {
        set best $x
      }
    }
  }
  return $best
}

# Place the clusters. With all_cells, every placed cell is an obstacle (a
# routed level); otherwise only fixed cells are (before detailed placement).
proc insert_spares {all_cells} {
  global level spare_kinds spare_clusters spare_tie_master spare_pitch spare_sram_clearance spare_block_clearance
  global spare_pin_clearance spare_edge_clearance sram_masters
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [dbu $spare_pitch]

  # Obstacles
  set obstacles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      set sram [expr {[lsearch -exact $sram_masters [$master getName]] >= 0}]
      set clearance [dbu [expr {$sram ? $spare_sram_clearance : $spare_block_clearance}]]
      lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    } elseif {[$inst isPlaced] && ($all_cells || [$inst isFixed])} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set clearance [dbu $spare_pin_clearance]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend obstacles [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
  set clearance [dbu $spare_edge_clearance]
  set x_low [expr {[$core xMin] + $clearance}]
  set x_high [expr {[$core xMax] - $clearance}]
  set y_low [expr {[$core yMin] + $clearance}]
  set y_high [expr {[$core yMax] - $clearance}]

  # Cells of a cluster, split over two rows
  set cells {}
  foreach {name count} $spare_kinds($level) {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $name
    }
  }
  lappend cells $spare_tie_master
  set rows_of_cells [list {} {}]
  set widths {0 0}
  foreach name [lsort -command {apply {{a b} {
      set width_a [[[ord::get_db] findMaster $a] getWidth]
      set width_b [[[ord::get_db] findMaster $b] getWidth]
      expr {$width_b - $width_a}
    }}} $cells] {
    set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows_of_cells $side [concat [lindex $rows_of_cells $side] [list $name]]
    lset widths $side [expr {[lindex $widths $side] + [[$db findMaster $name] getWidth]}]
  }
  set width [expr {max([lindex $widths 0], [lindex $widths 1])}]

  # Row segments by height; macros cut a row into several
  set levels [dict create]
  foreach row [$block getRows] {
    dict lappend levels [[$row getBBox] yMin] $row
  }
  set heights [lsort -integer [dict keys $levels]]
  set first_height [lindex $heights 0]
  set row_height [expr {[lindex $heights 1] - $first_height}]
  set taken [dict create]
  foreach obstacle $obstacles {
    spare_take taken $obstacle $first_height $row_height
  }

  # Grid nodes, nearest free pair of rows for each
  set cluster 0
  set kinds_placed {}
  for {set node_y [expr {[$core yMin] + $pitch / 2}]} {$node_y < [$core yMax]} {incr node_y $pitch} {
    for {set node_x [expr {[$core xMin] + $pitch / 2}]} {$node_x < [$core xMax]} {incr node_x $pitch} {
      set best ""
      for {set index 0} {$index < [llength $heights] - 1} {incr index} {
        set segments_a [dict get $levels [lindex $heights $index]]
        set segments_b [dict get $levels [lindex $heights [expr {$index + 1}]]]
        set row_a [lindex $segments_a 0]
        set row_b [lindex $segments_b 0]
        set box_a [$row_a getBBox]
        set box_b [$row_b getBBox]
        if {[$box_b yMin] != [$box_a yMax] || [$box_a yMin] < $y_low || [$box_b yMax] > $y_high} {
          continue
        }
        set dy [expr {abs(([$box_a yMin] + [$box_b yMax]) / 2 - $node_y)}]
        if {$dy > $pitch / 2 || ($best ne "" && $dy >= [lindex $best 0])} {
          continue
        }
        set site [[$row_a getSite] getWidth]
        set free_a {}
        foreach segment $segments_a {
          lappend free_a {*}[spare_row_free $segment [spare_taken $taken $index] $x_low $x_high]
        }
        set free_b {}
        foreach segment $segments_b {
          lappend free_b {*}[spare_row_free $segment [spare_taken $taken [expr {$index + 1}]] $x_low $x_high]
        }
        set x [spare_fit $free_a $free_b [expr {$node_x - $width / 2}] $width [$box_a xMin] $site]
        if {$x eq ""} {
          continue
        }
        set distance [expr {$dy + abs($x + $width / 2 - $node_x)}]
        if {$distance > $pitch / 2} {
          continue
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row_a $row_b $x]
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best distance row_a row_b x

      # Cells, tie and net
      set tie_net [odb::dbNet_create $block "spare_${cluster}_low"]
      set placed {}
      foreach row [list $row_a $row_b] names $rows_of_cells {
        set cell_x $x
        set cell_y [[$row getBBox] yMin]
        foreach name $names {
          set master [$db findMaster $name]
          set kind [string tolower [lindex [split $name _] 0]]
          set count [expr {[dict exists $kinds_placed $cluster,$kind] ? [dict get $kinds_placed $cluster,$kind] : 0}]
          dict set kinds_placed $cluster,$kind [expr {$count + 1}]
          if {$name eq $spare_tie_master} {
            set inst_name "spare_${cluster}_tie"
          } else {
            set inst_name "spare_${cluster}_${kind}_$count"
          }
          set inst [odb::dbInst_create $block $master $inst_name]
          $inst setOrient [$row getOrient]
          $inst setLocation $cell_x $cell_y
          $inst setPlacementStatus FIRM
          incr cell_x [$master getWidth]
          lappend placed $inst
        }
        spare_take taken [list $x $cell_y [expr {$x + $width}] [[$row getBBox] yMax]] $first_height $row_height
      }
      foreach inst $placed {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          } elseif {[[$inst getMaster] getName] eq $spare_tie_master} {
            $iterm connect $tie_net
          }
        }
        if {![string match SDF* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
      }
      $tie_net setDoNotTouch 1
      puts [format "spares: cluster %d at %.3f %.3f, %.3f um from its node" \
        $cluster [um $x] [um [[$row_a getBBox] yMin]] [um $distance]]
      incr cluster
    }
  }
  puts "spares: $cluster clusters of [llength $cells] cells"
  if {$cluster != $spare_clusters($level)} {
    error "spares: $cluster clusters where the plan has $spare_clusters($level)"
  }
  global_connect
}
