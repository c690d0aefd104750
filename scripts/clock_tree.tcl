# Structure of one clock tree: buffers by master and level, fanout, sinks per
# leaf, clock gates against their registers, and wire length. For the run
# records; it judges nothing.
#
# Environment: TREE_DB (a database after the tree), TREE_CLOCK (clock port),
# TREE_OUT (report file), FLOW_HOME.

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow units.tcl]

foreach variable {TREE_DB TREE_CLOCK TREE_OUT} {
  if {![info exists ::env($variable)]} {
    error "clock_tree: $variable is not set"
  }
}

read_lef $tech_lef
foreach tag $vt_tags {
  read_lef [file join $lef_dir asap7sc7p5t_28_${tag}_1x_220121a.lef]
}
foreach master $sram_masters {
  read_lef [file join $lef_dir $master.lef]
}
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
}
read_db $::env(TREE_DB)
set block [ord::get_db_block]

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Routed length of a net from its wire, else its half perimeter
proc net_length {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [um [$wire getLength]]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
}

set root [$block findBTerm $::env(TREE_CLOCK)]
if {$root eq "NULL"} {
  error "clock_tree: no port $::env(TREE_CLOCK)"
}

# Walk the tree from the port. Buffers and inverters are tree cells; clock
# gates pass the walk on; registers, SRAMs and blocks are sinks.
set queue [list [list [$root getNet] 0 ""]]
set buffers 0
set by_master [dict create]
set by_level [dict create]
set fanouts {}
set leaf_sinks {}
set gate_rows {}
set sinks 0
set flops 0
set macro_sinks 0
set gates 0
set wire 0.0
set wire_gated 0.0
set max_level 0
set visited [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level gate
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  set length [net_length $net]
  set wire [expr {$wire + $length}]
  if {$gate ne ""} {
    set wire_gated [expr {$wire_gated + $length}]
  }
  set loads 0
  set register_loads 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      incr buffers
      dict incr by_master $master
      dict incr by_level [expr {$level + 1}]
      set max_level [expr {max($max_level, $level + 1)}]
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$level + 1}] $gate]
      }
    } elseif {[regexp {^ICG} $master] && [$mterm getName] eq "CLK"} {
      incr gates
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$level + 1}] $inst]
        lappend gate_rows [list $inst [$out getNet]]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      incr sinks
      incr macro_sinks
    } elseif {[$mterm getName] eq "CLK"} {
      incr sinks
      incr flops
      incr register_loads
    }
  }
  if {$level > 0} {
    lappend fanouts $loads
  }
  if {$register_loads > 0} {
    lappend leaf_sinks $register_loads
  }
}

# Registers behind each gate: distance from the gate to their centre and the
# farthest of them, through any buffers
proc gate_registers {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

set gate_distance 0.0
set gate_far 0.0
set gate_buffered 0
set gate_registers_total 0
set gate_lines {}
foreach row $gate_rows {
  lassign $row gate net
  set registers [gate_registers $net]
  if {[llength $registers] == 0} {
    continue
  }
  set sx 0.0
  set sy 0.0
  set far 0.0
  lassign [center [$gate getBBox]] gx gy
  foreach inst $registers {
    lassign [center [$inst getBBox]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
  }
  set count [llength $registers]
  set distance [um [expr {abs($sx / $count - $gx) + abs($sy / $count - $gy)}]]
  set gate_distance [expr {$gate_distance + $distance}]
  set gate_far [expr {max($gate_far, [um $far])}]
  incr gate_registers_total $count
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr direct
    }
  }
  if {$direct < $count} {
    incr gate_buffered
  }
  lappend gate_lines [format "gate %s: %d registers, centre %.1f um away, farthest %.1f um, %s" \
    [$gate getName] $count $distance [um $far] [expr {$direct < $count ? "buffered behind the gate" : "driven directly"}]]
}

set out [open $::env(TREE_OUT) w]
proc line {text} {
  upvar out out
  puts $out $text
  puts "clock_tree: $text"
}
line "database $::env(TREE_DB), clock $::env(TREE_CLOCK)"
line [format "sinks %d (registers %d, macros and blocks %d), tree buffers and inverters %d, clock gates %d" \
  $sinks $flops $macro_sinks $buffers $gates]
line [format "levels %d; buffers by level: %s" $max_level [join [lmap {k v} [lsort -stride 2 -integer -index 0 $by_level] {format "%d:%d" $k $v}] " "]]
line "buffers by master: [join [lmap {k v} $by_master {format "%s %d" $k $v}] {, }]"
set fanout_sum [tcl::mathop::+ 0 {*}$fanouts]
line [format "fanout per tree cell: mean %.1f, largest %d" \
  [expr {[llength $fanouts] ? double($fanout_sum) / [llength $fanouts] : 0}] [tcl::mathfunc::max 0 {*}$fanouts]]
set leaf_sum [tcl::mathop::+ 0 {*}$leaf_sinks]
line [format "nets driving registers %d; registers per such net: mean %.1f, smallest %d, largest %d" \
  [llength $leaf_sinks] [expr {[llength $leaf_sinks] ? double($leaf_sum) / [llength $leaf_sinks] : 0}] \
  [tcl::mathfunc::min 999999 {*}$leaf_sinks] [tcl::mathfunc::max 0 {*}$leaf_sinks]]
line [format "clock wire %.0f um, of it behind clock gates %.0f um" $wire $wire_gated]
line [format "clock gates with registers %d, %d registers; gate to its registers' centre: mean %.1f um, farthest register %.1f um; %d gates drive buffers" \
  [llength $gate_lines] $gate_registers_total [expr {[llength $gate_lines] ? $gate_distance / [llength $gate_lines] : 0}] \
  $gate_far $gate_buffered]
foreach text $gate_lines {
  puts $out $text
}
close $out
