# Metal fix: the patch's gates mapped onto the nearest free spares of the
# routed final slice, loads moved, and the touched nets' wires taken off for
# the router. No cell is added, removed or moved.

source [file join [file dirname [info script]] load.tcl]

read_physical_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

# The patch: patch_gates holds {name master {pin net ...}}, patch_loads {inst pin net}
source $::env(PATCH_TCL)

# Netlist names may reach the database with their brackets escaped
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Free spares: every signal input on the cluster's tie net, no output connected
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_} [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# New nets first, so that a gate can find the spare that drives its input
set touched [dict create]
foreach gate $patch_gates {
  lassign $gate name master pins
  foreach {pin net_name} $pins {
    if {[find_net $net_name] eq "NULL"} {
      odb::dbNet_create $block $net_name
      dict set touched $net_name 1
    }
  }
}

# Each gate on the nearest free spare of its kind to what it joins
set placed [dict create]
set report [open [file join $results_dir spares_used.txt] w]
foreach gate $patch_gates {
  lassign $gate name master pins
  set points {}
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend points [inst_point $driver]
    }
    foreach load $patch_loads {
      lassign $load inst_name load_pin load_net
      if {$load_net eq $net_name} {
        lappend points [inst_point [find_inst $inst_name]]
      }
    }
    foreach other [dict keys $placed] {
      foreach {other_pin other_net} [dict get $placed $other pins] {
        if {$other_net eq $net_name} {
          lappend points [inst_point [dict get $placed $other inst]]
        }
      }
    }
  }
  # A patch may name one cell that all its gates gather round
  if {[info exists patch_anchor]} {
    set points [list [inst_point [find_inst $patch_anchor]]]
  }
  if {[llength $points] == 0} {
    error "metal_eco: gate $name joins nothing that is placed"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]

  if {![dict exists $free $master] || [llength [dict get $free $master]] == 0} {
    error "metal_eco: no free spare $master for $name"
  }
  set best ""
  foreach inst [dict get $free $master] {
    lassign [inst_point $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  lassign $best distance spare
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $spare]

  # Inputs off the tie net, then onto the patch's nets. The spare and its tie
  # net were kept from repair, which a used spare no longer needs.
  $spare setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "metal_eco: $master has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
      $old setDoNotTouch 0
      $iterm disconnect
    }
    set net [find_net $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  dict set placed $name inst $spare
  dict set placed $name pins $pins
  puts $report [format "%s %s %s %.3f %.3f %.1f" $name $master [$spare getName] \
    [um $x] [um $y] [um $distance]]
  puts [format "metal_eco: %s on %s, %.1f um from the pins it joins" $name [$spare getName] [um $distance]]
}
close $report

# Loads onto the patch's outputs
foreach load $patch_loads {
  lassign $load inst_name pin net_name
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Wires of every touched net go, and the router draws them again
set nets_file [open [file join $results_dir eco_nets.txt] w]
foreach net_name [lsort [dict keys $touched]] {
  set net [find_net $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $nets_file $net_name
}
close $nets_file
puts "metal_eco: [llength $patch_gates] gates on spares, [llength $patch_loads] loads moved, [dict size $touched] nets to route"

write_def [file join $results_dir 5_1_patched.def]
