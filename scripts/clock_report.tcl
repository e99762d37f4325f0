set insertion_limit 350.0
set skew_limit 80.0

proc arrival_of {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc statistics {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [lindex $values 0]
  set high [lindex $values end]
  return [list [llength $values] $low [expr {$total / [llength $values]}] $high [expr {$high - $low}]]
}

proc select {lines kind args} {
  set found {}
  foreach line $lines {
    if {[lindex $line 0] ne $kind} {
      continue
    }
    set match 1
    for {set index 0} {$index < [llength $args]} {incr index} {
      if {[lindex $line [expr {$index + 1}]] ne [lindex $args $index]} {
        set match 0
      }
    }
    if {$match} {
      lappend found $line
    }
  }
  return $found
}

proc measure {} {
  global insertion_limit skew_limit
  set records {}
  set failures {}

  # DESIGN AND VIEWS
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
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }

  # PARASITICS
  # Placement estimates serve only a block that was never routed, and the report says so.
  if {$::env(SPEF) eq "estimate"} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    lappend records [list parasitics estimated]
  } elseif {![file exists $::env(SPEF)]} {
    error "no parasitics file $::env(SPEF)"
  } else {
    read_spef $::env(SPEF)
    lappend records [list parasitics extracted $::env(SPEF)]
    # Drivers without a load (the tree's dummy loads) carry no parasitics and are not counted.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set listing [sta::redirect_string_end]
    set missing {}
    foreach line [split $listing \n] {
      if {[string trim $line] eq ""} {
        continue
      }
      set pin [get_pins -quiet [string trim $line]]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend missing [get_full_name $pin]
      }
    }
    if {[llength $missing]} {
      lappend failures "[llength $missing] loaded drivers have no parasitics in the SPEF, for example [lindex $missing 0]"
    }
  }
  set_propagated_clock [all_clocks]
  sta::redirect_string_begin
  report_wns
  sta::redirect_string_end

  # SINKS
  # Every register and macro of the database must be a register to the timer, with a clock pin.
  set block_masters [dict create]
  set expected [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set block_masters [$master getName] 1
      dict set expected [$inst getName] macro
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      dict set expected [$inst getName] register
    }
  }
  # A macro's Liberty may check its data against one of its clocks only (the register file's
  # rclk), so every macro pin that the Liberty marks as a clock counts.
  set sinks [all_registers -clock_pins]
  set sink_names [lmap pin $sinks {get_full_name $pin}]
  foreach master [dict keys $block_masters] {
    set clock_pins [lmap lib_pin [get_lib_pins -of_objects [get_lib_cells */$master]] {
      expr {[get_property $lib_pin is_clock] ? [get_name $lib_pin] : [continue]}
    }]
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] in $clock_pins && [get_full_name $pin] ni $sink_names} {
          lappend sinks $pin
        }
      }
    }
  }
  # Cells are named as in the database, whose names keep the escapes that the timer drops.
  set sink_cell [dict create]
  foreach pin $sinks {
    dict set sink_cell [get_full_name $pin] [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  }
  set found [dict create]
  foreach cell_name [dict values $sink_cell] {
    dict set found $cell_name 1
  }
  foreach name [dict keys $expected] {
    if {![dict exists $found $name]} {
      lappend failures "[dict get $expected $name] $name has no clock pin in the timer"
    }
  }

  # RELEASED TEST ENABLES
  # A clock gate whose test enable is held at 1 passes no rising edge in the timer, so shift mode
  # is timed with the enable free. The enable must reach no pin of the clock network, and every
  # sink that the held constraints time must keep its arrival.
  if {[info exists ::env(RELEASE)] && $::env(RELEASE) ne ""} {
    set held [dict create]
    foreach pin $sinks {
      dict set held [get_full_name $pin] [arrival_of $pin]
    }
    set ports [get_ports $::env(RELEASE)]
    unset_case_analysis $ports
    set loads {}
    set nets {}
    foreach port $ports {
      lappend nets [get_nets [get_full_name $port]]
    }
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
              set output_net [get_nets -quiet -of_objects $output]
              if {$output_net ni {"" NULL}} {
                lappend next $output_net
              }
            }
          } else {
            lappend loads $pin
          }
        }
      }
      set nets $next
    }
    set on_clock {}
    foreach pin $loads {
      if {[get_property $pin is_clock]} {
        lappend on_clock [get_full_name $pin]
      }
    }
    if {[llength $on_clock]} {
      lappend failures "released $::env(RELEASE) reaches [llength $on_clock] clock network pins, for example [lindex $on_clock 0]"
    }
    set kept 0
    set gained 0
    set largest 0.0
    foreach pin $sinks {
      set before [dict get $held [get_full_name $pin]]
      set after [arrival_of $pin]
      if {$before eq ""} {
        if {$after ne ""} {
          incr gained
        }
      } elseif {$after eq "" || abs($after - $before) > 0.01} {
        lappend failures "released $::env(RELEASE) moves the arrival at [get_full_name $pin] from $before to $after ps"
      } else {
        incr kept
        set largest [expr {max($largest, abs($after - $before))}]
      }
    }
    lappend records [list release $::env(RELEASE) [llength $loads] [llength $on_clock] $kept $gained $largest]
  }

  # ARRIVALS
  set arrival [dict create]
  set clock_of [dict create]
  set untimed {}
  foreach pin $sinks {
    set name [get_full_name $pin]
    set value [arrival_of $pin]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_full_name $clock}]]
    if {$value eq "" || [llength $clocks] == 0} {
      lappend untimed $name
      continue
    }
    if {[llength $clocks] > 1} {
      lappend failures "$name is reached by more than one clock ([join $clocks {, }])"
      continue
    }
    dict set arrival $name $value
    dict set clock_of $name [lindex $clocks 0]
  }
  set macro_cells [dict create]
  set macro_count 0
  foreach pin $sinks {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $block_masters [get_property $cell ref_name]]} {
      dict set macro_cells [dict get $sink_cell [get_full_name $pin]] 1
      incr macro_count
    }
  }
  lappend records [list coverage [llength $sinks] [dict size $arrival] $macro_count [llength $untimed]]
  foreach name [lrange $untimed 0 9] {
    lappend failures "$name has no clock arrival"
  }
  if {[llength $untimed] > 10} {
    lappend failures "[expr {[llength $untimed] - 10}] more clock pins have no clock arrival"
  }

  # UNITS
  # A register's group is its RTL unit two levels down from the top (u_transmit.u_store). A unit
  # that holds no registers of its own is split one level further (u_transmit.u_framer.u_rail_a).
  set own [dict create]
  set path [dict create]
  dict for {name cell_name} $sink_cell {
    set units {}
    foreach part [split $cell_name .] {
      if {![string match u_* $part]} {
        break
      }
      lappend units $part
    }
    dict set path $cell_name $units
    if {[llength $units] <= 2} {
      dict set own [join $units .] 1
    }
  }
  set group_of [dict create]
  dict for {cell_name units} $path {
    set group [join [lrange $units 0 1] .]
    if {![dict exists $own $group]} {
      set group [join [lrange $units 0 2] .]
    }
    dict set group_of $cell_name [expr {$group eq "" ? "top" : $group}]
  }

  # INTERFACES
  # The port registers of an interface are those on paths from and to its ports.
  set interface_of [dict create]
  foreach {interface patterns} {tunnel {tun_tx_* tun_rx_*} rail_a {rail_a_*} rail_b {rail_b_*} ring {ring_in_* ring_out_*}} {
    set cells {}
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
      set cells [concat $cells [get_fanout -from $inputs -endpoints_only -only_cells -flat]]
    }
    if {[llength $outputs]} {
      set cells [concat $cells [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
    }
    foreach cell $cells {
      dict lappend interface_of [[sta::sta_to_db_inst $cell] getName] $interface
    }
  }

  # MACRO REGISTERS
  # The registers that write and read a macro are those that the tree builder balanced it against,
  # by the rule of its own procedures, which are read from the flow script.
  set flow_script [file join [file dirname [info script]] .. flow post_cts.tcl]
  set command ""
  set defined {}
  set channel [open $flow_script]
  set flow_lines [split [read $channel] \n]
  close $channel
  foreach line $flow_lines {
    append command $line \n
    if {[info complete $command]} {
      if {[regexp {^proc (output_of|is_register|related_registers) } $command -> proc_name]} {
        uplevel #0 $command
        lappend defined $proc_name
      }
      set command ""
    }
  }
  if {[llength $defined] != 3} {
    error "$flow_script does not define output_of, is_register and related_registers"
  }

  # TABLES
  set register_arrivals [dict create]
  set register_clock [dict create]
  set group_arrivals [dict create]
  set port_arrivals [dict create]
  set macro_pins {}
  dict for {name value} $arrival {
    set clock [dict get $clock_of $name]
    set cell_name [dict get $sink_cell $name]
    if {[dict exists $macro_cells $cell_name]} {
      lappend macro_pins $name
      continue
    }
    dict lappend register_arrivals $clock $value
    dict set register_clock $cell_name [list $clock $value]
    dict lappend group_arrivals [list $clock [dict get $group_of $cell_name]] $value
    if {[dict exists $interface_of $cell_name]} {
      foreach interface [lsort -unique [dict get $interface_of $cell_name]] {
        dict lappend port_arrivals [list $clock $interface] $value
      }
    }
  }
  set db_block [ord::get_db_block]
  foreach name [lsort $macro_pins] {
    set clock [dict get $clock_of $name]
    set cell_name [dict get $sink_cell $name]
    set related {}
    foreach inst [related_registers [$db_block findInst $cell_name]] {
      set register [$inst getName]
      if {[dict exists $register_clock $register] && [lindex [dict get $register_clock $register] 0] eq $clock} {
        lappend related [lindex [dict get $register_clock $register] 1]
      }
    }
    if {[llength $related] == 0} {
      lappend failures "macro pin $name has no register on its clock that writes or reads it"
      continue
    }
    lassign [statistics $related] count low mean
    set value [dict get $arrival $name]
    lappend records [list macro $clock $name $value $count $mean [expr {$value - $mean}]]
  }
  foreach key [lsort [dict keys $group_arrivals]] {
    lappend records [list group {*}$key {*}[statistics [dict get $group_arrivals $key]]]
  }
  foreach key [lsort [dict keys $port_arrivals]] {
    lappend records [list port {*}$key {*}[statistics [dict get $port_arrivals $key]]]
  }

  # LIMITS
  # Insertion and skew are judged over every register and macro clock pin of the clock.
  set clock_arrivals [dict create]
  dict for {name value} $arrival {
    dict lappend clock_arrivals [dict get $clock_of $name] $value
  }
  foreach clock [lsort [dict keys $clock_arrivals]] {
    lassign [statistics [dict get $clock_arrivals $clock]] count low mean high skew
    set registers 0
    set register_mean $mean
    if {[dict exists $register_arrivals $clock]} {
      lassign [statistics [dict get $register_arrivals $clock]] registers - register_mean
    }
    set macros [expr {$count - $registers}]
    set insertion_verdict [expr {$high <= $insertion_limit ? "PASS" : "FAIL"}]
    set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
    lappend records [list summary $clock $registers $macros $low \
      $register_mean $high $skew $insertion_verdict $skew_verdict]
    if {$insertion_verdict eq "FAIL"} {
      lappend failures [format "%s insertion %.1f ps over the %.0f ps limit" $clock $high $insertion_limit]
    }
    if {$skew_verdict eq "FAIL"} {
      lappend failures [format "%s skew %.1f ps over the %.0f ps limit" $clock $skew $skew_limit]
    }
  }

  foreach failure $failures {
    lappend records [list FAIL $failure]
  }
  lappend records [list end]
  set channel [open $::env(RECORDS) w]
  puts $channel [join $records \n]
  close $channel
  foreach failure $failures {
    puts "CLOCK REPORT FAIL $::env(MODE) $corner: $failure"
  }
  return [llength $failures]
}

