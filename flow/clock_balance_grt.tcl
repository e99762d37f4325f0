# CLOCK BALANCE AT GLOBAL ROUTING
# The tree stage balances the tree on a global route of its own (flow/post_cts.tcl), but this
# stage routes every net again, and the trunk nets take other routes once the repair's
# buffers have changed the congestion. In the second full pass the tree stage balanced to
# 521.5 ps at SS, while the latest register read 708 ps on this stage's routes and 680 ps on
# sign-off's extraction of the routed design (min 489 and 483 ps): the routed tree follows
# this stage's routes, not the tree stage's. So the delay buffers are planned again here, on
# the routes that the detailed router will follow:
# - every delay buffer of the tree stage is taken out, and the tree's own arrivals are
#   measured at SS (late) and FF (early), both corners being loaded;
# - from the root down, each branch gets the count of delay buffers at its input that brings
#   its latest register nearest the target at both corners together (the least of the larger
#   error), since a delay buffer scales by about 1.76 from FF to SS and a wire-dominated branch
#   by about 1.36; the target at each corner is 20 ps before the latest register;
# - the ring tree's root loads and each macro clock buffer are padded the same way, the macro
#   clock pins to 40 ps ahead of the mean of the registers that write and read them;
# - up to five more rounds, each after the changed nets are routed again, add or take out
#   delay buffers where a branch has moved by more than half a delay buffer; a macro clock
#   buffer that is late even without delay buffers moves to an earlier tree net.
# The procedures that find the macros' registers and insert a delay buffer are those of the
# tree stage, read from flow/post_cts.tcl so that both stages use the same rule.
set block [ord::get_db_block]
set db [ord::get_db]

proc cb_load_tree_procs {names} {
  set command ""
  set defined {}
  set channel [open [file join $::env(FLOW_DIR) post_cts.tcl]]
  foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^proc (\S+) } $command -> proc_name] && $proc_name in $names} {
        uplevel #0 $command
        lappend defined $proc_name
      }
      set command ""
    }
  }
  close $channel
  foreach name $names {
    if {$name ni $defined} {
      utl::error FLW 961 "Clock balance: flow/post_cts.tcl defines no procedure $name"
    }
  }
}
cb_load_tree_procs {delay_before input_of output_of is_register related_registers earlier_tree_driver}

# Names of new delay buffers continue after the tree stage's.
set ::delay_count 0
foreach inst [$block getInsts] {
  if {[regexp {^clock_delay_([0-9]+)$} [$inst getName] -> index]} {
    set ::delay_count [expr {max($::delay_count, $index + 1)}]
  }
}

proc cb_is_delay {inst} {
  return [string match clock_delay_* [$inst getName]]
}

# The net behind the test clock mux of a clock port: the port's net, through its buffers, to
# the AO21 mux, whose output is the tree's root.
proc cb_root_net {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^AO21} [$master getName]]} {
        return [[output_of [$iterm getInst]] getNet]
      } elseif {[regexp {^BUF} [$master getName]]} {
        set next [[output_of [$iterm getInst]] getNet]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  utl::error FLW 962 "Clock balance: no test clock mux found behind the $port port"
}

