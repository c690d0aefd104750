# Top outline: three slots by two of slice size, the northeast one cut out

# Slot origins snap to a step on which mirrored and plain slices keep their
# M4 and M6 pins on the top's tracks.
set slot_step_x 0.576
set slot_step_y 0.192

proc top_geometry {slice_width slice_height} {
  global katydid_pcu slot_step_x slot_step_y
  set margin $katydid_pcu(edge_margin)
  set core_margin $katydid_pcu(core_margin)
  set channel $katydid_pcu(channel)

  set columns [list $margin]
  lappend columns [expr {$margin + [snap_down [expr {$slice_width + $channel}] $slot_step_x]}]
  lappend columns [expr {[lindex $columns 1] + [lindex $columns 1] - $margin}]
  set rows [list $margin]
  lappend rows [expr {$margin + [snap_down [expr {$slice_height + $channel}] $slot_step_y]}]

  set die_width [expr {[lindex $columns 2] + $slice_width + $margin}]
  set die_height [expr {[lindex $rows 1] + $slice_height + $margin}]

  # The notch starts one channel east of S1 and one step above S3
  set notch_x [lindex $columns 2]
  set notch_y [expr {[lindex $rows 0] + $slice_height + $katydid_pcu(notch_step)}]

  lassign $katydid_pcu(die_size) frozen_width frozen_height
  lassign $katydid_pcu(notch_size) frozen_notch_width frozen_notch_height
  foreach {name have want} [list die_width $die_width $frozen_width die_height $die_height $frozen_height \
      notch_width [expr {$die_width - $notch_x}] $frozen_notch_width \
      notch_height [expr {$die_height - $notch_y}] $frozen_notch_height] {
    if {abs($have - $want) > 0.0005} {
      error [format "top outline: %s %.3f um, frozen at %.3f um" $name $have $want]
    }
  }

  set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set core_x0 $core_margin
  set core_y0 $core_margin
  set core_x1 [expr {$die_width - $core_margin}]
  set core_y1 [expr {$die_height - $core_margin}]
  set core_notch_x [expr {$notch_x - $core_margin}]
  set core_notch_y [expr {$notch_y - $core_margin}]
  set core [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_y1 $core_x0 $core_y1]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) \
    - ($core_x1 - $core_notch_x) * ($core_y1 - $core_notch_y)}]

  set slots {}
  dict for {index slot} $katydid_pcu(slice_slots) {
    lassign $slot column row orient
    dict set slots $index [list [lindex $columns $column] [lindex $rows $row] $orient]
  }
  set top_slot [list [lindex $columns 1] [lindex $rows 0] \
    [expr {[lindex $columns 1] + $slice_width}] [expr {[lindex $rows 0] + $slice_height}]]

  return [dict create \
    die $die core $core core_area $core_area \
    die_width $die_width die_height $die_height \
    slice_width $slice_width slice_height $slice_height \
    columns $columns rows $rows slots $slots top_slot $top_slot \
    notch_x $notch_x notch_y $notch_y \
    change_channel [list [expr {[lindex $rows 0] + $slice_height}] [lindex $rows 1]]]
}

proc top_geometry_from_block {} {
  global katydid_pcu
  set master [[ord::get_db] findMaster $katydid_pcu(slice_master)]
  if {$master eq "NULL"} {
    error "no $katydid_pcu(slice_master) view loaded"
  }
  return [top_geometry [um [$master getWidth]] [um [$master getHeight]]]
}

# Slice index from its scan inputs, through any buffers: slice n takes
# scan_in[4n+3:4n]
proc slice_index {inst} {
  set net [[$inst findITerm {scan_in[0]}] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        return [expr {$bit / 4}]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "OUTPUT" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set net $next
  }
  error "cannot tell which slice [$inst getName] is from its scan inputs"
}

proc top_pin_zone {geometry name} {
  if {[string match chg_* $name]} {
    return change
  } elseif {[string match dec_* $name]} {
    return decision
  }
  return south
}

# A pin belongs to its zone when its shape touches that stretch of the edge
proc top_pin_in_zone {geometry zone x0 y0 x1 y1} {
  global katydid_pcu
  set slack 0.005
  switch $zone {
    change {
      lassign [dict get $geometry change_channel] low high
      return [expr {abs($x0) < $slack && $y0 > $low && $y1 < $high}]
    }
    decision {
      set notch_x [dict get $geometry notch_x]
      set notch_y [dict get $geometry notch_y]
      set reach $katydid_pcu(dec_pin_reach)
      set on_west [expr {abs($x1 - $notch_x) < $slack && $y0 >= $notch_y && $y1 <= $notch_y + $reach}]
      set on_south [expr {abs($y1 - $notch_y) < $slack && $x0 >= $notch_x && $x1 <= $notch_x + $reach}]
      return [expr {$on_west || $on_south}]
    }
    south {
      lassign [dict get $geometry top_slot] slot_x0 slot_y0 slot_x1 slot_y1
      return [expr {abs($y0) < $slack && $x0 >= $slot_x0 && $x1 <= $slot_x1}]
    }
  }
  return 0
}
