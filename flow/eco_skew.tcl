# SKEW ECO ON THE ROUTED DESIGN: PLAN
# The balance at global routing pads each branch of the core tree with delay buffers
# (BUFx2_ASAP7_75t_L, about 32 ps each at SS) to bring its latest register near one target,
# and a branch lands up to half a delay buffer late. On the fifth full pass's routed design
# the latest registers (443.2 ps at SS) sat on such branches, 17 ps after the latest register
# whose path has no delay buffer (426.0 ps), and they set both the insertion and, against the
# earliest macro clock pin (346.3 ps), the skew of 96.9 ps (runs/clock_tree.rst).
# All changes here are swaps between the LVT and SLVT flavours of a cell, which have the same
# pins and footprint, so that no wire changes, as in the Vt swap stage:
# - setup first, where the design comes with a setup miss (the hold ECO routes the whole
#   design again): the resizer's Vt swaps, as in the Vt swap stage (flow/eco_vt_plan.tcl);
# - the delay buffers on the latest branches get their SLVT flavour. From the branch with the
#   latest register down, a swap is kept when the earliest arrival over registers and macro
#   clock pins at SS does not move earlier, so that the skew falls with the latest arrival;
# - a macro clock buffer whose macro clock pins run more than 40 ps ahead of the earliest
#   register at SS gets its LVT flavour. The clock plan puts each macro clock pin 40 ps ahead of
#   the registers that write and read it; on the sixth full pass bitmap bank 3's read clock
#   ran 62.6 ps ahead of its registers at SS (32.9 ps at FF) and set the skew.
# Every swap is kept only when the worst setup slack (slow corner) and the worst hold slack
# (fast and slow corners) in the func mode, and the worst hold slack between registers in the
# shift mode, stay at or above their values before the swaps or 1 ps, whichever is lower.
# Rounds repeat while a round keeps a swap. The session only plans: flow/eco_vt_apply.tcl
# makes the swaps on the routed database, which keeps every wire.
#   ECO_INPUT      routed database, relative to the base variant's results (the hold ECO's)
#   ECO_INPUT_SDC  its constraints, relative to the same folder
#   ECO_SPEF       its extraction (flow/eco_extract.tcl), read for each corner
#   ECO_SKEW_SWAPS the list to write: one line "INSTANCE MASTER" for each swapped cell
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] shift_hold_repair.tcl]
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
eco_timing_on_extraction "Skew ECO"
set block [ord::get_db_block]
set db [ord::get_db]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The worst hold slack between registers in the shift mode, with the shift clock network set
# up in the func session as the hold repairs set it up (flow/shift_hold_repair.tcl).
proc skew_shift_hold {} {
  shift_clock_setup skew_shift
  set slack [sta::worst_slack -min]
  unset_clock_groups -asynchronous -name skew_shift
  delete_clock [get_clocks scan_clk]
  set_case_analysis 0 [get_ports test_mode]
  return $slack
}

# SETUP
# The resizer's Vt swaps, with the global router's incremental mode open as in the Vt swap
# stage, and only where setup misses.
if {[sta::worst_slack -max] < 0.0} {
  source $::env(FLOW_DIR)/route_layers.tcl
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -skip_pin_swap -skip_size_down -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose
  set setup_swaps 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
      utl::error FLW 1011 "Skew ECO: new instance $name"
    }
    set was [dict get $masters_before $name]
    set now [[$inst getMaster] getName]
    if {$now ne $was} {
      if {[regsub {_ASAP7_75t_S?L$} $now {}] ne [regsub {_ASAP7_75t_S?L$} $was {}]} {
        utl::error FLW 1012 "Skew ECO: $name changed from $was to $now"
      }
      incr setup_swaps
    }
  }
  utl::report "Skew ECO: $setup_swaps Vt swaps for setup"
  report_worst_slack -max
  report_worst_slack -min
}