# The tree below a net. Delay buffers are part of the edge that they stand on: each child is
# {INST CHAIN} with the delay buffers between the net and the child, from the net down.
# Register clock pins are collected per net, macros are left out.
proc cb_walk {net {gated 0}} {
  set ::cb_children($net) {}
  set ::cb_flops($net) {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set chain {}
    set inst [$iterm getInst]
    set load $iterm
    while {[cb_is_delay $inst]} {
      lappend chain $inst
      set output [[output_of $inst] getNet]
      set loads [lmap other [$output getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      if {[llength $loads] != 1} break
      set load [lindex $loads 0]
      set inst [$load getInst]
    }
    if {[cb_is_delay $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(BUF|ICG)} $name] && [[$load getMTerm] getName] in {A CLK}} {
      set output [output_of $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend ::cb_children($net) [list $inst $chain]
      set ::cb_output($inst) [$output getNet]
      set gated_below [expr {$gated || [string match ICG* $name]}]
      set ::cb_gated($inst) $gated_below
      cb_walk [$output getNet] $gated_below
    } elseif {[$master isSequential]} {
      lappend ::cb_flops($net) $load
    }
  }
}

proc cb_tree {root} {
  array unset ::cb_children
  array unset ::cb_flops
  array unset ::cb_output
  array unset ::cb_gated
  cb_walk $root
}

# Rising arrival at a register clock pin: late at SS and early at FF. Both corners are loaded,
# so the late arrival is the slow corner's and the early one the fast corner's.
proc cb_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc cb_arrivals {root} {
  set arrivals [dict create]
  foreach net [array names ::cb_flops] {
    foreach iterm $::cb_flops($net) {
      dict set arrivals $iterm [cb_arrival $iterm]
    }
  }
  return $arrivals
}

# Latest register below a net at each corner, {-1e9 -1e9} where there is none.
proc cb_latest {net arrivals} {
  set slow -1e9
  set fast -1e9
  foreach iterm $::cb_flops($net) {
    lassign [dict get $arrivals $iterm] s f
    set slow [expr {max($slow, $s)}]
    set fast [expr {max($fast, $f)}]
  }
  foreach child $::cb_children($net) {
    lassign [cb_latest $::cb_output([lindex $child 0]) $arrivals] s f
    set slow [expr {max($slow, $s)}]
    set fast [expr {max($fast, $f)}]
  }
  return [list $slow $fast]
}

# The change in delay buffers (positive: add, negative: take out, no more than the chain has)
# that brings a branch nearest its targets at both corners together.
# A change is made only where it takes at least GAIN ps off the larger error, so that the
# rounds after the first leave a branch alone that moved by less than a delay buffer.
proc cb_count {short_slow short_fast have weight {gain 0.0}} {
  lassign $::cb_step step_slow step_fast
  set unchanged [expr {max(abs($short_slow), $weight * abs($short_fast))}]
  set best 0
  set best_error $unchanged
  set most [expr {int(ceil(max($short_slow / $step_slow, $short_fast / $step_fast))) + 1}]
  for {set count [expr {-$have}]} {$count <= max(0, $most)} {incr count} {
    set error [expr {max(abs($short_slow - $count * $step_slow), $weight * abs($short_fast - $count * $step_fast))}]
    if {$error < $best_error - 0.01} {
      set best_error $error
      set best $count
    }
  }
  if {$unchanged - $best_error < $gain} {
    return 0
  }
  return $best
}

proc cb_remove {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[output_of $inst] getNet]
  foreach iterm [$output getITerms] {
    if {$iterm eq [output_of $inst]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Adds or takes out delay buffers in front of a child. A new one goes next to the child,
# and the ones next to the child go first.
proc cb_adjust {inst chain count} {
  if {$count > 0} {
    for {set k 0} {$k < $count} {incr k} {
      delay_before [input_of $inst] BUFx2_ASAP7_75t_L
    }
  } else {
    foreach delay [lrange [lreverse $chain] 0 [expr {-$count - 1}]] {
      cb_remove $delay
    }
  }
}

# One round over a tree from its root down, on the arrivals measured before it: the list of
# changes {INST CHAIN COUNT}. Timing is read only outside the incremental routes, and the
# changes are made inside one (cb_apply).
proc cb_balance_round {root targets gain} {
  lassign $targets target_slow target_fast
  lassign $::cb_step step_slow step_fast
  cb_tree $root
  set arrivals [cb_arrivals $root]
  set queue [list [list $root 0.0 0.0]]
  set plan {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net shift_slow shift_fast
    foreach child $::cb_children($net) {
      lassign $child inst chain
      set output $::cb_output($inst)
      lassign [cb_latest $output $arrivals] latest_slow latest_fast
      if {$latest_slow < -1e8} continue
      set count [cb_count [expr {$target_slow - $latest_slow - $shift_slow}] \
        [expr {$target_fast - $latest_fast - $shift_fast}] [llength $chain] 1.0 $gain]
      if {$count != 0} {
        lappend plan [list $inst $chain $count]
      }
      lappend queue [list $output [expr {$shift_slow + $count * $step_slow}] \
        [expr {$shift_fast + $count * $step_fast}]]
    }
  }
  return $plan
}

proc cb_apply {plan} {
  set changed 0
  foreach change $plan {
    lassign $change inst chain count
    if {$count eq "rehang"} {
      lassign $chain target candidates pin
      cb_adjust $inst [cb_chain_above $inst] [expr {-[llength [cb_chain_above $inst]]}]
      cb_rehang $inst $pin $target $candidates
      incr changed
    } else {
      cb_adjust $inst $chain $count
      incr changed [expr {abs($count)}]
    }
  }
  return $changed
}

proc cb_spread {root} {
  cb_tree $root
  set arrivals [cb_arrivals $root]
  set slow [lmap value [dict values $arrivals] {lindex $value 0}]
  set fast [lmap value [dict values $arrivals] {lindex $value 1}]
  return [format "SS %.1f to %.1f ps, FF %.1f to %.1f ps over %d registers" \
    [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast] [llength $slow]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set core_root [cb_root_net clk]
set ring_root [cb_root_net ring_clk]
utl::report "Clock balance at global routing, before: core [cb_spread $core_root]"
utl::report "Clock balance at global routing, before: ring [cb_spread $ring_root]"

# DELAY STEP
# The median delay of the tree stage's delay buffers, from input to output, at each corner.
set slow_steps {}
set fast_steps {}
foreach inst [$block getInsts] {
  if {![cb_is_delay $inst]} continue
  set a [sta::find_pin "[$inst getName]/A"]
  set y [sta::find_pin "[$inst getName]/Y"]
  lappend slow_steps [expr {[get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]}]
  lappend fast_steps [expr {[get_property $y arrival_min_rise] - [get_property $a arrival_min_rise]}]
}
if {[llength $slow_steps] < 10} {
  utl::error FLW 963 "Clock balance: [llength $slow_steps] delay buffers from the tree stage, too few to measure"
}
set ::cb_step [list [lindex [lsort -real $slow_steps] [expr {[llength $slow_steps] / 2}]] \
  [lindex [lsort -real $fast_steps] [expr {[llength $fast_steps] / 2}]]]
utl::report [format "Clock balance: delay buffer %.1f ps at SS, %.1f ps at FF (median of %d)" \
  {*}$::cb_step [llength $slow_steps]]

# TREE'S OWN ARRIVALS
global_route -start_incremental
set stripped 0
foreach inst [$block getInsts] {
  if {[cb_is_delay $inst]} {
    cb_remove $inst
    incr stripped
  }
}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
utl::report "Clock balance: $stripped delay buffers taken out; core [cb_spread $core_root]"
cb_tree $core_root
set arrivals [cb_arrivals $core_root]
set core_slow [tcl::mathfunc::max {*}[lmap value [dict values $arrivals] {lindex $value 0}]]
set core_fast [tcl::mathfunc::max {*}[lmap value [dict values $arrivals] {lindex $value 1}]]
set targets [list [expr {$core_slow - 20.0}] [expr {$core_fast - 20.0 * $core_fast / $core_slow}]]
utl::report [format "Clock balance: target %.1f ps at SS, %.1f ps at FF" {*}$targets]

# MACRO CLOCK BUFFERS AND THEIR TARGETS
# Each buffer named macro_clock_* drives macro clock pins; its target at each corner is 40 ps
# ahead of the mean arrival of the registers that write and read those macros.
proc cb_macro_targets {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match macro_clock_* [$inst getName]]} continue
    set output [[output_of $inst] getNet]
    set pins [lmap iterm [$output getITerms] {
      expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    if {![llength $pins]} continue
    set slow 0.0
    set fast 0.0
    set count 0
    foreach register [related_registers [[lindex $pins 0] getInst]] {
      set clock_pin [$register findITerm CLK]
      if {$clock_pin eq "NULL"} continue
      lassign [cb_arrival $clock_pin] s f
      set slow [expr {$slow + $s}]
      set fast [expr {$fast + $f}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 964 "Clock balance: no register writes or reads [[[lindex $pins 0] getInst] getName]"
    }
    lappend result [list $inst [lindex $pins 0] [expr {$slow / $count - 40.0}] [expr {$fast / $count - 40.0}]]
  }
  return $result
}

proc cb_chain_above {inst} {
  set chain {}
  set net [[input_of $inst] getNet]
  while {1} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![cb_is_delay $driver]} break
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# A macro clock buffer that comes late even without delay buffers in front of it moves to
# an earlier net of the free-running tree, by the rule of the tree stage (earlier_tree_driver).
proc cb_macro_candidates {} {
  set result {}
  foreach net [array names ::cb_children] {
    foreach child $::cb_children($net) {
      set inst [lindex $child 0]
      if {$::cb_gated($inst) || [string match macro_clock_* [$inst getName]]} continue
      set pin [sta::find_pin "[$inst getName]/[[[output_of $inst] getMTerm] getName]"]
      lappend result [list $inst [get_property $pin arrival_max_rise]]
    }
  }
  return $result
}

proc cb_rehang {inst pin target candidates} {
  set best [earlier_tree_driver $pin $target $candidates]
  if {$best eq ""} {
    utl::warn FLW 965 "Clock balance: no earlier tree net for [$inst getName]"
    return
  }
  set input [input_of $inst]
  if {[$input getNet] eq [[output_of $best] getNet]} {
    return
  }
  $input disconnect
  $input connect [[output_of $best] getNet]
  lassign [$best getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  utl::report "Clock balance: [$inst getName] moved to the net of [$best getName]"
}

# ROUNDS
# The state that later rounds need stays in globals: the stage runs more rounds after its
# repair (flow/global_route_post.tcl), against the same targets.
set ::cb_core_root $core_root
set ::cb_ring_root $ring_root
set ::cb_targets $targets
set ::cb_ring_loads {}
foreach iterm [$ring_root getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  while {[cb_is_delay $inst]} {
    set inst [[lindex [lmap other [[[output_of $inst] getNet] getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}] 0] getInst]
  }
  lappend ::cb_ring_loads $inst
}
set ::cb_macro_targets {}

# Rounds FIRST to LAST-1 of the balance. Only the delay buffers that a round adds and the
# macro clock buffers that it moves are legalised; every other cell stays where it is
# (eco_legalise, flow/eco_route.tcl), so that no register or tree cell moves under the
# measured tree. Round 0 plans every branch; later rounds change a
# branch only where that takes at least half a delay buffer off its error, and round 1 takes
# the macro targets from the balanced core (unless they are set already). Ends after a round
# past the first that changes nothing. TAG names the rounds in the log.
proc cb_rounds {first last tag} {
  set core_root $::cb_core_root
  set ring_root $::cb_ring_root
  set targets $::cb_targets
  for {set round $first} {$round < $last} {incr round} {
    set gain [expr {$round == 0 ? 0.0 : 0.5 * [lindex $::cb_step 0]}]
    set plan [cb_balance_round $core_root $targets $gain]
    set candidates [cb_macro_candidates]

    # Ring tree: the same count at each of its root loads, from its latest register.
    cb_tree $ring_root
    lassign [cb_latest $ring_root [cb_arrivals $ring_root]] ring_slow ring_fast
    set have [tcl::mathfunc::min {*}[lmap inst $::cb_ring_loads {llength [cb_chain_above $inst]}]]
    set count [cb_count [expr {[lindex $targets 0] - $ring_slow}] [expr {[lindex $targets 1] - $ring_fast}] $have 1.0 $gain]
    if {$count != 0} {
      foreach inst $::cb_ring_loads {
        lappend plan [list $inst [cb_chain_above $inst] $count]
      }
    }

    # Macro clock buffers, with targets taken once the core is balanced.
    if {$round == 1 && ![llength $::cb_macro_targets]} {
      set ::cb_macro_targets [cb_macro_targets]
    }
    foreach entry $::cb_macro_targets {
      lassign $entry inst pin target_slow target_fast
      lassign [cb_arrival $pin] slow fast
      set chain [cb_chain_above $inst]
      set own_slow [expr {$slow - [llength $chain] * [lindex $::cb_step 0]}]
      if {$own_slow > $target_slow + 0.5 * [lindex $::cb_step 0]} {
        lappend plan [list $inst [list $target_slow $candidates $pin] rehang]
        continue
      }
      set count [cb_count [expr {$target_slow - $slow}] [expr {$target_fast - $fast}] [llength $chain] 1.0 $gain]
      if {$count != 0} {
        lappend plan [list $inst $chain $count]
      }
    }

    global_route -start_incremental
    set before [eco_snapshot]
    set changed [cb_apply $plan]
    eco_legalise $before
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    utl::report "Clock balance $tag round $round: $changed delay buffers added or taken out; core [cb_spread $core_root]"
    if {$changed == 0 && $round > $first} break
  }
  foreach entry $::cb_macro_targets {
    lassign $entry inst pin target_slow target_fast
    lassign [cb_arrival $pin] slow fast
    utl::report [format "Macro clock: %s at %.1f / %.1f ps (SS / FF), target %.1f / %.1f ps" \
      [[$pin getInst] getName] $slow $fast $target_slow $target_fast]
  }
  utl::report "Clock balance $tag, after: core [cb_spread $core_root]"
  utl::report "Clock balance $tag, after: ring [cb_spread $ring_root]"
}

cb_rounds 0 6 "at global routing"
