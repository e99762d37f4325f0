# STORE STRAPS
# The store draws most of the block's power on a fifth of its area, so M8 and M9 get a
# second strap pair midway between the core grid's pairs over it. pdngen keeps one strap
# pattern a layer, so they are drawn here, with the vias that pdngen made for its own
# crossings of M7, M8 and M9.
set block [ord::get_db_block]
set store_x0 inf
set store_y0 inf
set store_x1 -inf
set store_y1 -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  set store_x0 [expr {min($store_x0, [$box xMin])}]
  set store_y0 [expr {min($store_y0, [$box yMin])}]
  set store_x1 [expr {max($store_x1, [$box xMax])}]
  set store_y1 [expr {max($store_y1, [$box yMax])}]
}

# Straps of one net on one layer, as {x0 y0 x1 y1}.
proc straps {net layer} {
  set found {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

# A via at the middle of every full crossing of two straps of one net.
# A crossing clipped by a strap end, as where an added strap starts at the store's
# edge, is smaller than the via, and a via in its middle reaches the next strap of
# the other net. Such crossings get no via.
proc join_straps {wire via lower upper} {
  set via_box [$via getBBox]
  set via_width [expr {[$via_box xMax] - [$via_box xMin]}]
  set via_height [expr {[$via_box yMax] - [$via_box yMin]}]
  set count 0
  foreach a $lower {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $upper {
      lassign $b bx0 by0 bx1 by1
      set x0 [expr {max($ax0, $bx0)}]
      set y0 [expr {max($ay0, $by0)}]
      set x1 [expr {min($ax1, $bx1)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$x1 - $x0 >= $via_width && $y1 - $y0 >= $via_height} {
        odb::dbSBox_create $wire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr count
      }
    }
  }
  return $count
}

foreach via [$block getVias] {
  switch -glob [$via getName] {
    via7_8_544_1600_* { set via78 $via }
    via8_9_1600_1600_* { set via89 $via }
  }
}
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round(10.8 * $dbu)}]
set half [expr {$pitch / 2}]
set added 0
set vias 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [lindex [$net getSWires] 0]
  set m8 [straps $net M8]
  set m9 [straps $net M9]
  set new8 {}
  set new9 {}
  foreach strap $m9 {
    lassign $strap x0 y0 x1 y1
    if {$x0 + $half >= $store_x0 && $x1 + $half <= $store_x1} {
      lappend new9 [list [expr {$x0 + $half}] $store_y0 [expr {$x1 + $half}] $store_y1]
    }
  }
  foreach strap $m8 {
    lassign $strap x0 y0 x1 y1
    if {$y0 + $half >= $store_y0 && $y1 + $half <= $store_y1} {
      lappend new8 [list $store_x0 [expr {$y0 + $half}] $store_x1 [expr {$y1 + $half}]]
    }
  }
  foreach strap $new8 {
    odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer M8] {*}$strap STRIPE
  }
  foreach strap $new9 {
    odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer M9] {*}$strap STRIPE
  }
  incr added [expr {[llength $new8] + [llength $new9]}]
  incr vias [join_straps $wire $via78 [straps $net M7] $new8]
  incr vias [join_straps $wire $via89 [concat $m8 $new8] $new9]
  incr vias [join_straps $wire $via89 $new8 $m9]
}
utl::report "Store straps: $added on M8 and M9 over [expr {($store_x1 - $store_x0) / $dbu}] x [expr {($store_y1 - $store_y0) / $dbu}] um, $vias vias"
