# BUMP MODEL
# The block sits under the chip's flip-chip bump array, with VDD and VSS bumps 50 um apart
# in each direction and the two nets offset by 25 um in both. A bump is a 16 um pad on the
# M9 straps below it, so each net is fed at every point where one of its M9 straps crosses
# the middle line of one of its pads. The positions follow the die, so they are written
# from the floorplan into a file that the sign-off configuration includes.
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0

set out [open $::env(POWER_SOURCES) w]
puts $out "# Written by scripts/power_sources.tcl from the floorplan: the bump model's feed points."
puts $out "\[power\]"
foreach net_name {VDD VSS} offset {12.5 37.5} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 941 "Power sources: no net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    utl::error FLW 942 "Power sources: $net_name has no M9 straps"
  }
  set points {}
  for {set x $offset} {$x * $dbu < [$die xMax]} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pitch}]} {
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        if {$vertical} {
          set px [expr {($x0 + $x1) / 2.0 / $dbu}]
          set py $y
          set inside [expr {abs($px - $x) <= $pad / 2 && $py * $dbu >= $y0 && $py * $dbu <= $y1}]
        } else {
          set px $x
          set py [expr {($y0 + $y1) / 2.0 / $dbu}]
          set inside [expr {abs($py - $y) <= $pad / 2 && $px * $dbu >= $x0 && $px * $dbu <= $x1}]
        }
        if {$inside} {
          lappend points [format {["M9", %.3f, %.3f]} $px $py]
        }
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 943 "Power sources: no bump lands on a $net_name strap"
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
  utl::report "Power sources: [llength $points] feed points on $net_name"
}
close $out
