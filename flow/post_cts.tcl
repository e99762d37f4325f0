# TREE BUILT
set ::clock_tree_built 1
foreach inst $::clock_roots {
  $inst setPlacementStatus PLACED
}
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

# PARASITICS FOR BALANCE
# The tree is balanced on global-route parasitics: on placement estimates the first full
# pass came out 80 ps wider once routed, since the estimate takes one layer pair and no
# detour (runs/clock_tree.rst). The design is routed globally once here with the flow's
# layers, and each change below is routed incrementally before the next measurement.
source $::env(FLOW_DIR)/route_layers.tcl
global_route -congestion_iterations 30 -allow_congestion
proc clock_parasitics {} {
  estimate_parasitics -global_routing
}
proc begin_change {} {
  global_route -start_incremental
}
proc end_change {} {
  global_route -end_incremental -allow_congestion
}

# DELAY CELLS
# Delay chains in front of a clock pin, each a buffer placed at the pin's cell.
set ::delay_count 0
proc delay_before {iterm master} {
  set block [ord::get_db_block]
  set name clock_delay_$::delay_count
  incr ::delay_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign [[$iterm getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [$iterm getNet]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $iterm connect $output
  return $inst
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  return NULL
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# CORE CLOCK TREE
# The buffers and clock gates of the core tree below the mux, each with the registers and
# cells that it drives. A cell below a clock gate is marked gated.
proc clock_tree {net gated} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(BUF|ICG)} $name] && [[$iterm getMTerm] getName] in {A CLK}} {
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set output [$output getNet]
      lappend ::tree_children($net) $inst
      set ::tree_gated($inst) $gated
      set ::tree_output($inst) $output
      clock_tree $output [expr {$gated || [string match ICG* $name]}]
    } elseif {[$master isSequential]} {
      lappend ::tree_flops($net) $iterm
    }
  }
}

proc flop_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    dict set arrivals $iterm [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc latest_below {net arrivals} {
  set latest -1e9
  foreach iterm [expr {[info exists ::tree_flops($net)] ? $::tree_flops($net) : {}}] {
    if {[dict exists $arrivals $iterm]} { set latest [expr {max($latest, [dict get $arrivals $iterm])}] }
  }
  foreach inst [expr {[info exists ::tree_children($net)] ? $::tree_children($net) : {}}] {
    set latest [expr {max($latest, [latest_below $::tree_output($inst) $arrivals])}]
  }
  return $latest
}

# LATENCY BALANCE
# The tree's branches differ in length and depth, so the registers near the mux come about
# 170 ps before the farthest. Each subtree that ends early gets a chain of delay buffers at
# its input, from the root down, until its latest register is within 20 ps of the latest
# register of the clock. Padding to the latest itself would add buffers for no gain in skew.
set step 18.0
set padded 0
for {set round 0} {$round < 4} {incr round} {
  array unset ::tree_children
  array unset ::tree_flops
  array unset ::tree_output
  array unset ::tree_gated
  clock_tree $::core_clock 0
  clock_parasitics
  set arrivals [flop_arrivals]
  if {$round == 0} {
    set target [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - 20.0}]
  }
  set queue [list [list $::core_clock 0.0]]
  set inserted 0
  begin_change
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net shift
    foreach inst [expr {[info exists ::tree_children($net)] ? $::tree_children($net) : {}}] {
      set output $::tree_output($inst)
      set deficit [expr {$target - [latest_below $output $arrivals] - $shift}]
      set count [expr {int(($deficit + 0.3 * $step) / $step)}]
      set added 0.0
      if {$count > 0} {
        for {set k 0} {$k < $count} {incr k} {
          delay_before [input_of $inst] BUFx2_ASAP7_75t_L
        }
        set added [expr {$count * $step}]
        incr inserted $count
      }
      lappend queue [list $output [expr {$shift + $added}]]
    }
  }
  end_change
  incr padded $inserted
  utl::report [format "Clock balance round %d: target %.1f ps, %d delay buffers" $round $target $inserted]
  if {$inserted == 0} break
}

