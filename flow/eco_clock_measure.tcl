# CLOCK TREE ON THE ROUTED DESIGN, ONE CORNER
# Writes the clock network of the routed design as a tree, with the rising arrival at each
# tree cell's clock input and at each register and macro clock pin, in the func mode at one
# corner, on the extracted parasitics. One corner is loaded per session, so that no arrival
# mixes corners. flow/eco_clock_plan.py reads the trees of two corners.
#   ODB     routed database         SPEF    its extraction
#   CORNER  SS, TT or FF            SDC     the func constraints
#   OUT     the tree file           FLOW_HOME  the ORFS flow folder
# Lines of the tree file:
#   root NET                          a tree's root net (the net behind a clock mux)
#   node INST MASTER PARENT ARRIVAL X Y  a buffer, delay buffer or clock gate, with its driver
#                                     and its location in um
#   sink PIN KIND PARENT ARRIVAL      a register (flop) or macro (macro) clock pin
#   related PIN REGISTER_PIN...       the registers that write and read a macro
# PARENT is the driving cell, or ROOT:NET for a cell on the root net NET. Arrivals are in ps.
read_db $::env(ODB)
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_worst_slack -max

set block [ord::get_db_block]
set out [open $::env(OUT) w]

# ROOTS
# Each clock port reaches its mux (an AO21 beside the port); the mux output nets that carry
# a tree are the roots. The scan clock's port has no tree of its own.
set roots {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "no port $port" }
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[string match AO21* $master]} {
          lappend roots [$output getNet]
        } else {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
}
set roots [lsort -unique $roots]
if {[llength $roots] != 2} {
  error "expected the core and ring clock roots behind clk and ring_clk, found [llength $roots]"
}

proc sta_pin {iterm} {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  set pin [get_pins -quiet "$name/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} { error "no timing pin for $name/[[$iterm getMTerm] getName]" }
  return $pin
}

proc arrival {iterm} {
  set value [get_property [sta_pin $iterm] arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    error "no arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $value
}

# TREE
set counts [dict create node 0 flop 0 macro 0 dummy 0]
proc no_loads {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
  }
  return 1
}
proc walk {net parent} {
  global out counts
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin_name [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[$master isBlock]} {
      puts $out [list sink $name/$pin_name macro $parent [arrival $iterm]]
      dict incr counts macro
    } elseif {[regexp {^(BUF|ICG|HB)} $master_name] && $pin_name in {A CLK}} {
      lassign [$inst getLocation] x y
      puts $out [list node $name $master_name $parent [arrival $iterm] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      dict incr counts node
      set output [$inst findITerm [expr {[string match ICG* $master_name] ? "GCLK" : "Y"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk [$output getNet] $name
      }
    } elseif {[$master isSequential]} {
      if {$pin_name ne "CLK"} { error "clock net reaches $name/$pin_name" }
      puts $out [list sink $name/$pin_name flop $parent [arrival $iterm]]
      dict incr counts flop
    } elseif {[regexp {^(INV|CKINV)} $master_name] && [no_loads $inst]} {
      # The tree builder's dummy loads, which balance its own subtrees, drive nothing.
      dict incr counts dummy
    } else {
      error "clock net reaches $name/$pin_name ($master_name), which the tree walk does not know"
    }
  }
}
foreach root $roots {
  puts $out [list root [$root getName]]
  walk $root ROOT:[$root getName]
}

# MACRO REGISTERS
# The registers that write and read each macro, by the rule that the tree script used when
# it set the macro clocks, read from that script.
set command ""
set defined {}
set channel [open [file join [file dirname [info script]] post_cts.tcl]]
foreach line [split [read $channel] \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^proc (output_of|is_register|related_registers) } $command -> proc_name]} {
      uplevel #0 $command
      lappend defined $proc_name
    }
    set command ""
  }
}
close $channel
if {[llength $defined] != 3} {
  error "post_cts.tcl does not define output_of, is_register and related_registers"
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers [lmap register [related_registers $inst] {
    expr {[$register findITerm CLK] ne "NULL" ? "[$register getName]/CLK" : [continue]}
  }]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      puts $out [concat [list related [$inst getName]/[[$iterm getMTerm] getName]] $registers]
    }
  }
}
close $out
utl::report "Clock tree at $corner: [dict get $counts node] tree cells, [dict get $counts flop] register and [dict get $counts macro] macro clock pins, [dict get $counts dummy] dummy loads"
