# Wire parasitics of a placed level, estimated from where its cells stand

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow settings.tcl]

set level $::env(LEVEL)
set def $::env(PLACED_DEF)
set spef $::env(SPEF_OUT)
foreach path [list $def $::env(SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Views, standard cells first because the first Liberty sets the units
read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
  set flavor [dict get {L LVT R RVT SL SLVT} $tag]
  foreach file [list AO_${flavor}_SS_nldm_211120.lib.gz INVBUF_${flavor}_SS_nldm_220122.lib.gz \
      OA_${flavor}_SS_nldm_211120.lib.gz SIMPLE_${flavor}_SS_nldm_211120.lib.gz SEQ_${flavor}_SS_nldm_220123.lib] {
    read_liberty [file join $lib_dir asap7sc7p5t_$file]
  }
}
foreach master $sram_masters {
  read_lef [file join $lef_dir $master.lef]
  read_liberty [file join $lib_dir $master.lib]
}
if {$level eq "katydid_pcu"} {
  read_lef $::env(SLICE_LEF)
}

# Design and clocks; the clocks decide which nets take the clock wire values
read_def $def
read_sdc $::env(SDC)
source [file join $platform_dir setRC.tcl]

file mkdir [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
if {![file exists $spef] || [file size $spef] == 0} {
  error "no parasitics written to $spef"
}
puts "placed_parasitics: $level from $def to $spef"
