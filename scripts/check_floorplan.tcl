# SETTINGS AND DESIGNS
source $::env(FLOW_VARS)
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_ODB)
set start_block [[$start_db getChip] getBlock]

# A test case may damage both loaded designs before the rules run.
if {[info exists ::env(CASE_TCL)]} {
  source $::env(CASE_TCL)
}

set ::failures 0
proc verdict {rule problems detail} {
  if {[llength $problems]} {
    incr ::failures
    puts "FAIL $rule: [llength $problems] problems: [join [lrange $problems 0 4] {; }]"
  } else {
    puts "PASS $rule: $detail"
  }
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
lassign [corners [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [corners [$block getDieArea]] die_x0 die_y0 die_x1 die_y1

# UTILIZATION AT THE START
# Cells, taps and macros over the core, as the floorplan hands them to placement.
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
lassign [corners [$start_block getCoreArea]] x0 y0 x1 y1
set utilization [expr {100.0 * $used / (double($x1 - $x0) * ($y1 - $y0))}]
set problems {}
if {abs($utilization - 53.0) > 1.5} {
  lappend problems [format "%.1f%% at the start" $utilization]
}
verdict utilization $problems [format "%.1f%% of the core at the start" $utilization]

# OUTLINE
# The die and the core frozen with the RTL, in um, and the die's width to height, as the
# floorplan made them and as placement left them.
set frozen_die {0 0 269.46 224.64}
set frozen_core {2.16 2.16 267.30 222.48}
set problems {}
foreach {stage one} [list floorplan $start_block placement $block] {
  foreach {what box frozen} [list die [$one getDieArea] $frozen_die core [$one getCoreArea] $frozen_core] {
    set drawn [lmap value [corners $box] {um $value}]
    foreach value $drawn expected $frozen {
      if {abs($value - $expected) > 0.0005} {
        lappend problems "the $what after $stage is {$drawn}, not {$frozen}"
        break
      }
    }
  }
  set die [$one getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 1.2) > 0.005} {
    lappend problems [format "the die after %s is %.4f to 1" $stage $ratio]
  }
}
verdict outline $problems [format "die %.2f x %.2f um and core %.2f x %.2f um as frozen, %.4f to 1" \
  [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]] \
  [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]] $ratio]

# MACROS
# Orientation R0 or MY, fixed, inside the core and apart. The store is two rows of eight
# in which each MY macro faces an R0 macro across a channel wider than both halos, and the
# bitmap macros lie in the north-east quarter.
set macros {}
set problems {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "$name leaves the core"
  }
}
foreach one $macros {
  lassign [corners [$one getBBox]] ax0 ay0 ax1 ay1
  foreach other $macros {
    if {$other eq $one} continue
    lassign [corners [$other getBBox]] bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      lappend problems "[$one getName] overlaps [$other getName]"
    }
  }
}
set rows {}
set store_x0 $core_x1
set store_x1 $core_x0
set store_y0 $core_y1
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      dict lappend rows $y0 $inst
      set store_x0 [expr {min($store_x0, $x0)}]
      set store_x1 [expr {max($store_x1, $x1)}]
      set store_y0 [expr {min($store_y0, $y0)}]
    }
    fakeregfile_64x64 {
      if {2 * $x0 < $core_x0 + $core_x1 || 2 * $y0 < $core_y0 + $core_y1} {
        lappend problems "[$inst getName] is outside the north-east quarter"
      }
    }
  }
}
if {[dict size $rows] != 2 || [lsort -unique [lmap row [dict values $rows] {llength $row}]] ne 8} {
  lappend problems "the store is not two rows of eight"
}
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  foreach {west east} $row {
    if {[$west getOrient] ne "MY" || $east eq "" || [$east getOrient] ne "R0" ||
        [[$east getBBox] xMin] - [[$west getBBox] xMax] <= 2 * $::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron]} {
      lappend problems "[$west getName] does not face its neighbour across a channel"
    }
  }
}
if {$store_x0 + $store_x1 >= $core_x0 + $core_x1} {
  lappend problems "the store is not west of the centre"
}
if {$store_y0 - $core_y0 > 0.1 * ($core_y1 - $core_y0)} {
  lappend problems "the store is not against the south band"
}
verdict macros $problems "[llength $macros] macros R0 or MY, store in two rows of four facing pairs, bitmap at the north-east"

