# PATH GROUPS
# Setup and hold, at one corner in the func mode, of the two path groups that the requirements
# name: the 256-bit write bus to the sixteen store macros, and the read paths from the store
# banks to both rails, in their two steps: macro outputs to the store's read registers, and
# those to the rail A and rail B frame registers. Reads ODB, SPEF, CORNER (SS, TT or FF),
# FLOW_HOME and OUT; writes one line per group and check to OUT. A group with no path, a
# missing file or an unread report line fails the run.
set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set kind [dict get {SS SS TT TT FF FF} $corner]
foreach vt {R L SL} {
  foreach pattern [list "asap7sc7p5t_*_${vt}VT_${kind}_nldm_*.lib*"] {
    foreach lib [glob -directory $lib_dir $pattern] {
      read_liberty $lib
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set store_macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {[llength $store_macros] != 16} {
  puts "PATH_GROUPS FAIL [llength $store_macros] store macros found, 16 expected"
  exit 1
}
set write_pins [get_pins -of_objects $store_macros -filter "direction == input && name =~ wd_in*"]
set read_pins [get_pins -of_objects $store_macros -filter "direction == output && name =~ rd_out*"]

# Endpoints and slacks (ps) of every path group's paths, one per endpoint, from report_checks -format end,
# whose lines read: pin (cell) required arrival slack (MET or VIOLATED).
proc endpoint_slacks {args} {
  sta::redirect_string_begin
  report_checks {*}$args -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> pin required arrival slack]} {
      lappend found [list $pin $slack]
    }
  }
  return $found
}

set out [open $::env(OUT) w]
set status 0
proc summary {out name check list} {
  upvar status status
  if {[llength $list] == 0} {
    puts $out "$name $check: no path FAIL"
    set status 1
    return
  }
  set sorted [lsort -real -index 1 $list]
  set worst [lindex $sorted 0]
  set violating [llength [lmap item $list {expr {[lindex $item 1] < 0 ? 1 : [continue]}}]]
  set line [format "%s %s: worst %.1f ps at %s, %d of %d endpoints below zero" $name $check \
    [lindex $worst 1] [lindex $worst 0] $violating [llength $list]]
  puts $out $line
  puts $line
}
set read_registers [get_cells {u_transmit.u_store.*read_slice*}]
if {[llength $read_registers] == 0} {
  puts "PATH_GROUPS FAIL no store read registers found"
  exit 1
}
foreach check {max min} label {setup hold} {
  summary $out "write bus to the store macros" $label [endpoint_slacks -path_delay $check -to $write_pins]
  summary $out "store macro reads to the read registers" $label [endpoint_slacks -path_delay $check -through $read_pins]
  set reads [endpoint_slacks -path_delay $check -from $read_registers]
  foreach rail {a b} {
    set mine [lmap item $reads {expr {[string match "u_transmit.u_framer.u_rail_$rail.*" [lindex $item 0]] ? $item : [continue]}}]
    summary $out "store read registers to the rail [string toupper $rail] output registers" $label $mine
  }
}
close $out
exit $status
