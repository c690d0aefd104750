# Slice floorplan: outline, SRAMs, port group, taps, grid and scan flops

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir keepout.tcl]
source [file join $flow_dir scan.tcl]

read_physical_libraries
read_timing_libraries SS
read_verilog $::env(NETLIST)
link_design $level
setup_timing

# Cell and macro area, with the scan flops that the swap will bring
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} {
    set twin [$db findMaster "[dict get $scan_swap_map $base]_ASAP7_75t_$vt"]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Outline. The height holds the decision SRAM stack over the port group, and
# the width gives the target utilization but never less than the SRAMs and
# the narrowest logic columns need. Taps come to about one per tap distance
# in every row, plus the two row ends.
set tap [$db findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set row_height [um [$tap getHeight]]
set margin $cfg(core_margin)
lassign $cfg(snap) snap_x snap_y
set decision_master [$db findMaster $cfg(decision_master)]
set parameter_master [$db findMaster $cfg(parameter_master)]
set sram_width [um [$decision_master getWidth]]
set sram_height [um [$decision_master getHeight]]

set port_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr port_count
  }
}
set slots_per_um 0.0
foreach layer $cfg(pin_layers) {
  set pitch [um [[[$db getTech] findLayer $layer] getPitch]]
  set slots_per_um [expr {$slots_per_um + 1.0 / ($pitch * $cfg(pin_pitch_tracks))}]
}
set slots_per_um [expr {$slots_per_um * (1.0 - $cfg(pin_strap_share))}]
set pin_band [expr {$cfg(pin_start) + $port_count / $slots_per_um + 1.0}]

# The final revision replays the base's routed floorplan
set frozen [expr {[info exists ::env(FROZEN_FLOORPLAN)] && $::env(FROZEN_FLOORPLAN) ne ""}]
if {$frozen} {
  source $::env(FROZEN_FLOORPLAN)
}

if {[llength $cfg(die_size)] == 2} {
  lassign $cfg(die_size) die_width die_height
} else {
  set core_height [expr {2 * $sram_height + $pin_band}]
  set min_width [expr {[um [$parameter_master getWidth]] + $cfg(enumerator_width) \
    + 2 * $sram_width + $cfg(lookup_width)}]
  set core_width $min_width
  for {set pass 0} {$pass < 3} {incr pass} {
    set taps [expr {$core_height / $row_height * ($core_width / $cfg(tap_distance) + 2)}]
    set free [expr {($cell_area + $taps * $tap_area) * $cfg(repair_growth) / $cfg(utilization)}]
    set core_width [expr {max($min_width, ($free + $macro_area) / $core_height)}]
  }
  set die_width [snap_up [expr {$core_width + 2 * $margin}] $snap_x]
  set die_height [snap_up [expr {$core_height + 2 * $margin}] $snap_y]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %d ports, die %.3f x %.3f um" \
  $cell_area $macro_area $port_count $die_width $die_height]

if {$frozen && [format "%.3f %.3f" $die_width $die_height] ne [format "%.3f %.3f" {*}[lrange $frozen_die 2 3]]} {
  error "floorplan: die $die_width x $die_height differs from the frozen $frozen_die"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source [file join $platform_dir openRoad make_tracks.tcl]

set core [[ord::get_db_block] getCoreArea]
if {[format "%.3f %.3f %.3f %.3f" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] \
    ne [format "%.3f %.3f %.3f %.3f" {*}$cfg(core_box)]} {
  error "floorplan: core differs from the frozen $cfg(core_box)"
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set site_width [um [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]

# SRAM pins stay on M4 tracks, so macros move in steps of the M4 pitch
set macro_step [um [[[$db getTech] findLayer M4] getPitch]]

# Decision SRAMs: two facing pairs in the northeast, pins towards the lookup
# logic between them, which opens south onto the port group.
set decision [macro_insts $cfg(decision_master)]
if {[llength $decision] != 4} {
  error "expected 4 $cfg(decision_master), found [llength $decision]"
}
set east_x [expr {$core_x0 + [snap_down [expr {$core_x1 - $sram_width - $core_x0}] $site_width]}]
set west_x [expr {$core_x0 + [snap_down [expr {$east_x - $cfg(lookup_width) - $sram_width - $core_x0}] $site_width]}]
set north_y [snap_down [expr {$core_y1 - $sram_height}] $macro_step]
set south_y [expr {$north_y - $sram_height - $cfg(sram_stack_gap)}]
set slots [list \
  [list $west_x $south_y MY] [list $east_x $south_y R0] \
  [list $west_x $north_y MY] [list $east_x $north_y R0]]
foreach inst $decision slot $slots {
  lassign $slot x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# Parameter SRAM against the west edge, pins east towards the enumerator
set parameter [macro_insts $cfg(parameter_master)]
if {[llength $parameter] != 1} {
  error "expected 1 $cfg(parameter_master), found [llength $parameter]"
}
set parameter [lindex $parameter 0]
set height [um [[$parameter getMaster] getHeight]]
set y [snap_down [expr {($core_y0 + $core_y1 - $height) / 2}] $macro_step]
place_macro -macro_name [$parameter getName] -location [list $core_x0 $y] -orientation MY -exact

# Frozen SRAM places win over the computed ones, and a difference is reported
if {$frozen} {
  foreach {name location orient} $frozen_macros {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      error "floorplan: frozen SRAM $name is not in the netlist"
    }
    lassign [$inst getLocation] x y
    if {abs([um $x] - [lindex $location 0]) > 0.0005 || abs([um $y] - [lindex $location 1]) > 0.0005 \
        || [$inst getOrient] ne $orient} {
      puts "floorplan: $name moved to its frozen place $location $orient"
      $inst setPlacementStatus PLACED
      place_macro -macro_name $name -location $location -orientation $orient -exact
    }
  }
}

foreach inst [concat $decision [list $parameter]] {
  $inst setPlacementStatus FIRM
}

# Keep-outs
block_macro_gaps $cfg(edge_fill)
foreach inst [concat $decision [list $parameter]] {
  reserve_pin_room $inst $cfg(pin_room_width) $cfg(pin_room_density)
}

# Rows and taps
tapcell -distance $cfg(tap_distance) -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $cfg(macro_halo) -halo_width_y $cfg(macro_halo)

source [file join $flow_dir slice_grid.tcl]
if {$frozen && [grid_digest] ne $frozen_grid_digest} {
  error "floorplan: grid [grid_digest] differs from the frozen $frozen_grid_digest"
}

# Port group at the south end of the east edge, below the decision SRAMs
set pin_low $cfg(pin_start)
set pin_high [expr {$south_y - 1.0}]
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}
if {$frozen} {
  # Pin shapes as the base drew them
  set tech [[ord::get_db] getTech]
  foreach {name layer box} $frozen_pins {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: frozen pin $name is not a port of the netlist"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
  }
  if {[llength $frozen_pins] != 3 * [llength $ports]} {
    error "floorplan: [expr {[llength $frozen_pins] / 3}] frozen pin shapes for [llength $ports] ports"
  }
} else {
  set_io_pin_constraint -pin_names $ports -region $cfg(pin_edge):$pin_low-$pin_high

  # The supply straps on M6 reach the edge, so their rows are closed to pins
  place_pins -hor_layers $cfg(pin_layers) -ver_layers M5 \
    -min_distance $cfg(pin_pitch_tracks) -min_distance_in_tracks \
    {*}[strap_exclusions $cfg(pin_edge) $pin_low $pin_high $cfg(supply_pin_layer)]
}

scan_swap

report_design_area
save_stage 2_floorplan
