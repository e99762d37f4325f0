# HOLD ECO ON THE ROUTED DESIGN
# The last hold misses of the routed design are repaired on its extraction, in the func mode and
# in the shift mode, ports included, and the design is routed again. The fourth full pass left
# 66 endpoints at up to -11.2 ps in func and 93 at up to -14.5 ps in shift at FF once routed,
# against +10 ps (the hold margin) on the global route.
#   ECO_INPUT       routed database, relative to the base variant's results (the skew ECO's)
#   ECO_INPUT_SDC   its constraints, relative to the same folder
#   ECO_SPEF        its extraction (OpenRCX with the platform's rules and cut resistances,
#                   flow/eco_extract.tcl), read for each corner. The Vt swap stage and the skew ECO
#                   change no wire, so the extraction of the routed design before them serves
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
#   ECO_HOLD_HALO   in the changed mode, the distance in microns from a new or changed cell within
#                   which the signal nets of other cells lose their wires too (below)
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
# The detailed router stops with DRT-1231 on a pin without access point when a worker has to
# route again a net whose kept wire meets a pin away from every access point that pin access now
# gives it. On the sixth full pass this came on untouched SE and D pins of scan flops (pins with
# M2 shapes), near the new buffers, and a net whose wires were taken off routed cleanly in the
# next round: pin access chooses each cell's access points together with its neighbours' in the
# row, so a new buffer beside a cell can move them. Pin access here seeks at least
# ECO_MIN_ACCESS_POINTS points on each pin, and every signal net on a cell within ECO_HOLD_HALO
# of a new or changed cell loses its wires as well (eco_neighbour_nets), clock nets excepted:
# the clock tree keeps every wire. Each pin that the router still names is added to the access
# file, and the stage stops; the next round, in a new session, also takes the wires off the nets
# on the pins named.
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
    the nets on those pins lose their wires in the next round"
}

# The nets on the pins that the access file names.
proc eco_access_nets {access_file} {
  if {![file exists $access_file]} {
    return {}
  }
  set stream [open $access_file]
  set nets {}
  foreach pin [split [string trim [read $stream]] \n] {
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 1005 "Hold ECO: no cell for the access file's pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 1007 "Hold ECO: no net on the access file's pin $pin"
    }
    lappend nets [[$iterm getNet] getName]
  }
  close $stream
  utl::report "Hold ECO: [llength [lsort -unique $nets]] nets on the access file's pins"
  return $nets
}

# The signal nets, clock nets excepted, on every cell whose outline comes within halo microns
# of a named cell's outline in x, in its row and the rows above and below it.
proc eco_neighbour_nets {names halo} {
  set block [ord::get_db_block]
  set dx [ord::microns_to_dbu $halo]
  set dy [ord::microns_to_dbu 0.01]
  set bin [ord::microns_to_dbu 5.0]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      dict lappend bins $x,[expr {[$box yMin] / $bin}] $inst
    }
  }
  set found [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dx}]
    set x1 [expr {[$box xMax] + $dx}]
    set y0 [expr {[$box yMin] - $dy}]
    set y1 [expr {[$box yMax] + $dy}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin - 1}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach other [dict get $bins $x,$y] {
          set b [$other getBBox]
          if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} continue
          dict set found [$other getName] 1
        }
      }
    }
  }
  set nets {}
  foreach name [dict keys $found] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets [$net getName]
      }
    }
  }
  set nets [lsort -unique $nets]
  utl::report "Hold ECO: [llength $nets] signal nets on [dict size $found] cells within $halo um of\
    [llength $names] new or changed cells"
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
# PORT BUDGETS AT EACH CORNER
# A port's hold budget counts from the register nearest the mean clock arrival
# (at_mean_arrival). Sign-off times one corner a session and takes, at each, the register
# nearest that corner's mean; this session, with the slow and the fast corner loaded, takes the
# one register nearest both means. On the sixth full pass's skew variant sign-off took three
# different registers in the shift mode at SS, TT and FF, and its SS register was clocked about
# 13 ps earlier than this session's: sign-off read -18.7 ps at ring_in_addr[2] where this
# session read -5.4 ps at ring_in_addr[1]. So every port's hold budget is also set against the
# register nearest the mean at each loaded corner (-add_delay), and the repair meets the
# tighter of them at both corners.
# The registers nearest the mean arrival of the clock at each loaded corner, as sign-off's
# at_mean_arrival ranks them with one corner loaded.
proc eco_corner_references {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set best [dict create]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set label [sta::get_full_name $pin]
    dict for {corner time} [dict get $rising $name] {
      set off [expr {abs($time - [dict get $means $corner])}]
      if {[dict exists $best $corner]} {
        lassign [dict get $best $corner] best_off best_label
        if {$off > $best_off || ($off == $best_off && $label > $best_label)} continue
      }
      dict set best $corner [list $off $label $pin]
    }
  }
  if {[dict size $best] != [dict size $means] || ![dict size $best]} {
    utl::error FLW 1008 "Hold ECO: no reference register for $name at every corner"
  }
  set references {}
  dict for {corner entry} $best {
    lassign $entry off label pin
    utl::report [format "Hold ECO: %s register nearest the mean at %s: %s (%.1f ps off)" $name $corner $label \
      [expr {$off * 1e12}]]
    if {$pin ni $references} {
      lappend references $pin
    }
  }
  return $references
}

