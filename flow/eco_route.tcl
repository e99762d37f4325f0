# ECO ROUTING
# Detailed routing after an ECO, with the arguments of the flow's own routing step and its
# antenna repair.
set ::eco_flow_dir [file dirname [file normalize [info script]]]

# A loaded database has guides but no global routes, so the incremental global route of the
# changed nets would see no other net's demand and lead them through full tiles, where the
# detailed router was left with 131 shorts and spacing markers in the first clock balance
# trial. The design is therefore routed globally in full first, with the flow's layers and
# arguments, and the changes are followed incrementally from there.
proc eco_global_route_start {} {
  source [file join $::eco_flow_dir route_layers.tcl]
  set arguments [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) :
    {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}}]
  global_route {*}$arguments -allow_congestion
  global_route -start_incremental
}

# New and resized cells keep a free site on each side, so that they take no pin access
# from the cells that were there (DRT-1231 on an untouched flop's D pin stopped the first
# clock balance trial in its second pass).
proc eco_legalise {before} {
  set block [ord::get_db_block]
  set held {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend padded [string map {\\ {}} $name]
    }
  }
  if {[llength $padded]} {
    set_placement_padding -left 1 -right 1 -instances [get_cells $padded]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  utl::report "ECO: [llength $padded] new or resized cells legalised, [llength $held] held"
}

proc eco_route_arguments {report} {
  set arguments ""
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  append arguments " -verbose 1"
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set arguments $::env(DETAILED_ROUTE_ARGS)
  }
  return [concat [list -output_drc $::env(REPORTS_DIR)/$report] $arguments]
}

proc failed_pin {} {
  set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {![file exists $log]} { return "" }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set found ""
  foreach line [split $text \n] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> found
  }
  return $found
}

# A pin that loses its access point (DRT-1231) takes the wires of every net of its cell
# with it, and routing starts again. After three such rounds every signal net is routed
# again along its global route.
proc eco_detailed_route {report} {
  set block [ord::get_db_block]
  set arguments [eco_route_arguments $report]
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      eco_antennas $arguments
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    # The error carries only its code, and the pin is named in the run's log.
    set pin [failed_pin]
    if {$pin eq ""} {
      utl::warn FLW 944 "ECO: detailed routing stopped ($message) without a pin name"
      break
    }
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      utl::warn FLW 945 "ECO: detailed routing stopped on $pin, whose cell is not found"
      break
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    utl::warn FLW 946 "ECO: no access point on $pin; $cleared nets of its cell routed again"
  }
  utl::warn FLW 941 "ECO: incremental detailed routing did not finish; routing every signal net again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route {*}$arguments
  eco_antennas $arguments
}

proc eco_antennas {arguments} {
  if {$::env(SKIP_ANTENNA_REPAIR_POST_DRT) || ![env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    return
  }
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
}
