# Top floorplan: L outline, slices in their slots, SRAMs, pins, taps, grid
# and scan flops

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir keepout.tcl]
source [file join $flow_dir scan.tcl]

read_physical_libraries
read_timing_libraries SS
read_verilog $::env(NETLIST)
link_design $level
setup_timing

# Outline
set geometry [top_geometry_from_block]
initialize_floorplan -site $site -die_area [dict get $geometry die] -core_area [dict get $geometry core]
source [file join $platform_dir openRoad make_tracks.tcl]
set core [[ord::get_db_block] getCoreArea]
if {[format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    ne [format "%.3f %.3f %.3f %.3f" {*}$cfg(core_box)]} {
  error "floorplan: core differs from the frozen $cfg(core_box)"
}
puts [format "floorplan: die %.3f x %.3f um, notch corner (%.3f, %.3f)" \
  [dict get $geometry die_width] [dict get $geometry die_height] \
  [dict get $geometry notch_x] [dict get $geometry notch_y]]

# Slices, never turned: S3 is mirrored so that its port group faces the top slot
set slices [macro_insts $cfg(slice_master)]
if {[llength $slices] != 4} {
  error "expected 4 $cfg(slice_master), found [llength $slices]"
}
foreach inst $slices {
  set index [slice_index $inst]
  lassign [dict get $geometry slots $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "floorplan: S$index [$inst getName] at ($x, $y) $orient"
}

# SRAMs on the row grid and M4 tracks
set macro_step 2.16
lassign [dict get $geometry top_slot] slot_x0 slot_y0 slot_x1 slot_y1

# Book by the decode at the west side of the top slot, pins east
set book [lindex [macro_insts $cfg(book_master)] 0]
set height [um [[$book getMaster] getHeight]]
set book_x [expr {$slot_x0 + $cfg(macro_halo)}]
set book_y [snap_down [expr {$slot_y1 - $height}] $macro_step]
place_macro -macro_name [$book getName] -location [list $book_x $book_y] -orientation MY -exact

# Templates by the formatter, pins east towards the notch corner
set template [lindex [macro_insts $cfg(template_master)] 0]
set width [um [[$template getMaster] getWidth]]
set height [um [[$template getMaster] getHeight]]
set template_x [expr {$slot_x1 - $cfg(formatter_width) - $width}]
set template_y [snap_down [expr {$slot_y1 - $height}] $macro_step]
place_macro -macro_name [$template getName] -location [list $template_x $template_y] -orientation MY -exact

foreach inst [list $book $template] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
block_macro_gaps $cfg(edge_fill)
foreach inst [list $book $template] {
  reserve_pin_room $inst $cfg(pin_room_width) $cfg(pin_room_density)
}

# Rows, taps and grid
tapcell -distance $cfg(tap_distance) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $cfg(macro_halo) -halo_width_y $cfg(macro_halo)
source [file join $flow_dir top_grid.tcl]

# Decision pins on the notch's two inner edges next to its corner, every
# second track: dec_valid and the lower half of the beat on the south edge
# (M5), the upper half on the west edge (M4). The die has no notch edge for
# place_pins, so each pin is placed on its own track.
set notch_x [dict get $geometry notch_x]
set notch_y [dict get $geometry notch_y]
set decision_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^dec_data\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    lappend decision_ports [list $bit [$bterm getName]]
  }
}
set decision_ports [concat dec_valid [lmap entry [lsort -integer -index 0 $decision_ports] {lindex $entry 1}]]
set south_count [expr {([llength $decision_ports] + 1) / 2}]
set track_offset 0.012
set pitch_m4 [um [[[[ord::get_db] getTech] findLayer M4] getPitch]]
set pitch_m5 [um [[[[ord::get_db] getTech] findLayer M5] getPitch]]
set start 2.0
set index 0
foreach port $decision_ports {
  if {$index < $south_count} {
    set x [expr {[snap_down [expr {$notch_x + $start + 2 * $pitch_m5 * $index}] $pitch_m5] + $track_offset}]
    place_pin -pin_name $port -layer M5 -location [list $x [expr {$notch_y - 0.1}]] -pin_size {0.024 0.2}
  } else {
    set step [expr {$index - $south_count}]
    set y [expr {[snap_down [expr {$notch_y + $start + 2 * $pitch_m4 * $step}] $pitch_m4] + $track_offset}]
    place_pin -pin_name $port -layer M4 -location [list [expr {$notch_x - 0.1}] $y] -pin_size {0.2 0.024}
  }
  incr index
}

# Change pins on the west edge in the channel between S0 and S2, the rest on
# the south edge of the top slot
lassign [dict get $geometry change_channel] channel_y0 channel_y1
set change_ports {}
set south_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [string match dec_* $name]} {
    continue
  }
  if {[string match chg_* $name]} {
    lappend change_ports $name
  } else {
    lappend south_ports $name
  }
}

# A revision laid out afresh in the base's floorplan takes the base's change and south pins as drawn,
# since the pin placer follows the netlist and would order them anew.
if {[info exists ::env(FROZEN_FLOORPLAN)] && $::env(FROZEN_FLOORPLAN) ne ""} {
  source $::env(FROZEN_FLOORPLAN)
  set tech [[ord::get_db] getTech]
  set replayed 0
  foreach {name layer box} $frozen_pins {
    if {$name ni $change_ports && $name ni $south_ports} {
      continue
    }
    set bpin [odb::dbBPin_create [[ord::get_db_block] findBTerm $name]]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
    incr replayed
  }
  if {$replayed != [llength $change_ports] + [llength $south_ports]} {
    error "floorplan: $replayed frozen pin shapes for [expr {[llength $change_ports] + [llength $south_ports]}] ports"
  }
} else {
  set_io_pin_constraint -pin_names $change_ports -region [format "left:%.3f-%.3f" $channel_y0 $channel_y1]
  set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" $slot_x0 $slot_x1]
  place_pins -hor_layers $cfg(pin_layers_horizontal) -ver_layers $cfg(pin_layers_vertical) \
    -min_distance 2 -min_distance_in_tracks {*}[strap_exclusions left $channel_y0 $channel_y1 M6]
}

scan_swap

report_design_area
save_stage 2_floorplan
