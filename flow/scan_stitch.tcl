# SCAN FLOPS
# Every flop with an SI pin joins a chain. The reset synchronizers have no scan twin and stay out.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set flops {}
set open_inputs 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} continue
  lappend flops $inst
  if {[$si getNet] eq "NULL"} { incr open_inputs }
}
if {$open_inputs == 0} {
  utl::report "Scan: the [llength $flops] scan flops are stitched already"
  return
}
if {$open_inputs != [llength $flops]} {
  utl::error FLW 911 "Scan: $open_inputs of [llength $flops] scan flops have SI open, so the chains are half built"
}

# DOMAINS
# Shift mode clocks both domains from scan_clk through their muxes, and the ring tree is far
# shorter than the core tree. A chain therefore steps only from core flops into ring flops,
# which is a launch after capture with 10 ns of setup, and never the other way, which would
# be a hold race of the whole core insertion.
# The set holds database names, in which bus bits keep their escaped brackets, since the
# timer's names of the same cells would match only the flops without a bus index.
set ring [dict create]
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
  dict set ring [[sta::sta_to_db_inst $cell] getName] 1
}

# SYNCHRONIZERS
# A first stage must feed only its second stage, so each synchronizer stays together in its
# chain, first stage then second, and no chain ends on a first stage.
set second_of [dict create]
set seconds [dict create]
foreach inst $flops {
  if {![regexp {^(.*)\.first_stage(\$.*)?$} [$inst getName] -> prefix]} continue
  set match {}
  foreach other $flops {
    if {[string match "$prefix.sync_out*" [$other getName]]} { lappend match $other }
  }
  if {[llength $match] != 1} {
    utl::error FLW 912 "Scan: synchronizer $prefix has [llength $match] second stages"
  }
  dict set second_of [$inst getName] [lindex $match 0]
  dict set seconds [[lindex $match 0] getName] 1
}

# UNITS
# A unit is one flop or one synchronizer, at the place of its first flop.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[dict exists $seconds $name]} continue
  set members [list $inst]
  if {[dict exists $second_of $name]} { lappend members [dict get $second_of $name] }
  lassign [center $inst] x y
  lappend units [list $x $y [dict exists $ring $name] $members]
}

