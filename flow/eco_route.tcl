# ECO ROUTING
# Detailed routing after an ECO, with the arguments of the flow's own routing step and its
# antenna repair.
set ::eco_flow_dir [file dirname [file normalize [info script]]]

# A loaded database holds guides but no global routes, and the global router leaves every net
# that has wires out of its demand (on the second pass's database a full global route found
# no net to route). An incremental global route of the changed nets therefore sees no other
# net, and the detailed router was left with 131 shorts and spacing markers at the new delay
# buffers, and with a pin without access point (DRT-1231), in the clock balance trials. So
# the clock stage routes its changes only roughly, for their parasitics, and the repair stage
# routes the whole design again from a full global route, as the flow's own stages do.
proc eco_global_route_start {} {
  source [file join $::eco_flow_dir route_layers.tcl]
  source [file join $::eco_flow_dir route_capacity.tcl]
  global_route -start_incremental
}

# Each cell's location and master, for eco_legalise.
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $before
}

# New and resized cells keep a free site on each side, which leaves the router room at their
# pins, and every other cell is held where it was.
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

# Takes the wires off the named nets, those that exist, so that the routers draw them again, and
# returns how many of them had wires.
proc eco_clear_wires {names} {
  set block [ord::get_db_block]
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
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

# The first passes of the detailed router draw the changed nets closely enough for extraction. Any
# markers left are cleared when the repair stage routes the design again.
proc eco_detailed_route_rough {report} {
  set arguments [eco_route_arguments $report]
  set end [lsearch $arguments -droute_end_iter]
  if {$end >= 0} {
    set arguments [lreplace $arguments $end [expr {$end + 1}]]
  }
  if {[catch {detailed_route {*}$arguments -droute_end_iter 1} message]} {
    utl::warn FLW 947 "ECO: rough detailed routing stopped ($message); the nets it had not drawn stay open"
  }
}

# Every signal net loses its wires and the design is routed as the flow routes it: pin
# access, a full global route with the flow's layers and arguments, then detailed routing.
proc eco_route_all {report} {
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::report "ECO: wires of $cleared nets cleared"
  source [file join $::eco_flow_dir route_layers.tcl]
  source [file join $::eco_flow_dir route_capacity.tcl]
  pin_access
  set arguments [expr {[env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] ? $::env(GLOBAL_ROUTE_ARGS) :
    {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}}]
  global_route {*}$arguments
  set arguments [eco_route_arguments $report]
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
