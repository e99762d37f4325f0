# HOLD ECO ON THE ROUTED DESIGN
# The last hold misses of the routed design are repaired on its extraction, in the func mode and
# in the shift mode, ports included, and the design is routed again. The fourth full pass left
# 66 endpoints at up to -11.2 ps in func and 93 at up to -14.5 ps in shift at FF once routed,
# against +10 ps (the hold margin) on the global route.
#   ECO_INPUT       routed database, relative to the base variant's results (the Vt swap stage's)
#   ECO_INPUT_SDC   its constraints, relative to the same folder
#   ECO_SPEF        its extraction (OpenRCX with the platform's rules and cut resistances,
#                   flow/eco_extract.tcl), read for each corner. The Vt swap stage changes no wire,
#                   so the extraction of the routed design before it serves
#   ECO_HOLD_OUT    folder of the variant to write, as its fill stage
#   ECO_HOLD_MARGIN hold margin of the repair, in ps
#   ECO_HOLD_ROUTE  changed: only the nets whose pins changed lose their wires, and the detailed
#                   router keeps every other wire that it finds clean, the clock tree's among
#                   them; all: every signal net loses its wires and the design is routed as the
#                   flow routes it (flow/eco_route.tcl, eco_route_all). The make targets use
#                   changed: on the sixth full pass, all moved the clock tree's wires, and with them
#                   hold at FF by up to 22 ps (-13.7 ps after a repair to +8 ps) and setup at SS to
#                   -30.0 ps (runs/sixth_full_pass.rst)
#   ECO_MIN_ACCESS_POINTS  the least count of access points that pin access seeks on each pin, in
#                   the changed mode (below)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] shift_hold_repair.tcl]
source [file join [file dirname [info script]] eco_timing.tcl]
if {$::env(ECO_HOLD_ROUTE) ni {all changed}} {
  utl::error FLW 1006 "Hold ECO: ECO_HOLD_ROUTE is $::env(ECO_HOLD_ROUTE), not all or changed"
}
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
eco_timing_on_extraction "Hold ECO"

# ROUTING OF THE CHANGED NETS ALONE (ECO_HOLD_ROUTE changed)
# The detailed router can stop with DRT-1231 on a pin without access point, on a net that the ECO
# did not touch but whose wires it rips up near the changes, although pin access found a point
# for every pin. In the sixth full pass this came on the SE pin of a scan flop in three rounds,
# each time on another flop and net, and a net whose wires were taken off routed cleanly in the
# next round. Pin access gave three of the four pins named one access point, at one end of the
# pin, and the wire of the first met its pin at the other end; a router worker that holds the
# wire's end but not the point has no point for the pin. So pin access here seeks at least
# ECO_MIN_ACCESS_POINTS points on each pin. Each pin that the router still names is added to the
# access file, and the stage stops; the next round, in a new session, takes the wires off every
# net on that pin of that cell type.
proc eco_detailed_route_access {arguments access_file} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$arguments} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  set pins {}
  foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    lappend pins $pin
  }
  set pins [lsort -unique $pins]
  if {$message ne "DRT-1231" || ![llength $pins]} {
    error $message
  }
  set stream [open $access_file a]
  foreach pin $pins {
    puts $stream $pin
  }
  close $stream
  utl::error FLW 1004 "Hold ECO: detailed routing stopped on [llength $pins] pins without access point;\
    the nets on those pins of those cell types lose their wires in the next round"
}

# The nets on each pin of a cell type that the access file names.
proc eco_access_nets {access_file} {
  if {![file exists $access_file]} {
    return {}
  }
  set stream [open $access_file]
  set kinds {}
  foreach pin [split [string trim [read $stream]] \n] {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1005 "Hold ECO: no cell for the access file's pin $pin"
    }
    dict set kinds [[$inst getMaster] getName] [string range $pin [expr {$slash + 1}] end] 1
  }
  close $stream
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $kinds $master]} continue
    foreach terminal [dict keys [dict get $kinds $master]] {
      set net [[$inst findITerm $terminal] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  utl::report "Hold ECO: [llength [lsort -unique $nets]] nets on [dict size $kinds] cell types from the access file"
  return $nets
}

# Each cell's nets, to find the nets whose pins change.
set block [ord::get_db_block]
proc eco_hold_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [$net getName]
    }
  }
  return [lsort $nets]
}
set before [eco_snapshot]
set nets_before [dict create]
foreach inst [$block getInsts] {
  dict set nets_before [$inst getName] [eco_hold_nets $inst]
}

