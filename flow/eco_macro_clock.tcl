# MACRO CLOCK ECO ON THE ROUTED DESIGN: PLAN
# The clock plan puts each macro clock pin 40 ps ahead of the mean arrival of the registers
# that write and read its macro (flow/post_cts.tcl, flow/clock_balance_grt.tcl). The skew ECO
# (flow/eco_skew.tcl) judges a macro clock buffer against the earliest register of the whole
# design instead, and so keeps pins that run far ahead of their own registers: on the sixth
# full pass bitmap bank 3's read clock ran 62.6 ps ahead of its registers at SS and was the
# earliest clock pin in both modes, which set the skew.
# Here each macro clock buffer (macro_clock_*) whose macro clock pin runs more than 40 ps ahead
# of its registers' mean at SS takes its LVT flavour, which has the same pins and footprint,
# so that no wire changes. The swap is kept when it brings the pin nearer the plan's 40 ps,
# when the worst hold slack (fast and slow corners) in the func mode stays at or above its
# value before the stage, so that the stage spends none of the hold ECO's margin, and when the
# worst setup slack (slow corner) stays at or above its value before the stage or 1 ps,
# whichever is lower, after the resizer's Vt swaps where it falls below (the flavour changes
# the load on the tree net above the buffer, and with it the arrival at that net's other
# pins). Pins are taken earliest first. The worst hold slack in the shift mode is checked
# after the last swap against its value before the stage, and swaps are taken back from the
# last one until it is there again. The session only plans: flow/eco_vt_apply.tcl makes the swaps on the
# routed database, which keeps every wire.
#   ECO_INPUT       routed database, relative to the variant's results (the hold ECO's)
#   ECO_INPUT_SDC   its constraints, relative to the same folder
#   ECO_SPEF        its extraction (flow/eco_extract.tcl), read for each corner
#   ECO_MACRO_SWAPS the list to write: one line "INSTANCE MASTER" for each swapped cell
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
source [file join [file dirname [info script]] shift_hold_repair.tcl]
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
eco_timing_on_extraction "Macro clock ECO"
set block [ord::get_db_block]
set db [ord::get_db]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# The tree stage's rule for the registers that write and read a macro, read from
# flow/post_cts.tcl so that both stages use the same rule.
proc mc_load_tree_procs {names} {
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
      utl::error FLW 1031 "Macro clock ECO: flow/post_cts.tcl defines no procedure $name"
    }
  }
}
mc_load_tree_procs {output_of is_register related_registers}

proc mc_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}
proc mc_timer_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Each macro clock buffer with its macro clock pin and that macro's registers' clock pins.
set buffers {}
foreach inst [$block getInsts] {
  if {![string match macro_clock_* [$inst getName]]} continue
  set net [[output_of $inst] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    utl::error FLW 1032 "Macro clock ECO: [$inst getName] drives [llength $pins] macro clock pins, not one"
  }
  set pin [lindex $pins 0]
  set registers {}
  foreach register [related_registers [$pin getInst]] {
    set clock_pin [$register findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend registers [mc_timer_name $clock_pin]
    }
  }
  if {![llength $registers]} {
    utl::error FLW 1033 "Macro clock ECO: no register writes or reads [[$pin getInst] getName]"
  }
  lappend buffers [list $inst [mc_timer_name $pin] $registers]
}
utl::report "Macro clock ECO: [llength $buffers] macro clock buffers"

proc mc_lead {pin registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [mc_arrival $register]}]
  }
  return [expr {$total / [llength $registers] - [mc_arrival $pin]}]
}

set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set setup_floor [expr {min($setup_before, 1.0)}]
set hold_floor $hold_before
proc mc_shift_hold {} {
  shift_clock_setup macro_shift
  set slack [sta::worst_slack -min]
  unset_clock_groups -asynchronous -name macro_shift
  delete_clock [get_clocks scan_clk]
  set_case_analysis 0 [get_ports test_mode]
  return $slack
}
set shift_before [mc_shift_hold]
set shift_floor $shift_before
utl::report [format "Macro clock ECO: floors setup %.3f ps, hold %.3f ps, shift hold %.3f ps" \
  $setup_floor $hold_floor $shift_floor]