proc assemble {} {
  global insertion_limit skew_limit
  set failures {}
  set corners $::env(CORNERS)
  set plan $::env(PLAN)

  # RECORDS
  set data [dict create]
  foreach {mode clocks} $plan {
    foreach corner $corners {
      set file [file join $::env(RECORDS_DIR) $mode-$corner.records]
      if {![file exists $file]} {
        lappend failures "$mode $corner: no records, the measurement did not run to its end"
        continue
      }
      set channel [open $file]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      if {[lindex $lines end] ne "end"} {
        lappend failures "$mode $corner: records end early"
      }
      dict set data $mode $corner $lines
    }
  }

  # SECTIONS
  # Each mode and corner needs a group table and a summary for each of its clocks, and one clock
  # that reaches the macros.
  foreach {mode clocks} $plan {
    foreach corner $corners {
      if {![dict exists $data $mode $corner]} {
        continue
      }
      set lines [dict get $data $mode $corner]
      foreach clock $clocks {
        foreach kind {group summary} {
          if {[llength [select $lines $kind $clock]] == 0} {
            lappend failures "$mode $corner: section $kind of $clock missing"
          }
        }
      }
      if {[llength [select $lines macro]] == 0} {
        lappend failures "$mode $corner: section macros missing"
      }
      foreach line [select $lines FAIL] {
        lappend failures "$mode $corner: [lindex $line 1]"
      }
    }
  }

  # REPORT
  set database [string map [list [pwd]/ ""] $::env(ODB)]
  set saved [clock format [file mtime $::env(ODB)] -gmt 1 -format "%Y-%m-%d %H:%M UTC"]
  set text {}
  lappend text ".. Generated by make clock-report (scripts/clock_report.tcl) from $database (saved $saved)."
  lappend text ""
  lappend text "Clock report"
  lappend text "============"
  lappend text ""
  lappend text {*}[paragraph "Clock arrival at every register and macro clock pin of $database, in each mode\
    and at each corner, with the mode's constraints and derates and the parasitics named below. The figures are\
    rising-edge arrivals with the late derate, in ps from the clock pin. Insertion is the latest arrival of a clock,\
    and skew the latest less the earliest, both over all its registers and macro clock pins. The register mean leaves\
    the macro pins out. The limits are [format %.0f $insertion_limit] ps of insertion and\
    [format %.0f $skew_limit] ps of skew, from the specification's clock plan, and are judged at every corner."]
  lappend text {*}[paragraph "Registers are grouped by RTL unit, the instance path two levels down from the top\
    (``u_transmit.u_store``). A unit that holds no registers of its own is split one level further\
    (``u_transmit.u_framer.u_rail_a``). The port registers of an interface are those on the paths from and to its\
    ports, and are counted in their unit as well."]
  lappend text {*}[paragraph "Macro rows rest on the typical-only SRAM views and are estimates. A macro pin's offset is\
    its arrival less the mean arrival of the registers that write and read the macro, as the clock tree script\
    chooses them. A negative offset is a lead."]
  lappend text {*}[paragraph "Shift mode is timed with ``scan_en`` free. Its constraints hold it at 1, which holds the\
    clock gates' SE pin at 1, and the timer then passes only the falling edge through a gate, because the kit's\
    Liberty gives the falling CLK to GCLK arcs a condition on ENA and SE and the rising arc none. The registers behind\
    the gates then have no arrival and no timed path, although check_setup lists none of them as unclocked.\
    ``test_mode`` alone selects ``scan_clk`` at both clock muxes and stays held, so the clock network is the one that\
    shift uses. Each run checks that ``scan_en`` reaches no pin of the clock network, and that every clock pin that\
    is timed with ``scan_en`` held keeps its arrival once it is free."]

  # Summary
  lappend text "Summary"
  lappend text "-------"
  lappend text ""
  set rows {}
  foreach {mode clocks} $plan {
    foreach corner $corners {
      if {![dict exists $data $mode $corner]} {
        continue
      }
      foreach line [select [dict get $data $mode $corner] summary] {
        lassign $line - clock registers macros low mean high skew insertion_verdict skew_verdict
        lappend rows [list $mode $clock $corner $registers $macros [format %.1f $low] [format %.1f $mean] \
          [format %.1f $high] [format %.1f $skew] $insertion_verdict $skew_verdict]
      }
    }
  }
  lappend text {*}[table {Mode Clock Corner Registers {Macro pins} Earliest {Register mean} Insertion Skew
    {Insertion verdict} {Skew verdict}} $rows]
  lappend text ""
  set rows {}
  foreach {mode clocks} $plan {
    foreach corner $corners {
      if {![dict exists $data $mode $corner]} {
        continue
      }
      set lines [dict get $data $mode $corner]
      set parasitics [lindex [select $lines parasitics] 0]
      set source "placement estimate"
      if {[lindex $parasitics 1] eq "extracted"} {
        set source [string map [list [pwd]/ ""] [lindex $parasitics 2]]
      }
      foreach line [select $lines coverage] {
        lassign $line - pins timed macros untimed
        lappend rows [list $mode $corner $pins $timed $macros $untimed $source]
      }
    }
  }
  lappend text {*}[paragraph "Every clock pin of a register or macro counts. A pin without an arrival fails the report."]
  lappend text {*}[table {Mode Corner {Clock pins} Timed {Of them macro} {Without arrival} Parasitics} $rows]
  lappend text ""
  foreach {mode clocks} $plan {
    foreach corner $corners {
      if {![dict exists $data $mode $corner]} {
        continue
      }
      foreach line [select [dict get $data $mode $corner] release] {
        lassign $line - ports loads on_clock kept gained largest
        lappend text {*}[paragraph [format "In %s at %s, ``%s`` reaches %d pins, %d of them on the clock network.\
          Once it is free, %d clock pins keep their arrival (largest change %.3f ps) and %d more are timed." \
          $mode $corner $ports $loads $on_clock $kept $largest $gained]]
      }
    }
  }

  # Balance
  lappend text "Insertion for neighbouring blocks"
  lappend text "---------------------------------"
  lappend text ""
  lappend text {*}[paragraph "Blocks that exchange data with this one balance their clocks to the mean arrival at our\
    registers."]
  set rows {}
  foreach {mode clocks} $plan {
    foreach clock $clocks {
      set row [list $mode $clock]
      foreach corner $corners {
        set value "none"
        if {[dict exists $data $mode $corner]} {
          set line [lindex [select [dict get $data $mode $corner] summary $clock] 0]
          if {$line ne ""} {
            set value [format %.1f [lindex $line 5]]
          }
        }
        lappend row $value
      }
      lappend rows $row
    }
  }
  lappend text {*}[table [concat Mode Clock [lmap corner $corners {format "%s mean" $corner}]] $rows]
  lappend text ""

  # Failures
  lappend text "Failures"
  lappend text "--------"
  lappend text ""
  if {[llength $failures] == 0} {
    lappend text "None."
  }
  foreach failure $failures {
    lappend text "- $failure"
  }
  lappend text ""

  # Details
  foreach {mode clocks} $plan {
    foreach corner $corners {
      if {![dict exists $data $mode $corner]} {
        continue
      }
      set lines [dict get $data $mode $corner]
      set title "Mode $mode at $corner"
      lappend text $title [string repeat - [string length $title]] ""
      set clocks_found [lsort -unique [lmap line [select $lines summary] {lindex $line 1}]]
      foreach clock $clocks_found {
        set rows {}
        foreach line [select $lines group $clock] {
          lassign $line - - group count low mean high skew
          lappend rows [list "``$group``" $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew]]
        }
        lappend text "Registers of \`\`$clock\`\` by unit:" ""
        lappend text {*}[table {Unit Registers Earliest Mean Latest Skew} $rows] ""
        set rows {}
        foreach line [select $lines port $clock] {
          lassign $line - - interface count low mean high skew
          lappend rows [list $interface $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f $skew]]
        }
        if {[llength $rows]} {
          lappend text "Port registers of \`\`$clock\`\` by interface:" ""
          lappend text {*}[table {Interface Registers Earliest Mean Latest Skew} $rows] ""
        }
        set rows {}
        foreach line [select $lines macro $clock] {
          lassign $line - - pin value count mean offset
          lappend rows [list "``$pin``" [format %.1f $value] $count [format %.1f $mean] [format %+.1f $offset]]
        }
        if {[llength $rows]} {
          lappend text "Macro clock pins on \`\`$clock\`\` (estimates):" ""
          lappend text {*}[table {{Clock pin} Arrival {Registers} {Register mean} Offset} $rows] ""
        }
      }
    }
  }

  set channel [open $::env(REPORT) w]
  puts -nonewline $channel [join $text \n]
  close $channel
  foreach failure $failures {
    puts "CLOCK REPORT FAIL $failure"
  }
  return [llength $failures]
}

# Text wrapped at 110 columns, and a blank line.
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 110} {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line ""
  return $lines
}

# Simple reStructuredText table: a list of lines.
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    for {set index 0} {$index < [llength $row]} {incr index} {
      lset widths $index [expr {max([lindex $widths $index], [string length [lindex $row $index]])}]
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  foreach line [concat [list $header] $rows] {
    set cells {}
    for {set index 0} {$index < [llength $widths]} {incr index} {
      lappend cells [format "%-*s" [lindex $widths $index] [lindex $line $index]]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$line eq $header} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  return $lines
}

# STEP
# STEP=measure times one mode at one corner and writes its records (Tcl lists) to RECORDS.
# STEP=assemble writes the report from the records of every mode and corner.
set step [expr {$::env(STEP) eq "assemble" ? "assemble" : "measure"}]
if {[catch {$step} failed]} {
  puts "Error: $::errorInfo"
  exit 1
}
puts "clock report $step: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