# HALOS
# No row and no cell within the halo around a macro.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set keepouts {}
foreach inst $macros {
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [$inst getName] [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] \
    [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
}
set problems {}
foreach row [$block getRows] {
  lassign [corners [$row getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      lappend problems "row [$row getName] enters the halo of $name"
    }
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr cells
  lassign [corners [$inst getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      lappend problems "[$inst getName] lies in the halo of $name"
    }
  }
}
verdict halos $problems [format "%d cells and every row keep %.1f by %.1f um from the macros" \
  $cells $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]

# PIN SIDES
# Each interface on its own edge, buses in bit order, M4 on the west and east edges and
# M5 on the north and south edges.
set sides {
  tun_tx_*  west  south
  tun_rx_*  west  north
  rail_a_*  north {}
  rail_b_*  east  {}
  clk       south west
  scan_clk  south west
  ring_*    south {}
  rst_n     south {}
  test_mode south {}
  scan_*    south {}
}
set problems {}
set buses {}
set middle_y [expr {($die_y0 + $die_y1) / 2}]
set corner [expr {10 * [$block getDbUnitsPerMicron]}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> field bit
  set want ""
  foreach {pattern edge part} $sides {
    if {[string match $pattern $field]} {
      set want $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "$name is not placed by the floorplan"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [corners $box] x0 y0 x1 y1
  set at [expr {$x0 == $die_x0 ? "west" : $x1 == $die_x1 ? "east" : $y0 == $die_y0 ? "south" : $y1 == $die_y1 ? "north" : "inside"}]
  set along [expr {$at in {west east} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  if {$want eq ""} {
    lappend problems "$name belongs to no interface"
  } elseif {$at ne $want} {
    lappend problems "$name is on the $at edge, not the $want"
  } elseif {$part eq "south" && $along > $middle_y || $part eq "north" && $along < $middle_y} {
    lappend problems "$name is outside the $part half of the $want edge"
  } elseif {$part eq "west" && $along - $die_x0 > $corner} {
    lappend problems "$name is not at the south-west corner"
  }
  if {$layer ne [expr {$at in {west east} ? "M4" : "M5"}]} {
    lappend problems "$name is on $layer"
  }
  if {$bit ne ""} {
    dict lappend buses $field [list $bit $along]
  }
}
dict for {field bits} $buses {
  set positions [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  if {$positions ne [lsort -integer -increasing $positions] && $positions ne [lsort -integer -decreasing $positions]} {
    lappend problems "$field is not in bit order"
  }
}
verdict pins $problems "$signal_pins signal pins on their interface's edge, [dict size $buses] buses in bit order"

# SUPPLIES
# Every supply pin of every instance is on a supply net of its kind, and every row meets an
# M5 strap of each supply, through which its rails are fed.
set problems {}
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict lappend straps [$net getName] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
}
foreach row [$block getRows] {
  lassign [corners [$row getBBox]] x0 y0 x1 y1
  dict for {name boxes} $straps {
    set fed 0
    foreach box $boxes {
      lassign $box sx0 sx1 sy0 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 < $y1 && $sy1 > $y0} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      lappend problems "row [$row getName] meets no $name strap"
    }
  }
}
if {[dict size $straps] < 2} {
  lappend problems "the grid has no M5 straps of both supplies"
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
    }
  }
}
verdict supplies $problems "every supply pin on VDD or VSS, every row fed by M5 straps of both"

# ROUTING LAYERS
# Signals on M1 to M7, and M8 and M9 for the supplies alone.
set problems {}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {[layer_number $::env($variable)] > [layer_number M7]} {
    lappend problems "$variable is $::env($variable)"
  }
}
if {[info exists ::env(MAX_CLK_ROUTING_LAYER)] && [layer_number $::env(MAX_CLK_ROUTING_LAYER)] > [layer_number M7]} {
  lappend problems "MAX_CLK_ROUTING_LAYER is $::env(MAX_CLK_ROUTING_LAYER)"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [layer_number M7]} {
        lappend problems "signal net [$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  foreach wire [$net getSWires] {
    lappend problems "signal net [$net getName] has special wires"
  }
}
foreach layer {M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    lappend problems "no supply straps on $layer"
  }
}
verdict layers $problems "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supplies on [join [lsort [dict keys $supply_layers]] { }]"

# The port that drives a pin, through buffers and inverters, or "" if none does.
proc driving_port {iterm} {
  if {$iterm eq "NULL"} { return "" }
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
    set net "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { set net [$pin getNet] }
    }
  }
  return ""
}

# The scan flop whose SI a net reaches through buffers and inverters, or "". Every branch is
# followed, since repair may buffer a flop's output for its functional loads and for the
# next SI apart.
proc next_scan_flop {net} {
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 256} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [$iterm getInst]
        }
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
          foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isOutputSignal]} { lappend next [$pin getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Whether a chain's last net reaches a scan_out port within three gates, which leaves room
# for the gate that holds scan_out low in functional operation. Buffers and inverters do not
# count as gates, since repair buffers the long nets to the ports; a path is followed for at
# most 64 cells in all.
proc reaches_scan_out {net} {
  set pending [list [list $net 0 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net gates cells
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} continue
      set counted [expr {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] ? 0 : 1}]
      if {$gates + $counted > 3 || $cells >= 64} continue
      foreach pin [[$iterm getInst] getITerms] {
        if {[$pin isOutputSignal]} { lappend pending [list [$pin getNet] [expr {$gates + $counted}] [expr {$cells + 1}]] }
      }
    }
  }
  return 0
}

# SCAN
# Every flop but the reset synchronizers' is a scan flop with SE on scan_en. Once SI is
# connected, the chains from scan_in to scan_out must be exactly eight and hold them all.
set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm D] eq "NULL"} continue
  if {[$master findMTerm SI] eq "NULL"} {
    if {[driving_port [$inst findITerm RESETN]] ni {rst_n ring_rst_n}} {
      lappend problems "[$inst getName] ([$master getName]) is not a scan flop"
    }
    continue
  }
  lappend scan_flops $inst
  if {[driving_port [$inst findITerm SE]] ne "scan_en"} {
    lappend problems "[$inst getName] has SE off scan_en"
  }
}
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
set detail "[llength $scan_flops] scan flops on scan_en, chains not stitched yet"
if {$stitched > 0} {
  set chains 0
  set reached 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set length 0
    set net [$bterm getNet]
    while {[set flop [next_scan_flop $net]] ne "" && $length <= [llength $scan_flops]} {
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {$length > 0 && [reaches_scan_out $net]} {
      incr chains
      incr reached $length
    }
  }
  if {$chains != 8} {
    lappend problems "$chains complete chains, not 8"
  }
  if {$reached != [llength $scan_flops]} {
    lappend problems "the chains hold $reached of [llength $scan_flops] scan flops"
  }
  set detail "8 chains hold all [llength $scan_flops] scan flops"
}
verdict scan $problems $detail

if {$::failures} {
  puts "check_floorplan: $::failures rules failed"
  exit 1
}
puts "check_floorplan: every rule passed"
