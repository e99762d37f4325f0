# CLOCK WIRES
# The tree's branches route on M6 and M7 (about 12 ohm/um) and the nets from the last
# buffers and clock gates to the registers on M2 to M4 (18 to 31 ohm/um, flow/set_rc.tcl).
# In a global route of this tree about a quarter of the clock wire was on M6 and M7, so the
# placement estimate takes 26 ohm/um and 0.17 fF/um. The balance below does not rest on it:
# it is made on global-route parasitics in flow/post_cts.tcl.
set_wire_rc -clock -resistance 2.6E-02 -capacitance 1.7E-01

# CLOCK ROOTS
# The port buffers and the test clock muxes behind clk, scan_clk and ring_clk go beside their
# pins and stay fixed until the tree is built, because the tree builder moves a root driver
# that is not a buffer to the middle of its sinks. The mux, an AO21 from synthesis, becomes
# the strong SLVT one, since every register's insertion starts with it.
set block [ord::get_db_block]
set core_area [$block getCoreArea]
set db [ord::get_db]
set ::clock_roots {}
foreach port {clk scan_clk ring_clk} {
  set bterm [$block findBTerm $port]
  set box [$bterm getBBox]
  set x [expr {max([$core_area xMin], min([$box xMin], [$core_area xMax]))}]
  set y [expr {max([$core_area yMin], min([$box yMin], [$core_area yMax]))}]
  set net [$bterm getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$inst ni $::clock_roots} {
        lappend ::clock_roots $inst
        $inst setLocation $x $y
      }
      if {[regexp {^AO21x[12]_ASAP7_75t_} $master]} {
        $inst swapMaster [$db findMaster AO21x2_ASAP7_75t_SL]
      } elseif {[regexp {^BUF} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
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

# TREE
# The core clock gets a tree of our own. The tree builder's trees came to 380 to 520 ps of
# insertion at placement: its last level is a star of long wires, its balance buffers sit on
# top of that, and each level costs a buffer of about 35 ps at SS however short its wires.
# Here the registers without a clock gate are grouped in small clusters, each with a leaf
# buffer, and the clock gates stand at the level of the leaf buffers. A trunk runs from a
# buffer beside the mux in the south-west corner to the centre of the drivers, and from there
# the drivers are split in quarters at the medians until a group fits one buffer, each
# quarter getting a buffer at its centroid. Long branches get
# repeaters about 200 um apart: on M6 and M7 a BUFx24 stage costs 0.37 ps/um at 150 to 200
# um with the extracted wire RC, and fewer stages took 40 ps off the far registers at global
# routing (runs/clock_path.rst, runs/clock_tree.rst).
set dbu [$block getDbUnitsPerMicron]
set core_clock "NULL"
foreach inst $::clock_roots {
  if {$core_clock ne "NULL"} break
  if {[regexp {^AO21} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq [[$block findBTerm clk] getNet]} {
        set core_clock [[$inst findITerm Y] getNet]
        set core_mux $inst
      }
    }
  }
}
if {$core_clock eq "NULL"} {
  utl::error FLW 921 "Clock: no test clock mux found behind the clk port"
}
set ::core_clock $core_clock

# A point that falls on a macro (with its 2 um halo) moves to the nearest edge of it. The
# legalizer would otherwise move the buffer to a far row, and the first full pass had tree
# legs that ran 40 um out to a channel between store macros and back.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {2 * $dbu}]
  lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc off_macros {x y} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set best [lindex [lsort -real -index 0 [list \
        [list [expr {$x - $x0}] [expr {$x0 - 1}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 1}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 1}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 1}]]]] 0]
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} break
  }
  return [list $x $y]
}