# THE TREE
proc skew_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock pins below a net, through tree buffers and clock gates, by their timer names. The
# macros' clock pins are of the LEF's clock use, which isInputSignal leaves out, so the input
# pins are taken by direction.
proc skew_pins_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && $pin in {A CLK}} {
        set output [skew_output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend pins [string map {\\ {}} "[$inst getName]/$pin"]
      }
    }
  }
  return $pins
}

# Every register and macro clock pin of clk, with its arrival at SS (the late arrival over
# the loaded corners).
set ::skew_arrival [dict create]
set sinks [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "is_clock"]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  lappend sinks {*}[get_pins -of_objects $cell -filter "direction == input && is_clock"]
}
foreach pin $sinks {
  dict set ::skew_arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
}
proc skew_range {} {
  set values [dict values $::skew_arrival]
  return [list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]]
}

# Each delay buffer of the core tree, with the clock pins of clk below it.
set delays [dict create]
foreach inst [$block getInsts] {
  if {![string match clock_delay_* [$inst getName]]} continue
  set pins [lmap pin [skew_pins_below [skew_output_net $inst]] {
    expr {[dict exists $::skew_arrival $pin] ? $pin : [continue]}
  }]
  if {[llength $pins]} {
    dict set delays $inst $pins
  }
}
# The count of delay buffers on each clock pin's path, and the latest pin that has none.
set on_path [dict create]
dict for {inst pins} $delays {
  foreach pin $pins {
    dict incr on_path $pin
  }
}
set census [dict create]
set free_latest 0.0
set free_pin none
dict for {pin value} $::skew_arrival {
  set count [expr {[dict exists $on_path $pin] ? [dict get $on_path $pin] : 0}]
  dict incr census $count
  if {$count == 0 && $value > $free_latest} {
    set free_latest $value
    set free_pin $pin
  }
}
utl::report "Skew ECO: clock pins by the delay buffers on their path: [lsort -integer -stride 2 -index 0 $census]"
utl::report [format "Skew ECO: the latest clock pin without a delay buffer: %s at %.1f ps" $free_pin $free_latest]

lassign [skew_range] latest earliest
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set shift_before [skew_shift_hold]
set setup_floor [expr {min($setup_before, 1.0)}]
set hold_floor [expr {min($hold_before, 1.0)}]
set shift_floor [expr {min($shift_before, 1.0)}]
utl::report [format "Skew ECO: shift hold between registers before the swaps %.2f ps" $shift_before]
# The checks in the func mode that every kept swap passes; the reason for a refusal, or "".
# The shift mode's check sets up its clock network anew and times the whole design again, so
# it is made once a round and once a macro clock buffer (skew_shift_check).
proc skew_refusal {} {
  if {[sta::worst_slack -max] < $::setup_floor} {
    return setup
  }
  if {[sta::worst_slack -min] < $::hold_floor} {
    return hold
  }
  return ""
}
# SWAPS
# A swap and its way back: the cell's flavour and the arrivals of the clock pins below it.
proc skew_swap {inst master pins} {
  $inst swapMaster $master
  foreach pin $pins {
    dict set ::skew_arrival $pin [get_property [get_pins $pin] arrival_max_rise]
  }
}
set kept 0
set swapped {}
set refused [dict create earliest 0 setup 0 hold 0 shift 0]
for {set round 1} {$round <= 6} {incr round} {
  set kept_before $kept
  set candidates {}
  dict for {inst pins} $delays {
    if {![string match *_ASAP7_75t_L [[$inst getMaster] getName]]} continue
    lappend candidates [list $inst [tcl::mathfunc::max {*}[lmap pin $pins {dict get $::skew_arrival $pin}]]]
  }
  set round_swaps {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst branch_latest
    lassign [skew_range] latest earliest
    # Branches more than 8 ps below the latest are left as they are.
    if {$branch_latest < $latest - 8.0} break
    set master [$inst getMaster]
    set pins [dict get $delays $inst]
    skew_swap $inst [$db findMaster [regsub {_L$} [$master getName] _SL]] $pins
    set reason ""
    if {[lindex [skew_range] 1] < $earliest - 0.05} {
      set reason earliest
    } else {
      set reason [skew_refusal]
    }
    if {$reason eq ""} {
      incr kept
      lappend round_swaps [list $inst $master $pins]
    } else {
      skew_swap $inst $master $pins
      dict incr refused $reason
    }
  }
  # The shift mode: the round's swaps are taken back from the last one until its hold between
  # registers is at its floor again.
  while {[llength $round_swaps] && [skew_shift_hold] < $shift_floor} {
    lassign [lindex $round_swaps end] inst master pins
    skew_swap $inst $master $pins
    set round_swaps [lrange $round_swaps 0 end-1]
    incr kept -1
    dict incr refused shift
  }
  foreach entry $round_swaps {
    lappend swapped [lindex $entry 0]
  }
  lassign [skew_range] latest earliest
  utl::report [format "Skew ECO, round %d: %d swaps kept; latest %.1f ps, earliest %.1f ps, skew %.1f ps at SS" \
    $round $kept $latest $earliest [expr {$latest - $earliest}]]
  if {$kept == $kept_before} break
}
utl::report "Skew ECO: swaps refused for the earliest arrival, setup, hold and shift hold: [dict values $refused]"