# RING TREE
# In shift mode scan_clk reaches the ring flops through the ring clock's mux and tree, and the
# core flops through the core tree, which is some 200 ps longer. The chains and the ring
# ports then see the ring flops launch that much before the core flops capture, a hold race
# in shift. So the ring tree gets delay buffers at its root until its latest flop is at the
# core tree's target. In func the ring flops keep their own skew, and the ring ports follow
# the ring clock's mean arrival.
set ring_net "NULL"
foreach inst $::clock_roots {
  if {[regexp {^AO21} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne $::core_clock} {
    set ring_net [[$inst findITerm Y] getNet]
  }
}
if {$ring_net eq "NULL"} {
  utl::error FLW 932 "Ring tree: no test clock mux found behind the ring_clk port"
}
set ring_loads [lmap iterm [$ring_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set ring_padded 0
for {set round 0} {$round < 4} {incr round} {
  clock_parasitics
  set ring_latest -1e9
  foreach pin [all_registers -clock [get_clocks ring_clk] -clock_pins -edge_triggered] {
    set ring_latest [expr {max($ring_latest, [get_property $pin arrival_max_rise])}]
  }
  set count [expr {int(($target - $ring_latest + 0.3 * $step) / $step)}]
  utl::report [format "Ring tree round %d: latest %.1f ps, target %.1f ps" $round $ring_latest $target]
  if {$count <= 0} break
  begin_change
  foreach iterm $ring_loads {
    for {set k 0} {$k < $count} {incr k} {
      delay_before $iterm BUFx2_ASAP7_75t_L
    }
  }
  end_change
  incr ring_padded [expr {$count * [llength $ring_loads]}]
}
utl::report "Ring tree: $ring_padded delay buffers at its root"

# MACRO CLOCKS
# Each SRAM clock pin runs 40 ps ahead of the registers that write and read it, so that
# the macro's 50 ps hold is met at the fast corner without a buffer on every input, and its
# read data still has the time to reach the read registers. The pin gets its own buffer,
# fed from the free-running tree net nearest in time ahead of it, with delay buffers between.
set offset 40.0
clock_parasitics
set arrivals [flop_arrivals]
set candidates {}
foreach net [array names ::tree_children] {
  foreach inst $::tree_children($net) {
    if {$::tree_gated($inst) || [string match ICG* [[$inst getMaster] getName]]} continue
    set pin [get_pins "[$inst getName]/Y"]
    lappend candidates [list $inst [get_property $pin arrival_max_rise]]
  }
}
# The registers within a few gates of a macro's inputs and outputs. The bitmap's reads pass
# a deeper mux, so where few are found the registers of the macro's own unit stand in.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}
proc related_registers {macro} {
  set found [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$iterm isInputSignal]} {
      set nets [list $net]
      for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            set inst [$other getInst]
            if {[is_register $inst]} {
              dict set found $inst 1
            } elseif {![[$inst getMaster] isBlock]} {
              foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
              }
            }
          }
        }
        set nets [lsort -unique $next]
      }
    } else {
      set nets [list $net]
      for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
          foreach other [$net getITerms] {
            if {![$other isInputSignal]} continue
            set inst [$other getInst]
            if {[is_register $inst]} {
              dict set found $inst 1
            } elseif {![[$inst getMaster] isBlock]} {
              set out [output_of $inst]
              if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
          }
        }
        set nets [lsort -unique $next]
      }
    }
  }
  if {[dict size $found] < 8} {
    set unit [join [lrange [split [$macro getName] .] 0 end-3] .]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match "$unit.*" [$inst getName]] && [is_register $inst]} { dict set found $inst 1 }
    }
  }
  return [dict keys $found]
}

# The tree cell whose output net feeds a macro clock pin: among CANDIDATES, {INST ARRIVAL}
# pairs, the one at least 40 ps and 0.3 ps per um of distance ahead of the target, nearest in
# time and place.
proc earlier_tree_driver {iterm target candidates} {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_score inf
  foreach candidate $candidates {
    lassign $candidate inst arrival
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set slack [expr {$target - $arrival}]
    if {$slack < 40.0 + 0.3 * $distance} continue
    set score [expr {$slack + 0.5 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best $inst
    }
  }
  return $best
}

set macro_buffers {}
begin_change
foreach record $::macro_clock_pins {
  lassign $record macro pin_name original
  set total 0.0
  set count 0
  foreach register [related_registers $macro] {
    set clock_pin [get_pins -quiet "[$register getName]/CLK"]
    if {$clock_pin eq ""} continue
    set iterm [sta::sta_to_db_pin $clock_pin]
    if {![dict exists $arrivals $iterm]} continue
    set total [expr {$total + [dict get $arrivals $iterm]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 931 "Macro clocks: no register writes or reads [$macro getName]"
  }
  set target [expr {$total / $count - $offset}]

  set iterm [$macro findITerm $pin_name]
  set best [earlier_tree_driver $iterm $target $candidates]
  if {$best eq ""} {
    utl::error FLW 933 "Macro clocks: no tree net early enough for [$macro getName]"
  }
  set name macro_clock_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] $name]
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $::tree_output($best)
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_buffers [list $buffer $iterm $target [$macro getName]]
}
end_change

# Delay buffers go in front of each macro buffer until it is within one step, and the macro
# buffer is then sized to come nearest the target.
proc macro_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
for {set round 0} {$round < 6} {incr round} {
  clock_parasitics
  set inserted 0
  begin_change
  foreach entry $macro_buffers {
    lassign $entry buffer iterm target
    set count [expr {int(($target - [macro_arrival $iterm] + 0.3 * $step) / $step)}]
    for {set k 0} {$k < $count} {incr k} {
      delay_before [$buffer findITerm A] BUFx2_ASAP7_75t_L
      incr inserted
    }
  }
  end_change
  if {$inserted == 0} break
}
clock_parasitics
set sizes {BUFx12_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
foreach entry $macro_buffers {
  lassign $entry buffer iterm target macro
  set best ""
  set best_error inf
  foreach size $sizes {
    $buffer swapMaster [$db findMaster $size]
    set error [expr {abs([macro_arrival $iterm] - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $size
    }
  }
  $buffer swapMaster [$db findMaster $best]
  utl::report [format "Macro clock: %s/%s at %.1f ps, target %.1f ps, by %s" $macro \
    [[$iterm getMTerm] getName] [macro_arrival $iterm] $target $best]
}
utl::report "Clock balance: $padded delay buffers in the tree, [llength $macro_buffers] macro clock buffers"

# SCAN ORDER
source $::env(FLOW_DIR)/scan_reorder.tcl

# CONSTRAINTS
# The SDC is read again so that the port delays follow the mean clock arrival of the built
# tree. Repair must see the scan paths, so the functional hold on scan_en is lifted as in
# placement.
read_sdc $::env(BACKEND_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# The clock gate clones share their enable nets, which now reach gates far apart, so the
# design rules are repaired before timing. Only setup is repaired here, on placement
# parasitics: hold is repaired at global routing, in both modes, where the clock arrivals
# are those that the tree was balanced on.
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
