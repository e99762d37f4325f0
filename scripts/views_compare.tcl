# ABSTRACT AGAINST FLAT
# The same port paths are timed on the routed database and on the timing abstract, with the
# func mode's budgets against the clock at its pin. The budgets take no reference register
# here, since the abstract has none inside.
set ports {
  tun_tx_data[0] tun_tx_valid rail_a_rx_data[128] rail_b_rx_seq[0] ring_in_addr[0]
  tun_rx_data[255] tun_tx_ready rail_a_tx_data[0] rail_b_tx_crc[31] ring_out_data[0]
}

if {$::env(SIDE) eq "flat"} {
  read_db $::env(ODB)
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_spef $::env(SPEF)

  # The abstract's own netlist: the block as one instance, with the same ports.
  set buses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> name bit
    dict lappend buses $name [list $bit [string tolower [$bterm getIoType]]]
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set direction [lindex $bits 0 1]
    if {[lindex $bits 0 0] eq ""} {
      lappend declarations "  $direction $name;"
    } else {
      set indices [lmap bit $bits {lindex $bit 0}]
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    }
    lappend connections ".$name\($name\)"
  }
  set out [open $::env(WRAPPER) w]
  puts $out "module bohinj_lfs_top ([join [dict keys $buses] {, }]);"
  puts $out [join $declarations "\n"]
  puts $out "  bohinj_lfs block ([join $connections {, }]);"
  puts $out "endmodule"
  close $out
} else {
  read_liberty $::env(ABSTRACT)
  read_verilog $::env(WRAPPER)
  link_design bohinj_lfs_top
}

# CONSTRAINTS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 4 [all_outputs]
if {$::env(SIDE) eq "flat"} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  foreach macro {fakeram_256x128 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  }
}
foreach {clock budget inputs outputs} {
  clk 400 {tun_tx_valid tun_tx_data[*]} {tun_tx_ready tun_rx_*}
  clk 500 {rail_a_rx_* rail_b_rx_*} {rail_a_tx_* rail_b_tx_*}
  ring_clk 1600 {ring_in_*} {ring_out_*}
} {
  set_input_delay -clock $clock -max $budget [get_ports $inputs]
  set_input_delay -clock $clock -min 0 [get_ports $inputs]
  set_output_delay -clock $clock -max $budget [get_ports $outputs]
  set_output_delay -clock $clock -min 0 [get_ports $outputs]
}

# PATHS
set out [open $::env(REPORT) w]
foreach name $ports {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "the design has no port $name"
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $side $port -path_delay $delay]
    set slack [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
    puts $out "$check $name $slack"
  }
}
set through [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay max]
puts $out "feed-through [llength $through]"
close $out