# MACRO CLOCK BUFFERS
# The earliest register at SS stands for the registers of each macro, whose mean arrival is
# later. A macro clock buffer whose pins run more than 40 ps ahead of it takes its LVT flavour.
proc skew_register_earliest {} {
  set values {}
  dict for {pin value} $::skew_arrival {
    if {![string match *.u_macro/* $pin]} {
      lappend values $value
    }
  }
  return [tcl::mathfunc::min {*}$values]
}
set macro_kept 0
foreach inst [$block getInsts] {
  if {![string match macro_clock_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {![string match *_ASAP7_75t_SL [$master getName]]} continue
  set pins [lmap pin [skew_pins_below [skew_output_net $inst]] {
    expr {[dict exists $::skew_arrival $pin] ? $pin : [continue]}
  }]
  if {![llength $pins]} {
    utl::report "Skew ECO: [$inst getName] drives no macro clock pin that the timer clocks"
    continue
  }
  set first [tcl::mathfunc::min {*}[lmap pin $pins {dict get $::skew_arrival $pin}]]
  set lead [expr {[skew_register_earliest] - $first}]
  if {$lead <= 40.0} continue
  skew_swap $inst [$db findMaster [regsub {_SL$} [$master getName] _L]] $pins
  set reason [skew_refusal]
  if {$reason eq "" && [skew_shift_hold] < $shift_floor} {
    set reason shift
  }
  set now [tcl::mathfunc::min {*}[lmap pin $pins {dict get $::skew_arrival $pin}]]
  if {$reason eq ""} {
    incr macro_kept
    lappend swapped $inst
    utl::report [format "Skew ECO: %s to LVT, its macro clock pins from %.1f to %.1f ps at SS (lead %.1f ps)" \
      [$inst getName] $first $now $lead]
  } else {
    skew_swap $inst $master $pins
    utl::report "Skew ECO: [$inst getName] kept at SLVT ($reason)"
  }
}
lassign [skew_range] latest earliest
utl::report "Skew ECO: $macro_kept macro clock buffers to LVT"
utl::report [format "Skew ECO, after: latest %.1f ps, earliest %.1f ps, skew %.1f ps at SS; setup %.2f ps, hold %.2f ps, shift hold %.2f ps" \
  $latest $earliest [expr {$latest - $earliest}] [sta::worst_slack -max] [sta::worst_slack -min] [skew_shift_hold]]
report_tns

# RESULT
# Every cell whose flavour the session changed, the setup swaps included.
set channel [open $::env(ECO_SKEW_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] ne [dict get $masters_before $name]} {
    puts $channel [list $name [[$inst getMaster] getName]]
  }
}
close $channel
