# CLOCK BALANCE ON THE ROUTED DESIGN
# Applies the plan of flow/eco_clock_plan.py to the routed design of the base variant: delay
# buffers come out of their chains or go in front of clock inputs, and macro clock buffers move
# to an earlier tree net. The nets whose pins changed lose their wires and are routed again,
# roughly, for the extraction that the repair stage reads.
#   ECO_CLOCK_EDITS  the plan's edit list     ECO_CLOCK_OUT  the database to write
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(ECO_CLOCK_EDITS)]
set edits [split [string trim [read $channel]] \n]
close $channel

# CELLS BEFORE
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO clock: no cell $name" }
  return $inst
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "ECO clock: [$inst getName] has no output"
}

remove_fillers
eco_global_route_start

# EDITS
# Moves first, then removals, then additions: a moved cell may itself leave its chain.
set counts [dict create move 0 remove 0 add 0]
set delay_count 0
foreach kind {move remove add} {
  foreach line $edits {
    set words [split $line]
    if {[lindex $words 0] ne $kind} continue
    switch $kind {
      move {
        lassign $words - name parent_name
        set inst [find_inst $name]
        set input [$inst findITerm A]
        set target [[output_iterm [find_inst $parent_name]] getNet]
        touch [$input getNet]
        $input disconnect
        $input connect $target
        touch $target
      }
      remove {
        set inst [find_inst [lindex $words 1]]
        if {![string match clock_delay_* [$inst getName]]} {
          error "ECO clock: [$inst getName] is no delay buffer"
        }
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach iterm [$output_net getITerms] {
          if {[$iterm getInst] eq $inst} continue
          $iterm disconnect
          $iterm connect $input_net
        }
        if {[llength [$output_net getBTerms]]} {
          error "ECO clock: [$inst getName] drives a port"
        }
        touch $input_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
      }
      add {
        lassign $words - count name pin_name
        set iterm [[find_inst $name] findITerm $pin_name]
        if {$iterm eq "NULL"} { error "ECO clock: no pin $name/$pin_name" }
        lassign [[$iterm getInst] getLocation] x y
        for {set k 0} {$k < $count} {incr k} {
          set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] clock_delay_eco_$delay_count]
          incr delay_count
          $delay setLocation $x $y
          $delay setPlacementStatus PLACED
          set net [$iterm getNet]
          set output [odb::dbNet_create $block [$delay getName]_clk]
          $output setSigType CLOCK
          $iterm disconnect
          [$delay findITerm A] connect $net
          [$delay findITerm Y] connect $output
          $iterm connect $output
        }
      }
    }
    dict incr counts $kind [expr {$kind eq "add" ? [lindex $words 1] : 1}]
  }
}
utl::report "ECO clock: [dict get $counts move] macro clocks moved, [dict get $counts remove] delay buffers removed, [dict get $counts add] added"

# LEGALISATION
eco_legalise $before

# CHANGED NETS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { touch $net }
  }
}
set cleared [eco_clear_wires [dict keys $touched]]
utl::report "ECO clock: [dict size $touched] nets to route again, $cleared of them had wires"
global_route -end_incremental -allow_congestion

# ROUTING AND FILL
eco_detailed_route_rough eco_clock_drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
file mkdir [file dirname $::env(ECO_CLOCK_OUT)]
write_db $::env(ECO_CLOCK_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_CLOCK_OUT)].sdc
