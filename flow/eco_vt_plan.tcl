# VT SWAP ECO ON THE ROUTED DESIGN: PLAN
# Setup is repaired on the routed design's extraction by Vt swaps alone. The platform's LVT and
# SLVT layouts of a cell differ only in their implant layers (LVTN and LVTP against SLVTN and
# SLVTP in the cells' LEF), so a swap moves no pin and needs no new placement or routing, only
# a new GDS, and what was measured is what stays. Sizing, buffering and pin swaps would need
# new routes, whose redrawing of the clock trunks undid the ECO stages of the second pass.
# Hold is reported before and after; a swap speeds its cell up at every corner.
# This session only plans: the resizer's swaps, made with the global router's callbacks open,
# take the detailed wires off every net of a swapped cell (2,117 nets in the first trial, found
# by the views' extraction), so the swaps are written to a list and made again on the routed
# database by flow/eco_vt_apply.tcl, which keeps every wire.
#   ECO_SPEF       extraction of the routed design (OpenRCX with the platform's rules and cut
#                  resistances, flow/eco_extract.tcl), read for each corner
#   ECO_VT_SWAPS   the list to write: one line "INSTANCE MASTER" for each swapped cell
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_timing.tcl]
load_design 6_final.odb 6_final.sdc
eco_timing_on_extraction "Vt swap ECO"

set block [ord::get_db_block]
proc eco_vt_pins {inst} {
  return [lsort [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getLocation] [[$inst getMaster] getName] [eco_vt_pins $inst]]
}
# The global router's database callbacks follow every swap and crash (SIGSEGV in addDirtyNet)
# unless its incremental mode is open. It is opened and not closed, so no net is routed again.
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_size_down -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_last_gasp -verbose

# Every change must be a swap between flavours of one cell at the same place.
set swapped 0
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    utl::error FLW 981 "Vt swap ECO: new instance [$inst getName]"
  }
  lassign [dict get $before $inst] location master pins
  set now [[$inst getMaster] getName]
  if {[$inst getLocation] ne $location} {
    utl::error FLW 982 "Vt swap ECO: [$inst getName] moved"
  }
  if {[eco_vt_pins $inst] ne $pins} {
    utl::error FLW 985 "Vt swap ECO: the pins of [$inst getName] changed nets"
  }
  if {$now ne $master} {
    if {[regsub {_ASAP7_75t_S?L$} $now {} ] ne [regsub {_ASAP7_75t_S?L$} $master {}]} {
      utl::error FLW 983 "Vt swap ECO: [$inst getName] changed from $master to $now"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 984 "Vt swap ECO: instances removed"
}
utl::report "Vt swap ECO: $swapped cells swapped"
utl::report "Vt swap ECO, after:"
report_worst_slack -max
report_worst_slack -min
report_tns

# RESULT
set channel [open $::env(ECO_VT_SWAPS) w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne [lindex [dict get $before $inst] 1]} {
    puts $channel [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $channel
