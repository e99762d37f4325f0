
set insertion_limit 350.0
set skew_limit 80.0

# DESIGN AND VIEWS
read_db $::env(ODB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
foreach vt {LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
report_wns > /dev/null

# SINKS
# A sink is the clock pin of a register, a clock gate or a macro. Its group is the unit it belongs to, and a
# register that a port reaches in one step goes to that port's interface instead.
proc interface_of {port_name} {
  foreach {pattern name} {tun_tx_* tunnel_tx tun_rx_* tunnel_rx rail_a_* rail_a rail_b_* rail_b ring_* ring} {
    if {[string match $pattern $port_name]} {
      return $name
    }
  }
  return ""
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Walks from a port through at most two buffers or inverters to the registers on its net.
proc port_registers {net direction depth} {
  global registers
  set found {}
  set wanted [expr {$direction eq "input" ? "input" : "output"}]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne $wanted} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[dict exists $registers $cell_name]} {
      lappend found $cell_name
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      set other [expr {$direction eq "input" ? "output" : "input"}]
      foreach next_pin [get_pins -of_objects $cell] {
        if {[get_property $next_pin direction] eq $other} {
          set found [concat $found [port_registers [get_nets -of_objects $next_pin] $direction [expr {$depth - 1}]]]
        }
      }
    }
  }
  return $found
}

set port_group [dict create]
foreach port [get_ports *] {
  set name [interface_of [get_full_name $port]]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    continue
  }
  foreach cell_name [port_registers $net [get_property $port direction] 2] {
    dict set port_group $cell_name "port_$name"
  }
}

set report [open $::env(REPORT) w]
puts $report "mode $::env(MODE) corner $corner parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? "extracted" : "estimated"}]"
puts $report "macro figures rest on the typical-only macro views and are estimates"
set failed 0

foreach clock [get_clocks *] {
  set clock_name [get_full_name $clock]
  set arrivals [dict create]
  set macro_arrivals [dict create]
  # Macros hang on the core clock, which is clk in functional mode and scan_clk in shift mode.
  set sinks [all_registers -clock $clock -clock_pins -edge_triggered]
  if {$clock_name eq "clk" || $clock_name eq "scan_clk"} {
    foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
      foreach pin_name {clk rclk wclk} {
        set pin [get_pins -quiet [get_full_name $macro]/$pin_name]
        if {$pin ne ""} {
          lappend sinks $pin
        }
      }
    }
  }
  set seen [dict create]
  set unreached 0
  foreach pin $sinks {
    if {[dict exists $seen [get_full_name $pin]]} {
      continue
    }
    dict set seen [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set arrival [get_property $pin arrival_max_rise]
    # OpenSTA passes no edge through a clock gate whose test enable is held at 1, so in shift mode the registers
    # behind the gates have no arrival and are left out, which the report states.
    if {$arrival eq "" || abs($arrival) > 1e20} {
      incr unreached
      continue
    }
    if {[string match fake* $master]} {
      dict lappend macro_arrivals $cell_name $arrival
      set group macros
    } elseif {[dict exists $port_group $cell_name]} {
      set group [dict get $port_group $cell_name]
    } else {
      set group [lindex [split $cell_name .] 0]
      if {$group eq $cell_name} {
        set group top
      }
    }
    dict lappend arrivals $group $arrival
  }

  if {[dict size $arrivals] == 0} {
    puts $report "clock $clock_name: no sink reached"
    incr failed
    continue
  }

  # GROUPS
  set every {}
  puts $report [format "\nclock %s (%d sinks without an arrival left out)" $clock_name $unreached]
  puts $report [format "%-24s %7s %9s %9s %9s %8s" group sinks min_ps mean_ps max_ps skew_ps]
  foreach group [lsort [dict keys $arrivals]] {
    set values [lsort -real [dict get $arrivals $group]]
    set every [concat $every $values]
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    set low [lindex $values 0]
    set high [lindex $values end]
    puts $report [format "%-24s %7d %9.1f %9.1f %9.1f %8.1f" $group [llength $values] $low \
      [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
  }

  # MACROS
  # Each macro's offset is against the mean of the registers of the unit that writes and reads it.
  if {[dict size $macro_arrivals] > 0} {
    puts $report [format "%-48s %9s %11s" macro clock_ps offset_ps]
    foreach macro [lsort [dict keys $macro_arrivals]] {
      set unit [lindex [split $macro .] 0]
      set reference [expr {[dict exists $arrivals $unit] ? $unit : "macros"}]
      set total 0.0
      foreach value [dict get $arrivals $reference] {
        set total [expr {$total + $value}]
      }
      set mean [expr {$total / [llength [dict get $arrivals $reference]]}]
      set value [lindex [lsort -real [dict get $macro_arrivals $macro]] end]
      puts $report [format "%-48s %9.1f %11.1f" $macro $value [expr {$value - $mean}]]
    }
  }

  # LIMITS
  set every [lsort -real $every]
  set insertion [lindex $every end]
  set skew [expr {$insertion - [lindex $every 0]}]
  set verdict PASS
  if {$insertion > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    incr failed
  }
  puts $report [format "clock %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %s" \
    $clock_name $insertion $insertion_limit $skew $skew_limit $verdict]
}

close $report
puts "clock report: $::env(REPORT)"
if {$failed > 0} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