# Hold budgets (-min 0) against each of the clock's corner references, beside those that the
# ports have.
proc eco_corner_budgets {clock inputs outputs} {
  foreach pin [eco_corner_references $clock] {
    if {[llength $inputs]} {
      set_input_delay -clock $clock -reference_pin $pin -min 0 -add_delay $inputs
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -reference_pin $pin -min 0 -add_delay $outputs
    }
  }
}

remove_fillers
eco_global_route_start
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
utl::report "Hold ECO: hold margin $eco_hold_margin ps, routing $::env(ECO_HOLD_ROUTE)"
# The func mode's port budgets, as constraints/func.sdc sets them, at each corner.
eco_corner_budgets clk [get_ports {tun_tx_valid tun_tx_data[*] rail_a_rx_* rail_b_rx_* scan_in[*]}] \
  [get_ports {tun_tx_ready tun_rx_* rail_a_tx_* rail_b_tx_*}]
eco_corner_budgets ring_clk [get_ports {ring_in_*}] [get_ports {ring_out_*}]
utl::report "Hold ECO, with the port budgets at each corner:"
report_worst_slack -min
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
# arrival. That budget is set here against the register nearest the mean at each loaded corner
# (eco_corner_references), beside the func budgets that each port keeps (-add_delay), with the
# shift clock set up as shift_hold_repair sets it, and hold is repaired to the same margin.
# The session's constraints are not written out afterwards: the variant's SDC is a copy of its
# input's.
shift_clock_setup scan_ports
# The shift constraints hold scan_en at 1, where the timer here passes no rising edge through a
# clock gate (flow/shift_hold_repair.tcl), but sign-off takes the mean arrival over every register,
# those behind the clock gates included: on the sixth full pass's skew variant, its registers at
# SS and FF were the ones nearest the means over all 10,429 registers, which this session finds
# with scan_en free, and not those nearest the means over the 2,637 that it clocks with scan_en
# at 1. So the budgets are set against the registers nearest the means with scan_en free.
set scan_references [eco_corner_references scan_clk]
set shift_inputs [get_ports {scan_in[*] tun_tx_valid tun_tx_data[*] rail_a_rx_* rail_b_rx_* ring_in_*}]
set shift_outputs [get_ports {scan_out[*] tun_tx_ready tun_rx_* rail_a_tx_* rail_b_tx_* ring_out_*}]
foreach pin $scan_references {
  set_input_delay -clock scan_clk -reference_pin $pin -min 0 -add_delay $shift_inputs
  set_output_delay -clock scan_clk -reference_pin $pin -min 0 -add_delay $shift_outputs
}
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
  set changed_cells {}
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
    lappend changed_cells $name
  }
  # Nets on cells near the changes lose their wires as well (see eco_detailed_route_access).
  lappend changed {*}[eco_neighbour_nets $changed_cells $::env(ECO_HOLD_HALO)]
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
