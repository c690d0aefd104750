# Port slacks of a routed level under one constraint file, one mode at one corner a session.
# OpenROAD reads the routed DEF and the sourcing constraints. A plain timer reads the netlist and
# the resolved constraints, and must never see the sign-off file.

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set report $::env(CHECK_REPORT)
set spef $::env(CHECK_SPEF)

# Liberty of the corner, standard cells first because the first file sets the units. A sign-off
# run's own list replaces it where the check compares with that run.
if {[info exists ::env(CHECK_LIBERTY)]} {
  set libraries $::env(CHECK_LIBERTY)
} else {
  set libraries {}
  foreach tag $vt_tags {
    set flavor [dict get {L LVT R RVT SL SLVT} $tag]
    foreach file [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
        OA_${flavor}_${corner}_nldm_211120.lib.gz SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz \
        SEQ_${flavor}_${corner}_nldm_220123.lib] {
      lappend libraries [file join $lib_dir asap7sc7p5t_$file]
    }
  }
  foreach master $sram_masters {
    lappend libraries [file join $lib_dir $master.lib]
  }
  if {$level eq "katydid_pcu"} {
    lappend libraries [file join $::env(CHECK_SLICE_VIEWS) pcu_slice.[string tolower $corner].lib]
  }
}
foreach library $libraries {
  read_liberty $library
}

if {[info exists ::env(CHECK_DEF)]} {
  read_lef $tech_lef
  foreach tag $vt_tags {
    read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  }
  foreach master $sram_masters {
    read_lef [file join $lef_dir $master.lef]
  }
  if {$level eq "katydid_pcu"} {
    read_lef [file join $::env(CHECK_SLICE_VIEWS) pcu_slice.lef]
  }
  read_def $::env(CHECK_DEF)
} else {
  read_verilog $::env(CHECK_NETLIST)
  link_design $level
}

# The sourcing constraints are read as the hand-off writer reads them, after the tree, on the same
# parasitics, with the case analysis held back until the port budgets have been measured
if {$::env(CHECK_SIDE) eq "original"} {
  read_spef $spef
  set ::clock_tree_built 1
  set held_cases {}
  rename set_case_analysis held_set_case_analysis
  proc set_case_analysis {args} {
    lappend ::held_cases $args
  }
  read_sdc $::env(CHECK_SDC)
  rename set_case_analysis {}
  rename held_set_case_analysis set_case_analysis
  foreach case $held_cases {
    set_case_analysis {*}$case
  }
  read_spef $spef
} else {
  puts "check_handoff_sdc: reading $::env(CHECK_SDC)"
  read_sdc $::env(CHECK_SDC)
  puts "check_handoff_sdc: read $::env(CHECK_SDC)"
  read_spef $spef
}

# Sign-off's timer settings, which no constraint file carries
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Slack in ps, and in ns as sign-off's figures have it
proc slack_fields {seconds} {
  return [list [format %.4f [expr {$seconds * 1e12}]] [format %.6f [expr {$seconds * 1e9}]]]
}

proc end_name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

set out [open $report w]

foreach port [get_ports *] {
  puts $out [join [list port [get_full_name $port]] \t]
}

# Ports by bus, clock ports aside
set groups {}
foreach direction {input output} ports [list [all_inputs -no_clocks] [all_outputs]] {
  foreach port $ports {
    regsub {\[\d+\]$} [get_full_name $port] {} bus
    dict lappend groups [list $direction $bus] $port
  }
}

# Worst setup and hold of each bus's paths
dict for {key ports} $groups {
  lassign $key direction bus
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst none
    foreach end [sta::find_timing_paths $through $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [$end slack]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq "none"} {
      puts $out [join [list group $direction $bus $side none none] \t]
    } else {
      puts $out [join [list group $direction $bus $side {*}[slack_fields $worst]] \t]
    }
  }
}

# The worst path of every endpoint that starts or ends at a port
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    if {![$pin is_top_level_port] && ($start in {NULL {}} || ![$start is_top_level_port])} {
      continue
    }
    puts $out [join [list path $side [end_name $pin] [end_name $start] {*}[slack_fields [$end slack]]] \t]
  }
}
close $out

write_sdc -no_timestamp -digits 4 $report.sdc