# The masters of every cell, to take a swap and the setup repair after it back together.
proc mc_masters {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result $inst [$inst getMaster]
  }
  return $result
}
proc mc_changed {masters} {
  set count 0
  dict for {inst master} $masters {
    if {[$inst getMaster] ne $master} {
      incr count
    }
  }
  return $count
}
proc mc_restore {masters} {
  set count 0
  dict for {inst master} $masters {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr count
    }
  }
  return $count
}

source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental

# SWAPS
set candidates {}
foreach entry $buffers {
  lassign $entry inst pin registers
  lappend candidates [list {*}$entry [mc_arrival $pin]]
}
set kept {}
foreach candidate [lsort -real -increasing -index 3 $candidates] {
  lassign $candidate inst pin registers arrival
  set lead [mc_lead $pin $registers]
  set name [$inst getName]
  set master [$inst getMaster]
  if {$lead <= 40.0} continue
  if {![string match *_ASAP7_75t_SL [$master getName]]} {
    utl::report [format "Macro clock ECO: %s (%s) leads by %.1f ps and has no SLVT flavour to leave" \
      $name $pin $lead]
    continue
  }
  set snapshot [mc_masters]
  $inst swapMaster [$db findMaster [regsub {_SL$} [$master getName] _L]]
  set now [mc_lead $pin $registers]
  set reason ""
  set repaired 0
  if {abs($now - 40.0) >= abs($lead - 40.0)} {
    set reason "no nearer the plan"
  } elseif {[sta::worst_slack -min] < $hold_floor} {
    set reason hold
  } elseif {[sta::worst_slack -max] < $setup_floor} {
    repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
      -skip_pin_swap -skip_size_down -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp
    set repaired [expr {[mc_changed $snapshot] - 1}]
  }
  if {$reason eq ""} {
    if {[sta::worst_slack -max] < $setup_floor} {
      set reason setup
    } elseif {[sta::worst_slack -min] < $hold_floor} {
      set reason hold
    }
  }
  if {$reason eq ""} {
    lappend kept [list $inst $snapshot]
    utl::report [format "Macro clock ECO: %s to LVT, %s from %.1f to %.1f ps at SS, lead %.1f to %.1f ps; %d Vt swaps for setup; setup %.3f ps, hold %.3f ps" \
      $name $pin $arrival [mc_arrival $pin] $lead $now $repaired [sta::worst_slack -max] [sta::worst_slack -min]]
  } else {
    mc_restore $snapshot
    utl::report [format "Macro clock ECO: %s (%s, lead %.1f ps) kept at SLVT (%s)" $name $pin $lead $reason]
  }
}

# The shift mode: swaps are taken back from the last one until its worst hold slack is at its
# floor again.
while {[llength $kept] && [mc_shift_hold] < $shift_floor} {
  lassign [lindex $kept end] inst snapshot
  mc_restore $snapshot
  set kept [lrange $kept 0 end-1]
  utl::report "Macro clock ECO: [$inst getName] taken back for shift hold"
}
utl::report [format "Macro clock ECO: %d macro clock buffers to LVT; setup %.3f ps, hold %.3f ps, shift hold %.3f ps" \
  [llength $kept] [sta::worst_slack -max] [sta::worst_slack -min] [mc_shift_hold]]
report_tns

# RESULT
# Every cell whose flavour the session changed, the setup swaps included.
set channel [open $::env(ECO_MACRO_SWAPS) w]
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} {
    utl::error FLW 1035 "Macro clock ECO: new instance $name"
  }
  set was [dict get $masters_before $name]
  if {$now ne $was} {
    if {[regsub {_ASAP7_75t_S?L$} $now {}] ne [regsub {_ASAP7_75t_S?L$} $was {}]} {
      utl::error FLW 1034 "Macro clock ECO: $name changed from $was to $now"
    }
    puts $channel [list $name $now]
    incr swaps
  }
}
close $channel
utl::report "Macro clock ECO: $swaps cells change flavour"
