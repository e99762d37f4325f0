# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, the average of its lowest layers. The trunk
# is routed high, so the tree builder gets the resistance of M5 and M6 instead.
set_wire_rc -clock -layers {M5 M6}

# CLOCK ROOTS
# Each clock port reaches its test clock mux through the port buffer. Placement leaves them
# where the timing of their nets pulled them, so they are moved back beside the pin, and the
# mux, an AO21 from synthesis, is made the strong SLVT one, because every register's insertion
# starts with it.
set block [ord::get_db_block]
set core_area [$block getCoreArea]
set db [ord::get_db]
foreach port {clk scan_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {max([$core_area xMin], min([$box xMin], [$core_area xMax]))}]
  set y [expr {max([$core_area yMin], min([$box yMin], [$core_area yMax]))}]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      $inst setLocation $x $y
      if {[regexp {^AO21x[12]_ASAP7_75t_} $master]} {
        $inst swapMaster [$db findMaster AO21x2_ASAP7_75t_SL]
      } elseif {[regexp {^BUF} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
}

# The tree builder moves a root driver that is not a buffer to the middle of its sinks, which
# would start every register's insertion with the wire back to the pin. The roots are
# legalized where they stand and fixed until the tree is built.
set ::clock_roots {}
foreach port {clk scan_clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst ni $::clock_roots} { lappend ::clock_roots $inst }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
    }
    set net $next
  }
}
detailed_placement
foreach inst $::clock_roots {
  $inst setPlacementStatus FIRM
}

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# registers. Their clock pins are taken off the clock net here and hung on the register tree
# once it is built.
set ::macro_clock_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
    set iterm [sta::sta_to_db_pin $pin]
    lappend ::macro_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::report "Macro clocks: [llength $::macro_clock_pins] clock pins taken off the tree"

# CLOCK GATES
# Each gate drives the tree of its slice of about 32 registers, so it is made the SLVT gate
# of four times the drive.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  lappend gated_nets [[$inst findITerm GCLK] getNet]
}

# TRUNK
# The core clock runs from the mux at the south-west corner to the middle of the core on a
# repeated trunk, then through a four-level H-tree of SLVT buffers to sixteen taps, one for
# each region of 1/4 by 1/4 of the core. The tree builder then builds the leaves below the
# taps. Its own H-tree starts from the middle of the sinks with short segments and came out
# about 200 ps slower to the far corner.
set dbu [$block getDbUnitsPerMicron]
set core_clock "NULL"
foreach inst $::clock_roots {
  if {$core_clock ne "NULL"} break
  if {[regexp {^AO21} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [[$block findBTerm clk] getNet]} {
        set core_clock [[$inst findITerm Y] getNet]
      }
    }
  }
}
if {$core_clock eq "NULL"} {
  utl::error FLW 921 "Clock: no test clock mux found behind the clk port"
}
set ::core_clock $core_clock

set ::trunk_buffers {}
proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min(round($x), [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min(round($y), [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lappend ::trunk_buffers $inst
  return $output
}

set sinks [lmap iterm [$core_clock getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
set x0 [$core_area xMin]
set y0 [$core_area yMin]
set width [expr {[$core_area xMax] - $x0}]
set height [expr {[$core_area yMax] - $y0}]
set middle_x [expr {$x0 + $width / 2.0}]
set middle_y [expr {$y0 + $height / 2.0}]
set root [lindex [lsort [lmap inst $::clock_roots {expr {[[$inst findITerm Y] getNet] eq $core_clock ? $inst : [continue]}}]] 0]
lassign [$root getLocation] root_x root_y

# Repeaters at most 80 um apart along the trunk, east and then north, the last one at the middle.
set spacing [expr {80.0 * $dbu}]
set run_x [expr {abs($middle_x - $root_x)}]
set length [expr {$run_x + abs($middle_y - $root_y)}]
set stages [expr {int(ceil($length / $spacing))}]
set net [trunk_buffer clock_trunk_0 BUFx24_ASAP7_75t_SL $root_x $root_y $core_clock]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set along [expr {$length * $stage / $stages}]
  if {$along <= $run_x} {
    set x [expr {$root_x + $along}]
    set y $root_y
  } else {
    set x $middle_x
    set y [expr {$root_y + $along - $run_x}]
  }
  set net [trunk_buffer clock_trunk_$stage BUFx24_ASAP7_75t_SL $x $y $net]
}

# H-tree: each level splits its region in two, across x first, and drives the middles of
# both halves.
set nodes [list [list $net $x0 $y0 $width $height]]
set names [list clock_tree]
for {set level 0} {$level < 4} {incr level} {
  set next {}
  set next_names {}
  foreach node $nodes name $names {
    lassign $node input left bottom w h
    foreach half {0 1} {
      if {$level % 2 == 0} {
        set region [list [expr {$left + $half * $w / 2.0}] $bottom [expr {$w / 2.0}] $h]
      } else {
        set region [list $left [expr {$bottom + $half * $h / 2.0}] $w [expr {$h / 2.0}]]
      }
      lassign $region rl rb rw rh
      set master [expr {$level < 3 ? "BUFx16f_ASAP7_75t_SL" : "BUFx12f_ASAP7_75t_SL"}]
      set output [trunk_buffer ${name}_$half $master [expr {$rl + $rw / 2.0}] [expr {$rb + $rh / 2.0}] $input]
      lappend next [list $output $rl $rb $rw $rh]
      lappend next_names ${name}_$half
    }
  }
  set nodes $next
  set names $next_names
}

# TAPS
# Every sink moves to the tap of the region that it lies in.
set tap_nets {}
foreach node $nodes {
  lappend tap_nets [lindex $node 0]
}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach node $nodes {
    lassign $node tap left bottom w h
    if {$x >= $left && $x <= $left + $w && $y >= $bottom && $y <= $bottom + $h} break
  }
  $iterm disconnect
  $iterm connect $tap
}
detailed_placement
foreach inst $::trunk_buffers {
  $inst setPlacementStatus FIRM
}

# The tree builder builds the leaves below the taps and the clock gates, and the ring clock.
# Given by name, the nets above the taps keep the trunk as it stands.
set ring_clock "NULL"
foreach inst $::clock_roots {
  if {[regexp {^AO21} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne $core_clock} {
    set ring_clock [[$inst findITerm Y] getNet]
  }
}
set clock_nets [lmap net [concat $tap_nets $gated_nets [list $ring_clock]] {$net getName}]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets { }]]]
utl::report "Clock trunk: [llength $::trunk_buffers] buffers to [llength $tap_nets] taps for [llength $sinks] sinks"

