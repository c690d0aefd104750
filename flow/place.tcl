# Placement: scan stitching, global placement and repair at the slow corner

source [file join [file dirname [info script]] load.tcl]
source [file join $flow_dir scan.tcl]
source [file join $flow_dir keepout.tcl]

read_timing_libraries SS
read_db [file join $results_dir 2_floorplan.odb]
setup_timing
set_routing_layers -signal $cfg(signal_layers) -clock $cfg(clock_layers)

# Stitch on a first placement, so that each chain follows its flops
global_placement -density $cfg(place_density) -skip_routability
scan_stitch $cfg(scan_chains)
save_stage 3_1_stitch

# The final revision's spare cells are fixed before the timing-driven placement
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
  source [file join $flow_dir spares.tcl]
  insert_spares 0
}

# Timing-driven placement with the chains in place
global_placement -timing_driven -density $cfg(place_density)
release_pin_room
estimate_parasitics -placement
report_summary 3_2_global

# Electrical repair. No fanout limit is set: one of 24 buffered the 64-pin
# row enables, cost 145 ps before timing repair and left 400 more cells,
# while scan_en gets its tree from the slew and load limits alone.
repair_design

# Every switching input gets a buffer of its own before any gate, register or
# block, so that nothing behind it sees the outside driver. Clock ports and
# inputs that already drive buffers alone stay as they are. Repair would take
# the new buffer out again unless it is kept.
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
    set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
  }
}

detailed_placement
estimate_parasitics -placement
report_summary 3_3_repair_design

revision_step place_before_setup_repair
repair_timing -setup -setup_margin $cfg(setup_margin)
detailed_placement
check_placement
estimate_parasitics -placement
report_summary 3_4_repair_timing

set report [file join $reports_dir 3_place.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -to [all_registers -data_pins] -group_path_count 10 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

save_stage 3_place