# REPAIR
# Hold buffers only, with no setup path made worse than zero, to the margin ECO_HOLD_MARGIN.
# This session's timing on the ECO extraction read the same worst hold as sign-off's on the
# fourth pass (-11.2 ps at FF). The margin covers what routing the design again changes in the
# wires of the data paths and of the clock tree; the flow's margin of 10 ps took 1,062 buffers
# in a trial on the fourth pass's design, which would have brought hold buffers from 9.17% to
# about 9.9% of the cell area, against the requirements' 10%. The resizer's buffer bound counts
# instances; 1% of them is its stop.
# The global router's database callbacks follow every edit and crash (SIGSEGV in addDirtyNet)
# unless its incremental mode is open.
remove_fillers
eco_global_route_start
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
utl::report "Hold ECO: hold margin $eco_hold_margin ps, routing $::env(ECO_HOLD_ROUTE)"
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
    -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 1001 "Hold ECO: func hold repair stopped: $message"
}
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $eco_hold_margin
shift_hold_repair 1
set ::env(HOLD_SLACK_MARGIN) $hold_margin

# PORTS IN THE SHIFT MODE
# shift_hold_repair times the paths between registers only. The fifth pass's sign-off found
# its last hold misses on scan input ports in the shift mode (scan_in[7] at -3.6 ps at FF,
# scan_in[5] at -0.3 ps at SS, each to the first flop of its chain), and the sixth pass's on
# functional ports as well (ring_in_addr[2] at -10.1 ps at SS, rail_b_rx_valid at -8.3 ps at
# FF). The shift constraints give every scan and functional port -min 0 at the mean scan_clk
# arrival. That budget is set here beside the func budget that each port keeps (-add_delay), with
# the shift clock set up as shift_hold_repair sets it, and hold is repaired to the same margin.
# The session's constraints are not written out afterwards: the variant's SDC is a copy of its
# input's.
shift_clock_setup scan_ports
# The shift constraints hold scan_en at 1, where the registers behind the clock gates get no
# rising edge (flow/shift_hold_repair.tcl), and the mean arrival that chooses the reference
# register is taken over the others. It is taken so here as well: with scan_en free, the first
# trial of this step chose another register, read scan_in[7] at +3.0 ps where sign-off read
# -3.6 ps, and repaired neither port.
set_case_analysis 1 [get_ports scan_en]
set scan_reference [at_mean_arrival scan_clk]
unset_case_analysis [get_ports scan_en]
utl::report "Hold ECO, port budget in the shift mode: $scan_reference"
set shift_inputs [get_ports {scan_in[*] tun_tx_valid tun_tx_data[*] rail_a_rx_* rail_b_rx_* ring_in_*}]
set shift_outputs [get_ports {scan_out[*] tun_tx_ready tun_rx_* rail_a_tx_* rail_b_tx_* ring_out_*}]
set_input_delay {*}$scan_reference -min 0 -add_delay $shift_inputs
set_output_delay {*}$scan_reference -min 0 -add_delay $shift_outputs
utl::report "Hold ECO, ports in the shift mode:"
report_worst_slack -min
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -max_buffer_percent 1 -verbose} message]} {
  utl::warn FLW 1003 "Hold ECO: port hold repair in the shift mode stopped: $message"
}
report_worst_slack -min

utl::report "Hold ECO, after the repair:"
report_worst_slack -max
report_worst_slack -min

# LEGALISATION AND ROUTING
# New cells are legalised with every other cell held (eco_legalise).
eco_legalise $before
if {$::env(ECO_HOLD_ROUTE) eq "all"} {
  # Every signal net is routed again as the flow routes it: pin access, a full global route with
  # the flow's layers (the tree's branches on M6 and M7), then the detailed router.
  global_route -end_incremental -allow_congestion
  eco_route_all eco_hold_drc.rpt
} elseif {$::env(ECO_HOLD_ROUTE) eq "changed"} {
  # A net loses its wires where a pin was added, moved, resized or taken off, and is routed
  # again: a global route of those nets, then the detailed router over the design, which keeps
  # every other wire that it finds clean.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && [dict get $nets_before $name] eq [eco_hold_nets $inst]} {
      continue
    }
    lappend changed {*}[eco_hold_nets $inst]
    if {[dict exists $nets_before $name]} {
      lappend changed {*}[dict get $nets_before $name]
    }
  }
  # Nets on the pins that an earlier round of this stage found without an access point lose their
  # wires as well.
  set access_file [file join $::env(ECO_HOLD_OUT) access_pins.txt]
  lappend changed {*}[eco_access_nets $access_file]
  set cleared [eco_clear_wires [lsort -unique $changed]]
  utl::report "Hold ECO: [llength [lsort -unique $changed]] nets changed, wires of $cleared of them cleared"
  global_route -end_incremental -allow_congestion
  set arguments [concat [eco_route_arguments eco_hold_drc.rpt] -min_access_points $::env(ECO_MIN_ACCESS_POINTS)]
  eco_detailed_route_access $arguments $access_file
  eco_antennas $arguments
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted} {
  utl::error FLW 1002 "Hold ECO: $unrouted nets have no wire after routing"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
# The result stands as the fill stage of its variant, whose final report and GDS the flow
# then makes.
file mkdir $::env(ECO_HOLD_OUT)
write_db $::env(ECO_HOLD_OUT)/6_1_fill.odb
file copy -force [file join $::env(RESULTS_DIR) $::env(ECO_INPUT_SDC)] $::env(ECO_HOLD_OUT)/6_1_fill.sdc