# PLACES
# The scan pins sit together on the die edge, and every flop is taken by its angle and
# distance from them.
set scan_x 0.0
set scan_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]] && ![string match {scan_out*} [$bterm getName]]} continue
  set box [$bterm getBBox]
  set scan_x [expr {$scan_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set scan_y [expr {$scan_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr pins
}
set scan_x [expr {$scan_x / $pins}]
set scan_y [expr {$scan_y / $pins}]
set core {}
set late {}
foreach unit $units {
  lassign $unit x y on_ring members
  set dx [expr {$x - $scan_x}]
  set dy [expr {$y - $scan_y}]
  set polar [list [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}] $members]
  if {$on_ring} { lappend late $polar } else { lappend core $polar }
}
# Each ring flop's name must be one that the database knows, or the ring flops would pass for core
# flops and the chains would step from ring flops into core flops.
foreach name [dict keys $ring] {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 913 "Scan: ring_clk flop $name is not a database instance name"
  }
}
set ring_scan 0
foreach unit $late { incr ring_scan [llength [lindex $unit 2]] }
utl::report "Scan: $ring_scan of the [dict size $ring] ring_clk flops are scan flops"

# Units in bands of 4.32 um of distance from the pins, outward or inward, each band crossed
# in turn one way and the other. The first band is crossed forward or backward.
set band [expr {4.32 * [$block getDbUnitsPerMicron]}]
proc serpentine {units band outward forward} {
  set rows [dict create]
  foreach unit $units {
    dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$outward} { set keys [lreverse $keys] }
  set ordered {}
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    lappend ordered {*}$row
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc flops_of {units} {
  set flops {}
  foreach unit $units {
    lappend flops {*}[lindex $unit 2]
  }
  return $flops
}

# FIRST CHAIN
# The ring flops lie along the south edge. They end the first chain, which takes the core
# flops nearest the pins on its way out and comes back over the ring flops.
set total [llength $flops]
set size [expr {round(double($total) / $chain_count)}]
set core [lsort -real -index 1 $core]
set near {}
set filled [llength [flops_of $late]]
while {$filled < $size && [llength $core]} {
  set core [lassign $core unit]
  lappend near $unit
  incr filled [llength [lindex $unit 2]]
}
# The outermost band is crossed toward the south edge, where the ring flops begin.
set bands [llength [lsort -unique [lmap unit $near {expr {int([lindex $unit 1] / $band)}}]]]
set out [serpentine $near $band 1 [expr {($bands - 1) % 2}]]
set chains [list [flops_of [concat $out [serpentine $late $band 0 1]]]]

# WEDGES
# The other core flops are cut into wedges around the pins, one a chain and each holding the
# same number of flops. A chain runs out on one half of its wedge and back on the other, so
# that it starts and ends beside its own pins.
set core [lsort -real -index 0 $core]
set rest [llength [flops_of $core]]
set wedges {}
set wedge {}
set filled 0
set index 1
foreach unit $core {
  lappend wedge $unit
  incr filled [llength [lindex $unit 2]]
  if {$index < $chain_count - 1 && $filled >= round(double($rest) * $index / ($chain_count - 1))} {
    lappend wedges $wedge
    set wedge {}
    incr index
  }
}
lappend wedges $wedge
foreach wedge $wedges {
  set half [expr {[llength $wedge] / 2}]
  lappend chains [flops_of [concat [serpentine [lrange $wedge 0 [expr {$half - 1}]] $band 1 1] \
    [serpentine [lrange $wedge $half end] $band 0 1]]]
}

# STITCHING
# SDFH has only QN, so each flop takes the inverse of the one before it. The port buffers give
# scan_in and scan_out a buffer at the pin, and an AND gate on the last flop's scan enable
# holds scan_out low in functional operation, in place of the tie cell that drove it.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set core_area [$block getCoreArea]
proc place_near {inst x y core_area} {
  set x [expr {max([$core_area xMin], min($x, [$core_area xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core_area yMin], min($y, [$core_area yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set dbu [$block getDbUnitsPerMicron]
set report_file [file join $::env(REPORTS_DIR) scan_chains.rpt]
set report [open $report_file w]
puts $report "chain position instance x_um y_um polarity"
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
  set chain [lindex $chains $k]
  lappend lengths [llength $chain]

  set in_port [$block findBTerm "scan_in\[$k\]"]
  set out_port [$block findBTerm "scan_out\[$k\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 913 "Scan: the design has no scan_in\[$k\] or scan_out\[$k\]"
  }

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$k\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
  set chain_net [odb::dbNet_create $block "scan_chain_${k}_in"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $chain_net
  set pin_box [$in_port getBBox]
  place_near $buffer [$pin_box xMin] [$pin_box yMin] $core_area

  set position 0
  foreach flop $chain {
    [$flop findITerm SI] connect $chain_net
    set chain_net [[$flop findITerm QN] getNet]
    if {$chain_net eq "NULL"} {
      set chain_net [odb::dbNet_create $block "scan_chain_${k}_stage_$position"]
      [$flop findITerm QN] connect $chain_net
    }
    lassign [center $flop] x y
    puts $report [format "%d %d %s %.3f %.3f %s" $k $position [$flop getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {$position % 2 ? "inverted" : "true"}]]
    incr position
  }
  set last [lindex $chain end]
  if {[dict exists $second_of [$last getName]]} {
    utl::error FLW 914 "Scan: chain $k ends on the synchronizer first stage [$last getName]"
  }

  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    if {![string match TIE* [[$driver getMaster] getName]]} {
      utl::error FLW 915 "Scan: scan_out\[$k\] is driven by [$driver getName], not a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  set gated_net [odb::dbNet_create $block "scan_chain_${k}_out"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect [[$last findITerm SE] getNet]
  [$gate findITerm Y] connect $gated_net
  lassign [center $last] x y
  place_near $gate $x $y $core_area
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $out_net
  set pin_box [$out_port getBBox]
  place_near $buffer [$pin_box xMin] [$pin_box yMin] $core_area
}
close $report
global_connect
utl::report "Scan: [llength $flops] flops in $chain_count chains of [join $lengths {, }], the [dict size $ring] on ring_clk\
  at the end of the first, [dict size $second_of] synchronizers kept in order, chains in $report_file"
