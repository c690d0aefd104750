# Frozen floorplan of a routed slice for the final revision: outline, SRAM
# places, pin shapes and a digest of the power grid, written as Tcl that
# flow/slice_floorplan.tcl replays on the new netlist

source [file join [file dirname [info script]] load.tcl]

read_db $::env(FREEZE_DB)
set block [ord::get_db_block]
set out [open $::env(FREEZE_FILE) w]

set die [$block getDieArea]
set core [$block getCoreArea]
puts $out [format "set frozen_die {%.3f %.3f %.3f %.3f}" \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
puts $out [format "set frozen_core {%.3f %.3f %.3f %.3f}" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# SRAMs by instance name
puts $out "set frozen_macros {"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    puts $out [format "  {%s} {%.3f %.3f} %s" [$inst getName] [um $x] [um $y] [$inst getOrient]]
  }
}
puts $out "}"

# Signal pins with every shape, in database units
puts $out "set frozen_pins {"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "  {%s} %s {%d %d %d %d}" [$bterm getName] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts $out "}"

puts $out "set frozen_grid_digest [grid_digest]"
close $out
puts "freeze: [llength [$block getBTerms]] ports, grid digest [grid_digest]"