set ::tree_buffers {}
proc tree_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set core [$block getCoreArea]
  lassign [off_macros $x $y] x y
  set x [expr {max([$core xMin], min(round($x), [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min(round($y), [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm Y] connect $output
  lappend ::tree_buffers $inst
  return $output
}

# Each item is {iterm x y}, with the pin's cell centre in database units.
proc pin_item {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centroid {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
              + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Halves of equal count, cut at the median of x (index 1) or y (index 2).
proc halves {items index} {
  set sorted [lsort -real -index $index $items]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc quarters {items} {
  set result {}
  foreach half [halves $items 1] {
    if {[llength $half] < 2} {
      lappend result $half
      continue
    }
    lappend result {*}[halves $half 2]
  }
  return [lmap quarter $result {expr {[llength $quarter] ? $quarter : [continue]}}]
}

proc groups {items count size} {
  if {[llength $items] <= $count && [span $items] <= $size} {
    return [list $items]
  }
  set result {}
  foreach quarter [quarters $items] {
    lappend result {*}[groups $quarter $count $size]
  }
  return $result
}

# Leaf buffers for a set of register clock pins, hung on the given net.
set ::leaf_count 0
proc leaves {registers net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set inputs {}
  foreach group [groups $registers 24 [expr {36 * $dbu}]] {
    lassign [centroid $group] x y
    set output [tree_buffer clock_leaf_$::leaf_count BUFx12f_ASAP7_75t_SL $x $y $net]
    foreach item $group {
      [lindex $item 0] connect $output
    }
    lappend inputs [pin_item [[lindex $::tree_buffers end] findITerm A]]
    incr ::leaf_count
  }
  return $inputs
}

# SINKS
set gates {}
set registers {}
foreach iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [pin_item $iterm]
  } else {
    lappend registers [pin_item $iterm]
  }
}
foreach item [concat $gates $registers] {
  [lindex $item 0] disconnect
}

# CLOCK GATES
# A gate is the strongest plain SLVT gate (ICGx5), and drives its registers directly as a leaf
# buffer does. Where a slice is spread, such as the store's write data beside its sixteen
# macros, the gate is cloned for each local group of its registers, since one gate with a
# tree below it came out 100 ps later than the free registers. A group is at most 20
# registers within 30 um: with 40 within 40 um behind an ICGx4, 786 clock pins of the second
# full pass were over the 60 ps slew limit at TT (91.2 ps at worst).
set gated_nets {}
set clones 0
foreach item $gates {
  set gate [[lindex $item 0] getInst]
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  set output [[$gate findITerm GCLK] getNet]
  lappend gated_nets $output
  set slice [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [pin_item $iterm] : [continue]}}]
  if {[llength $slice] == 0} continue
  set local [groups $slice 20 [expr {30 * $dbu}]]
  lassign [centroid [lindex $local 0]] x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  foreach group [lrange $local 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$clones"]
    lassign [centroid $group] x y
    $clone setLocation [expr {round($x)}] [expr {round($y)}]
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$output getName]_clone_$clones"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach member $group {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $clone_net
    }
    lappend gated_nets $clone_net
    lappend gates [pin_item [$clone findITerm CLK]]
    incr clones
  }
}

# LEAVES
set drivers [concat $gates [leaves $registers ""]]

# BRANCHES
# A group of at most 40 drivers within 120 um hangs on one buffer, and a quarter of three
# drivers or fewer hangs on the buffer above.
set ::node_count 0
proc branch {x0 y0 x1 y1 input} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set stages [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / (200.0 * $dbu))))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / double($stages)}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / double($stages)}]
    set input [tree_buffer clock_tree_$::node_count BUFx24_ASAP7_75t_SL $x $y $input]
    incr ::node_count
  }
  return $input
}

proc build {items net x0 y0} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $items] <= 40 && [span $items] <= 120 * $dbu} {
    foreach item $items {
      [lindex $item 0] connect $net
    }
    return
  }
  foreach quarter [quarters $items] {
    if {[llength $quarter] <= 3} {
      foreach item $quarter {
        [lindex $item 0] connect $net
      }
      continue
    }
    lassign [centroid $quarter] x y
    build $quarter [branch $x0 $y0 $x $y $net] $x $y
  }
}

# ROOT
# The first buffer stands beside the mux, so that the mux drives no long wire. A trunk with
# repeaters takes the clock from there to the centre of the drivers' bounding box, and each
# quarter starts from a buffer of its own beside the trunk's last buffer, so that the
# quarters' paths are of about equal length. From the corner, the registers near the mux came
# 170 ps before the farthest, and the balance padded the early quarters with up to twelve
# delay buffers, which scale apart from the branches between corners and from the estimate
# once routed (runs/clock_balance_eco.rst). At placement the trunk to the centroid halved the
# spread of the unbalanced tree (84 against 168 ps) for 14 ps more at the farthest register
# (runs/clock_tree.rst).
lassign [$core_mux getLocation] mux_x mux_y
set trunk [tree_buffer clock_tree_$::node_count BUFx24_ASAP7_75t_SL $mux_x $mux_y $core_clock]
incr ::node_count
set xs [lmap item $drivers {lindex $item 1}]
set ys [lmap item $drivers {lindex $item 2}]
set hub_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
set hub_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
set hub [branch $mux_x $mux_y $hub_x $hub_y $trunk]
lassign [[lindex $::tree_buffers end] getLocation] hub_x hub_y
foreach quarter [quarters $drivers] {
  if {[llength $quarter] <= 3} {
    foreach item $quarter {
      [lindex $item 0] connect $hub
    }
    continue
  }
  set first [tree_buffer clock_tree_$::node_count BUFx24_ASAP7_75t_SL $hub_x $hub_y $hub]
  incr ::node_count
  lassign [centroid $quarter] x y
  build $quarter [branch $hub_x $hub_y $x $y $first] $x $y
}
detailed_placement
foreach inst $::tree_buffers {
  $inst setPlacementStatus FIRM
}

# WIRE WIDTH
# The branches keep the normal width. A rule of twice the width and spacing kept room in
# global routing, but the detailed router cannot draw it under the rect-only rule of M4 to
# M7, and global-route parasitics taken with it put half the real resistance on the
# branches (runs/clock_path.rst).
utl::report "Clock tree: $::leaf_count leaf buffers, [llength $gates] clock gates ($clones of them clones) and $::node_count tree buffers"

# RING CLOCK
# The tree builder builds the ring clock's tree and the trees of any clock gate outside the
# core tree.
set ring_clock "NULL"
foreach inst $::clock_roots {
  if {[regexp {^AO21} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne $core_clock} {
    set ring_clock [[$inst findITerm Y] getNet]
  }
}
set clock_nets [list [$ring_clock getName]]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output ni $gated_nets} {
    lappend clock_nets [$output getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $clock_nets { }]]]
