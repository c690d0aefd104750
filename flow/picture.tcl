# Layout picture of a saved stage, drawn from its DEF

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $sram_masters {
  read_lef [file join $lef_dir $master.lef]
}
if {$::env(LEVEL) eq "katydid_pcu"} {
  read_lef $::env(SLICE_LEF)
}
read_def $::env(PICTURE_DEF)

# A window in microns, for a close view
set area {}
if {[info exists ::env(PICTURE_AREA)]} {
  set area [list -area $::env(PICTURE_AREA)]
}

# Fill and decap hide the cells of a sparse level's close view
set fill {}
if {[info exists ::env(PICTURE_NO_FILL)] && $::env(PICTURE_NO_FILL)} {
  set fill [list -display_option [list {Instances/Physical/Fill cell} false]]
}

# The clock tree alone: clock wires over the cells, other signal wires hidden
set clock {}
if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
  set clock [list -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
    -display_option [list {Instances/Physical/Fill cell} false]]
}

save_image -width $::env(PICTURE_WIDTH) {*}$area {*}$fill {*}$clock \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(PICTURE_FILE)
