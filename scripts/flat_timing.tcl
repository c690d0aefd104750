# Flat timing of the top with every slice copy, one mode and one corner a session

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set source $::env(FLAT_SOURCE)
set report $::env(FLAT_REPORT)
set check [dict get {SS setup FF hold} $corner]
set inputs [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST) $::env(SLICE_SPEF) $::env(TOP_SPEF)]
foreach path $inputs {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Liberty of this corner alone, standard cells first because the first file sets the units
foreach tag $vt_tags {
  set flavor [dict get {L LVT R RVT SL SLVT} $tag]
  foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
      OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
      SEQ_${flavor}_${corner}_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$file]
  }
}
foreach master $sram_masters {
  read_liberty [file join $lib_dir $master.lib]
}

# Both netlists, the slice as a module of the top
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design katydid_pcu

set slices [get_cells -filter "ref_name == pcu_slice" *]
if {[llength $slices] != 4} {
  error "[llength $slices] slice instances in the top netlist"
}

# Parasitics, each slice copy from the slice's own file
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# The top's constraints. Final layouts have a built tree, placed ones ideal clocks.
set ::clock_tree_built [expr {$source eq "final"}]
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  read_sdc $::env(FLAT_SDC)
} else {
  read_sdc [file join $root constraints katydid_pcu.$mode.sdc]
}

# The top's SDC names only its own macros. The slices' parameter macros have a
# typical view too, so they take the same doubled derate as in the slice's SDC.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Results
set side [dict get {setup max hold min} $check]
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
if {$worst > 1e6} {
  error "no path is timed for $check"
}
set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
set failing [sta::endpoint_violation_count $side]

report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay $side -through [get_pins -hierarchical u_slice*/*] -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $report

# Parasitics that a netlist and its SPEF fail to share would time optimistically.
# Drivers that need none are left out: open outputs, nets without loads,
# constants, and clocks while they are ideal.
set annotation [file rootname $report].annotation
report_parasitic_annotation -report_unannotated > $annotation
set file [open $annotation]
set lines [split [read $file] "\n"]
close $file
if {![regexp {Found [0-9]+ unannotated drivers} [join $lines]]} {
  error "no annotation count in $annotation"
}
set missing {}
foreach line [lrange $lines [lsearch -regexp $lines {unannotated drivers}]+1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set driver [sta::get_port_pin [get_ports $name]]
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is not in the design"
  }
  if {$net eq "" || (!$::clock_tree_built && [sta::is_clock $driver]) || [sta::pin_sim_logic_value $driver] ne "X"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend missing $name
}

set note [expr {$source eq "final" ? "" : ", placement estimate"}]
puts [format "flat_timing: %s %s %s WNS %+.1f ps, TNS %.1f ps, %d failing endpoints, %d loaded nets without parasitics%s" \
  $mode $corner $check $worst $total $failing [llength $missing] $note]
if {[llength $missing] > 0} {
  puts "flat_timing: no parasitics behind [lrange $missing 0 4]"
}
exit [expr {$worst >= 0 && [llength $missing] == 0 ? 0 : 1}]
