# Run as: ODB=... SPEF=... GRT_ODB=... OUT=... openroad -no_splash -threads 4 -exit scripts/clock_path_table.tcl
# Without PASS the script is the driver: it runs itself once per pass in a child openroad, one thread each, and
# merges the passes into OUT/table.rst, OUT/layers.rst, OUT/proposed_rc.tcl and OUT/summary.txt.

# SETTINGS
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set odb_file [setting ODB $root/build/flow/results/asap7/bohinj_lfs/base/6_final.odb]
set spef_file [setting SPEF $root/build/signoff/full/parasitics/SS.spef]
set grt_odb_file [setting GRT_ODB $root/build/flow/results/asap7/bohinj_lfs/base/5_1_grt.odb]
set sdc_file [setting SDC $root/constraints/func.sdc]
set out [file normalize [setting OUT [pwd]/clock_path]]
set pass [setting PASS ""]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set flow_rc $flow_home/platforms/asap7/setRC.tcl
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set fit_layers {M1 M2 M3 M4 M5 M6 M7}
file mkdir $out

# PROCEDURES
proc write_lines {file lines} {
  set channel [open $file w]
  foreach line $lines { puts $channel $line }
  close $channel
}

proc read_tsv {file} {
  set channel [open $file]
  set rows {}
  while {[gets $channel line] >= 0} { lappend rows [split $line \t] }
  close $channel
  return $rows
}

proc load_design {odb} {
  suppress_message STA 1212
  suppress_message ORD 2056
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] { read_liberty $lib }
    }
  }
  read_liberty $::lib_dir/fakeram_256x128.lib
  read_liberty $::lib_dir/fakeregfile_64x64.lib
  read_db $odb
}

# The SDC asks the timer for the mean clock arrival, so it is read once the parasitics are in place.
proc constrain {} {
  read_sdc $::sdc_file
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
}

# Tree nets of the core and ring clocks and the outputs of every clock gate.
proc clock_net_names {} {
  set block [ord::get_db_block]
  set names {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {^(clock_tree_\d+_clk|clock_leaf_\d+_clk|clock_delay_\d+_clk|macro_clock_\d+_clk|clkbuf_.*)$} $name]} {
      lappend names $name
    }
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} { lappend names [$net getName] }
  }
  return [lsort -unique $names]
}

# Routed length per layer (um) and vias per cut layer, from the wire's path segments.
proc routed_wire {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set vias [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list $lengths $vias] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set layer ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous ""
      set layer [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
        dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
      }
      set previous $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set cut V[string range [[$via getBottomLayer] getName] 1 end]
      dict incr vias $cut
      set layer [[$decoder getLayer] getName]
    }
  }
  rename $decoder {}
  return [list $lengths $vias]
}

# Global-route length per layer (um) from the guides: each guide is a run of gcells, and the route goes from the
# centre of its first gcell to the centre of its last.
proc guide_lengths {net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set length [expr {[$box xMax] - [$box xMin] - ([$box yMax] - [$box yMin])}]
    } else {
      set length [expr {[$box yMax] - [$box yMin] - ([$box xMax] - [$box xMin])}]
    }
    if {![dict exists $lengths [$layer getName]]} { dict set lengths [$layer getName] 0.0 }
    dict set lengths [$layer getName] [expr {[dict get $lengths [$layer getName]] + max(0, $length) / double($dbu)}]
  }
  return $lengths
}

# Sum of resistors (ohm) and total capacitance (fF) of every net in a SPEF, and the resistor lists of the nets
# named in keep.
proc read_spef_totals {file {keep {}}} {
  set channel [open $file]
  fconfigure $channel -buffersize 1000000
  set names [dict create]
  set totals [dict create]
  set networks [dict create]
  set keep_set [dict create]
  foreach name $keep { dict set keep_set $name 1 }
  set c_scale 1.0
  set r_scale 1.0
  set section ""
  set net ""
  while {[gets $channel line] >= 0} {
    set first [lindex [split $line " "] 0]
    switch -glob -- $first {
      "\*C_UNIT" {
        set c_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "PF" ? 1000.0 : 1.0)}]
      }
      "\*R_UNIT" {
        set r_scale [expr {[lindex $line 1] * ([lindex $line 2] eq "KOHM" ? 1000.0 : 1.0)}]
      }
      "\*NAME_MAP" { set section map }
      "\*PORTS" { set section ports }
      "\*D_NET" {
        set key [lindex $line 1]
        set net [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
        set net [string map {\\ {}} $net]
        dict set totals $net [list 0.0 [expr {[lindex $line 2] * $c_scale}]]
        set resistance 0.0
        set section net
        set kept [dict exists $keep_set $net]
        set resistors {}
      }
      "\*RES" { set section res }
      "\*CAP" - "\*CONN" { set section net }
      "\*END" {
        if {$net ne ""} {
          dict set totals $net [list $resistance [lindex [dict get $totals $net] 1]]
          if {$kept} { dict set networks $net $resistors }
        }
        set net ""
        set section ""
      }
      default {
        if {$section eq "map" && [string index $first 0] eq "*"} {
          dict set names $first [lindex [split $line " "] 1]
        } elseif {$section eq "res" && $line ne ""} {
          set fields [regexp -inline -all {\S+} $line]
          set value [expr {[lindex $fields 3] * $r_scale}]
          set resistance [expr {$resistance + $value}]
          if {$kept} { lappend resistors [list [string map {\\ {}} [lindex $fields 1]] [string map {\\ {}} [lindex $fields 2]] $value] }
        }
      }
    }
  }
  close $channel
  return [list $totals $networks $names]
}

# Resistance (ohm) from one node to another through a net's resistors, the shortest way.
proc path_resistance {resistors from to} {
  set neighbours [dict create]
  foreach resistor $resistors {
    lassign $resistor a b value
    dict lappend neighbours $a [list $b $value]
    dict lappend neighbours $b [list $a $value]
  }
  if {![dict exists $neighbours $from] || ![dict exists $neighbours $to]} { return "" }
  set distance [dict create $from 0.0]
  set queue [list [list 0.0 $from]]
  while {[llength $queue]} {
    set queue [lsort -real -index 0 $queue]
    lassign [lindex $queue 0] here node
    set queue [lrange $queue 1 end]
    if {$node eq $to} { return $here }
    if {$here > [dict get $distance $node]} continue
    foreach pair [dict get $neighbours $node] {
      lassign $pair next value
      set there [expr {$here + $value}]
      if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
        dict set distance $next $there
        lappend queue [list $there $next]
      }
    }
  }
  return ""
}

# SPEF node name of a pin, with the instance name mapped back where the SPEF has a name map.
proc spef_node {pin names_reverse} {
  set pin [plain $pin]
  if {[string first / $pin] < 0} {
    return [expr {[dict exists $names_reverse $pin] ? [dict get $names_reverse $pin] : $pin}]
  }
  set instance [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set port [string range $pin [expr {[string last / $pin] + 1}] end]
  if {[dict exists $names_reverse $instance]} { set instance [dict get $names_reverse $instance] }
  return $instance:$port
}

# Names hold brackets, which the timer's patterns would read as character classes.
proc timer_object {name} {
  if {[string first / $name] < 0} { return [get_ports $name] }
  set found [get_pins -quiet $name]
  if {[llength $found] == 0} { set found [get_pins [string map {[ \\[ ] \\]} $name]] }
  return $found
}

# Plain name, as the SPEF reader keys it.
proc plain {name} { string map {\\ {}} $name }

proc arrival {pin} {
  if {[string first / $pin] < 0} { return 0.0 }
  set value [get_property [timer_object $pin] arrival_max_rise]
  return [expr {$value eq "" ? "" : double($value)}]
}

proc slew {pin} {
  if {[string first / $pin] < 0} { return "" }
  if {[catch {get_property [timer_object $pin] slew_max_rise} value] || $value eq ""} { return "" }
  return [expr {double($value)}]
}

# Register clock pin of clk with the latest rise arrival; clock gates and macros are left out.
proc latest_register {} {
  set worst ""
  set latest -1e9
  foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    set value [get_property $pin arrival_max_rise]
    if {$value ne "" && $value > $latest} {
      set latest $value
      set worst [get_full_name $pin]
    }
  }
  return [list $worst $latest]
}

# Does this net lead back to the clk port through buffers?
proc reaches_clock_port {net depth} {
  for {set step 0} {$step <= $depth && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq "clk"} { return 1 } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

# Pins of the clock path from the clk port to a register clock pin: {driver_in driver_out net sink} per stage.
proc clock_path {sink} {
  set block [ord::get_db_block]
  set stages {}
  set iterm [sta::sta_to_db_pin [timer_object $sink]]
  while {1} {
    set net [$iterm getNet]
    set sink_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    if {$port ne ""} {
      set stages [linsert $stages 0 [list "" $port [$net getName] $sink_name]]
      break
    }
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    set input ""
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" ? $candidate : [continue]}
    }]
    foreach candidate $inputs {
      if {[llength $inputs] == 1} {
        set input $candidate
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        if {[[$candidate getMTerm] getName] eq "CLK"} { set input $candidate }
      } elseif {[reaches_clock_port [$candidate getNet] 6]} {
        set input $candidate
      }
    }
    if {$input eq ""} { error "clock path: no clock input on [$inst getName]" }
    set stages [linsert $stages 0 [list [$inst getName]/[[$input getMTerm] getName] \
      [$inst getName]/[[$driver getMTerm] getName] [$net getName] $sink_name]]
    set iterm $input
  }
  return $stages
}

proc stage_times {stages} {
  set rows {}
  foreach stage $stages {
    lassign $stage input output net sink
    set start [expr {$input eq "" ? 0.0 : [arrival $input]}]
    set driven [arrival $output]
    set end [arrival $sink]
    lappend rows [list $net $start $driven $end [slew $sink]]
  }
  return $rows
}

# Least squares of y on the columns of x, over the columns with a share of at least minimum of the total.
proc fit {rows columns minimum} {
  set totals [lrepeat [llength $columns] 0.0]
  foreach row $rows {
    set index 0
    foreach value [lindex $row 0] { lset totals $index [expr {[lindex $totals $index] + $value}]; incr index }
  }
  set sum [tcl::mathop::+ 0.0 {*}$totals]
  set used {}
  set index 0
  foreach total $totals {
    if {$sum > 0 && $total / $sum >= $minimum} { lappend used $index }
    incr index
  }
  set size [llength $used]
  if {$size == 0} { return {} }
  set matrix [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
  foreach row $rows {
    lassign $row x y
    set picked [lmap index $used {lindex $x $index}]
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $picked $i] * [lindex $picked $j]}]
      }
      lset matrix $i $size [expr {[lindex $matrix $i $size] + [lindex $picked $i] * $y}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k $i} {$k < $size} {incr k} {
      if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} { set pivot $k }
    }
    set line [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $i]
    lset matrix $i $line
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} continue
      set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
    }
  }
  set result {}
  for {set i 0} {$i < $size} {incr i} {
    dict set result [lindex $columns [lindex $used $i]] [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $result
}

proc number {value format} {
  if {$value eq ""} { return "n/a" }
  return [format $format $value]
}

# PASS: EXTRACTED
# Timing with the sign-off SPEF, the latest register's clock path, and every net's routed length, vias and
# extracted R and C.
if {$pass eq "extracted"} {
  load_design $odb_file
  read_spef $spef_file
  constrain
  lassign [latest_register] worst latest
  set stages [clock_path $worst]
  set stages [lmap stage $stages { lset stage 2 [plain [lindex $stage 2]] }]
  set path_nets [lmap stage $stages {lindex $stage 2}]
  set lines {}
  foreach stage $stages { lappend lines [join $stage \t] }
  write_lines $out/path_pins.tsv $lines
  set lines {}
  foreach row [stage_times $stages] { lappend lines [join $row \t] }
  write_lines $out/path_extracted.tsv $lines
  write_lines $out/worst_extracted.txt [list "$worst\t$latest"]

  lassign [read_spef_totals $spef_file $path_nets] totals networks names
  set names_reverse [dict create]
  dict for {key name} $names { dict set names_reverse [string map {\\ {}} $name] $key }
  set block [ord::get_db_block]
  set clock_names [dict create]
  foreach name [clock_net_names] { dict set clock_names [plain $name] 1 }
  set lines {}
  foreach net [$block getNets] {
    set name [plain [$net getName]]
    if {[$net getSigType] in {POWER GROUND} || ![dict exists $totals $name]} continue
    lassign [routed_wire $net] lengths vias
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    set rule [$net getNonDefaultRule]
    set row [list $name [expr {[dict exists $clock_names $name] ? "clock" : "signal"}] $driver_name \
      [expr {$rule eq "NULL" ? "" : [$rule getName]}]]
    foreach layer $::layers { lappend row [format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]] }
    foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} { lappend row [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}] }
    lassign [dict get $totals $name] resistance capacitance
    lappend row [format %.3f $resistance] [format %.5f $capacitance] [llength [$net getITerms]]
    lappend lines [join $row \t]
  }
  write_lines $out/nets_extracted.tsv $lines

  # Driver-to-sink resistance on the path nets.
  set lines {}
  foreach stage $stages {
    lassign $stage input output net sink
    set from [spef_node $output $names_reverse]
    set to [spef_node $sink $names_reverse]
    set value [expr {[dict exists $networks $net] ? [path_resistance [dict get $networks $net] $from $to] : ""}]
    lappend lines "$net\t$value"
  }
  write_lines $out/path_resistance_extracted.tsv $lines
  exit 0
}

# PASS: ESTIMATE
# Timing with the flow's estimate (SOURCE placement or global_routing) under the flow's layer RC (RC flow) or
# the proposed one (RC proposed).
if {$pass eq "estimate"} {
  set source [setting SOURCE placement]
  set rc [setting RC flow]
  set tag ${source}_$rc
  load_design [expr {$source eq "placement" ? $odb_file : $grt_odb_file}]
  if {$rc eq "flow"} {
    source $flow_rc
    set_wire_rc -clock -layers {M5 M6}
  } else {
    source $flow_rc
    source $out/proposed_rc.tcl
    # The detailed router draws the tree branches at the normal width (flow/detail_route.tcl), so the estimate
    # must not see the double-width rule that global routing kept room for.
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
  }
  constrain
  estimate_parasitics -$source -spef_file $out/estimate_$tag.spef
  sta::worst_slack_cmd max
  set stages {}
  foreach row [read_tsv $out/path_pins.tsv] { lappend stages $row }
  set lines {}
  foreach stage $stages {
    lassign $stage input output net sink
    if {[catch {stage_times [list $stage]} row]} {
      lappend lines [join [list $net "" "" "" ""] \t]
    } else {
      lappend lines [join [lindex $row 0] \t]
    }
  }
  write_lines $out/path_$tag.tsv $lines
  lassign [latest_register] worst latest
  write_lines $out/worst_$tag.txt [list "$worst\t$latest"]

  set path_nets [lmap stage $stages {lindex $stage 2}]
  lassign [read_spef_totals $out/estimate_$tag.spef $path_nets] totals networks names
  set lines {}
  dict for {name value} $totals { lappend lines [join [list $name {*}$value] \t] }
  write_lines $out/nets_$tag.tsv $lines
  set lines {}
  foreach stage $stages {
    lassign $stage input output net sink
    set value [expr {[dict exists $networks $net] ? [path_resistance [dict get $networks $net] \
      [spef_node $output {}] [spef_node $sink {}]] : ""}]
    lappend lines "$net\t$value"
  }
  write_lines $out/path_resistance_$tag.tsv $lines

  if {$source eq "global_routing" && $rc eq "flow"} {
    set lines {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set lengths [guide_lengths $net]
      set row [list [plain [$net getName]]]
      foreach layer $::layers { lappend row [format %.3f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]] }
      lappend lines [join $row \t]
    }
    write_lines $out/nets_guides.tsv $lines
  }
  file delete $out/estimate_$tag.spef
  exit 0
}

# PASS: REPEATER
# A chain of BUFx24 stages, each driving a wire of the given length to the next, with the wire as a pi model
# (near C/6, R*12/25, far 5C/6) and its Elmore delay. The middle stage is read.
if {$pass eq "repeater"} {
  load_design $odb_file
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set chain {}
  for {set index 0} {$index < 5} {incr index} {
    lappend chain [odb::dbInst_create $block $master repeater_probe_$index]
  }
  for {set index 0} {$index < 4} {incr index} {
    set net [odb::dbNet_create $block repeater_probe_net_$index]
    [[lindex $chain $index] findITerm Y] connect $net
    [[lindex $chain [expr {$index + 1}]] findITerm A] connect $net
  }
  set input_net [odb::dbNet_create $block repeater_probe_input]
  [[lindex $chain 0] findITerm A] connect $input_net
  set bterm [odb::dbBTerm_create $input_net repeater_probe_in]
  $bterm setIoType INPUT
  create_clock -name probe -period 1000
  set_input_delay 0 -clock probe [get_ports repeater_probe_in]
  set_input_transition 20 [get_ports repeater_probe_in]
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -late 1.05 -net_delay
  set input_cap [get_property [lindex [get_lib_pins */BUFx24_ASAP7_75t_SL/A] 0] capacitance]
  set lines {}
  foreach pair [split [setting PAIRS "M4:M5 M6:M7"] " "] {
    lassign [split $pair :] lower upper
    lassign [split [setting RC_$lower ""] ,] r_lower c_lower
    lassign [split [setting RC_$upper ""] ,] r_upper c_upper
    set r [expr {($r_lower + $r_upper) / 2.0}]
    set c [expr {($c_lower + $c_upper) / 2.0}]
    foreach length {25 50 75 100 125 150 175 200 250 300 400} {
      set wire_r [expr {$r * $length / 1000.0}]
      set wire_c [expr {$c * $length}]
      for {set index 0} {$index < 4} {incr index} {
        set driver repeater_probe_$index/Y
        set load repeater_probe_[expr {$index + 1}]/A
        sta::set_pi_model $driver [expr {$wire_c / 6.0}] [expr {$wire_r * 12.0 / 25.0}] [expr {$wire_c * 5.0 / 6.0}]
        sta::set_elmore $driver $load [expr {$wire_r * ($wire_c / 2.0 + $input_cap)}]
      }
      sta::worst_slack_cmd max
      set delay [expr {[arrival repeater_probe_3/A] - [arrival repeater_probe_2/A]}]
      lappend lines [join [list $pair [format %.1f $r] [format %.3f $c] $length [format %.2f $delay] \
        [format %.4f [expr {$delay / $length}]] [number [slew repeater_probe_3/A] %.1f]] \t]
    }
  }
  write_lines $out/repeater.tsv $lines
  exit 0
}

# DRIVER
# With REUSE=1 a pass that ended well before is not run again.
proc run_pass {log args} {
  if {[setting REUSE 0] && [file exists $log.rc] && [string trim [exec cat $log.rc]] eq "0"} { return $log }
  set command [list env {*}$args OUT=$::out ODB=$::odb_file SPEF=$::spef_file GRT_ODB=$::grt_odb_file SDC=$::sdc_file \
    openroad -no_splash -no_init -threads 1 -exit $::script]
  file delete $log.rc
  exec sh -c "[join $command { }] > $log 2>&1; echo \$? > $log.rc" &
  return $log
}
proc wait_all {logs} {
  foreach log $logs {
    while {![file exists $log.rc] || [file size $log.rc] == 0} { after 5000 }
    set channel [open $log.rc]
    set code [string trim [read $channel]]
    close $channel
    if {$code != 0} { error "pass failed with exit code $code, see $log" }
  }
}

set started [clock seconds]
wait_all [list [run_pass $out/extracted.log PASS=extracted]]
wait_all [list [run_pass $out/placement_flow.log PASS=estimate SOURCE=placement RC=flow] \
               [run_pass $out/global_routing_flow.log PASS=estimate SOURCE=global_routing RC=flow]]

# NETS
set extracted [dict create]
foreach row [read_tsv $out/nets_extracted.tsv] { dict set extracted [lindex $row 0] $row }
foreach tag {placement_flow global_routing_flow} {
  set $tag [dict create]
  foreach row [read_tsv $out/nets_$tag.tsv] { dict set $tag [lindex $row 0] [lrange $row 1 2] }
}
set guides [dict create]
foreach row [read_tsv $out/nets_guides.tsv] { dict set guides [lindex $row 0] [lrange $row 1 end] }

# The extraction sets the cut resistances of the platform's via rule (ohm).
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set flow_layer_rc {M1 {70.4175 0.0} M2 {46.2311 0.184542} M3 {36.3251 0.153955} M4 {20.3083 0.189434}
                   M5 {19.3005 0.171593} M6 {11.8619 0.176146} M7 {12.5311 0.147030}}
set flow_clock_c [expr {(0.171593 + 0.176146) / 2.0}]

# Per-layer fits: physical (on routed length) and for the global-route estimate (on guide length).
set fits [dict create]
foreach kind {clock signal} {
  set routed_r {}
  set routed_c {}
  set guide_r {}
  set guide_c {}
  set place_r {}
  set place_c {}
  set single [dict create]
  dict for {name row} $extracted {
    if {[lindex $row 1] ne $kind} continue
    set lengths [lrange $row 4 12]
    set vias [lrange $row 13 20]
    set total_r [lindex $row 21]
    set total_c [lindex $row 22]
    set routed [tcl::mathop::+ 0.0 {*}$lengths]
    if {$routed < 5.0} continue
    set via_r 0.0
    foreach count $vias {cut ohms} $via_ohms { set via_r [expr {$via_r + $count * $ohms}] }
    set wire_r [expr {$total_r - $via_r}]
    lappend routed_r [list [lrange $lengths 0 6] $wire_r]
    lappend routed_c [list [lrange $lengths 0 6] $total_c]
    set index 0
    foreach layer $fit_layers {
      set share [expr {[lindex $lengths $index] / $routed}]
      if {$share >= 0.85} {
        dict lappend single $layer [list [lindex $lengths $index] $wire_r $total_c [expr {$routed - [lindex $lengths $index]}]]
      }
      incr index
    }
    if {[dict exists $guides $name]} {
      set guide [lrange [dict get $guides $name] 0 6]
      if {[tcl::mathop::+ 0.0 {*}$guide] > 0} {
        lappend guide_r [list $guide $wire_r]
        lappend guide_c [list $guide $total_c]
      }
    }
    if {[dict exists $placement_flow $name]} {
      set steiner [expr {[lindex [dict get $placement_flow $name] 1] / ($kind eq "clock" ? $flow_clock_c : 0.173323)}]
      lappend place_r [list [list $steiner] $total_r]
      lappend place_c [list [list $steiner] $total_c]
    }
  }
  dict set fits $kind routed_r [fit $routed_r $fit_layers 0.005]
  dict set fits $kind routed_c [fit $routed_c $fit_layers 0.005]
  dict set fits $kind guide_r [fit $guide_r $fit_layers 0.005]
  dict set fits $kind guide_c [fit $guide_c $fit_layers 0.005]
  dict set fits $kind nets [llength $routed_r]
  dict set fits $kind guided [llength $guide_r]
  foreach layer $fit_layers {
    set length 0.0
    set r 0.0
    set c 0.0
    set count 0
    if {[dict exists $single $layer]} {
      foreach item [dict get $single $layer] {
        lassign $item on wire_r total_c off
        set length [expr {$length + $on + $off}]
        set r [expr {$r + $wire_r}]
        set c [expr {$c + $total_c}]
        incr count
      }
    }
    dict set fits $kind single $layer [expr {$count ? [list $count [expr {$r / $length}] [expr {$c / $length}]] : ""}]
  }
  # Placement: one value per um of the estimate's own Steiner length, vias included.
  set sum_length 0.0
  set sum_r 0.0
  set sum_c 0.0
  foreach item $place_r other $place_c {
    set sum_length [expr {$sum_length + [lindex $item 0 0]}]
    set sum_r [expr {$sum_r + [lindex $item 1]}]
    set sum_c [expr {$sum_c + [lindex $other 1]}]
  }
  dict set fits $kind steiner [list $sum_length [expr {$sum_r / $sum_length}] [expr {$sum_c / $sum_length}]]
  set routed_total 0.0
  set guide_total 0.0
  foreach item $routed_r { set routed_total [expr {$routed_total + [tcl::mathop::+ 0.0 {*}[lindex $item 0]]}] }
  foreach item $guide_r { set guide_total [expr {$guide_total + [tcl::mathop::+ 0.0 {*}[lindex $item 0]]}] }
  dict set fits $kind lengths [list $routed_total $guide_total $sum_length]
}

# PROPOSED RC
# Layer RC from the global-route fit over all nets (the layer RC serves every net), clock RC from the clock nets'
# Steiner fit. A layer without a fitted value keeps the platform's.
set all_r {}
set all_c {}
dict for {name row} $extracted {
  if {![dict exists $guides $name]} continue
  set lengths [lrange $row 4 12]
  set vias [lrange $row 13 20]
  set via_r 0.0
  foreach count $vias {cut ohms} $via_ohms { set via_r [expr {$via_r + $count * $ohms}] }
  set guide [lrange [dict get $guides $name] 0 6]
  if {[tcl::mathop::+ 0.0 {*}$lengths] < 5.0 || [tcl::mathop::+ 0.0 {*}$guide] <= 0} continue
  lappend all_r [list $guide [expr {[lindex $row 21] - $via_r}]]
  lappend all_c [list $guide [lindex $row 22]]
}
dict set fits all guide_r [fit $all_r $fit_layers 0.005]
dict set fits all guide_c [fit $all_c $fit_layers 0.005]
set lines [list "# Generated by scripts/clock_path_table.tcl from [file tail $odb_file] and [file tail $spef_file]"]
foreach layer {M2 M3 M4 M5 M6 M7} {
  lassign [dict get $flow_layer_rc $layer] r c
  if {[dict exists $fits all guide_r $layer] && [dict get $fits all guide_r $layer] > 0} { set r [dict get $fits all guide_r $layer] }
  if {[dict exists $fits all guide_c $layer] && [dict get $fits all guide_c $layer] > 0} { set c [dict get $fits all guide_c $layer] }
  lappend lines [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr {$r / 1000.0}] $c]
}
lassign [dict get $fits clock steiner] length r c
lappend lines [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E" [expr {$r / 1000.0}] $c]
lassign [dict get $fits signal steiner] length r c
lappend lines [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" [expr {$r / 1000.0}] $c]
write_lines $out/proposed_rc.tcl $lines

# AFTER, AND THE REPEATER STAGE
set repeater_env {}
foreach layer {M4 M5 M6 M7} {
  set r [dict get $fits clock routed_r $layer]
  set c [dict get $fits clock routed_c $layer]
  if {$r eq "" || $c eq ""} { lassign [dict get $flow_layer_rc $layer] r c }
  lappend repeater_env RC_$layer=$r,$c
}
wait_all [list [run_pass $out/placement_proposed.log PASS=estimate SOURCE=placement RC=proposed] \
               [run_pass $out/global_routing_proposed.log PASS=estimate SOURCE=global_routing RC=proposed] \
               [run_pass $out/repeater.log PASS=repeater {*}$repeater_env]]

# PATH TABLE
set pins [read_tsv $out/path_pins.tsv]
set times [dict create]
foreach tag {extracted placement_flow global_routing_flow placement_proposed global_routing_proposed} {
  set index 0
  foreach row [read_tsv $out/path_$tag.tsv] {
    dict set times $tag $index $row
    incr index
  }
  dict set worst $tag [lindex [read_tsv $out/worst_$tag.txt] 0]
}
foreach tag {extracted placement_flow global_routing_flow} {
  set path_r($tag) [dict create]
  foreach row [read_tsv $out/path_resistance_$tag.tsv] { dict set path_r($tag) [lindex $row 0] [lindex $row 1] }
}
proc stage_delay {times tag index} {
  lassign [dict get $times $tag $index] net start driven end
  if {$start eq "" || $end eq ""} { return "" }
  return [expr {$end - $start}]
}

set lines {".. list-table::" "   :header-rows: 1" ""}
foreach title {"Net" "Driver" "Layers (um)" "Length (um)" "Vias" "Rule" "R path / sum (ohm), extracted" \
               "R path, GRT / placement (ohm)" "C (fF), extracted / GRT / placement" \
               "Stage (ps), extracted / GRT / placement" "Arrival (ps), extracted"} {
  lappend lines "   [expr {$title eq "Net" ? "* -" : "  -"}] $title"
}
set index 0
foreach stage $pins {
  lassign $stage input output net sink
  set row [dict get $extracted $net]
  set layer_text {}
  foreach layer $layers value [lrange $row 4 12] {
    if {$value >= 0.5} { lappend layer_text "$layer [format %.0f $value]" }
  }
  set length [tcl::mathop::+ 0.0 {*}[lrange $row 4 12]]
  set vias [tcl::mathop::+ 0 {*}[lrange $row 13 20]]
  set driver_cell [lindex $row 2]
  set grt_c [expr {[dict exists $global_routing_flow $net] ? [lindex [dict get $global_routing_flow $net] 1] : ""}]
  set place_c [expr {[dict exists $placement_flow $net] ? [lindex [dict get $placement_flow $net] 1] : ""}]
  set arrival_end [lindex [dict get $times extracted $index] 3]
  lappend lines "   * - ``$net``"
  lappend lines "     - [expr {$input eq "" ? "port ``clk``" : "``[plain [lindex [split $output /] 0]]`` ($driver_cell)"}]"
  lappend lines "     - [join $layer_text {, }]"
  lappend lines "     - [format %.1f $length]"
  lappend lines "     - $vias"
  lappend lines "     - [expr {[lindex $row 3] eq "" ? "none" : [lindex $row 3]}]"
  lappend lines "     - [number [dict get $path_r(extracted) $net] %.0f] / [number [lindex $row 21] %.0f]"
  lappend lines "     - [number [dict get $path_r(global_routing_flow) $net] %.0f] / [number [dict get $path_r(placement_flow) $net] %.0f]"
  lappend lines "     - [number [lindex $row 22] %.1f] / [number $grt_c %.1f] / [number $place_c %.1f]"
  lappend lines "     - [number [stage_delay $times extracted $index] %.1f] / [number [stage_delay $times global_routing_flow $index] %.1f] / [number [stage_delay $times placement_flow $index] %.1f]"
  lappend lines "     - [number $arrival_end %.1f]"
  incr index
}
write_lines $out/table.rst $lines

# LAYER TABLE
set lines {".. list-table::" "   :header-rows: 1" ""}
foreach title {"Layer" "Platform R (ohm/um)" "Platform C (fF/um)" "Clock, routed fit R / C" "Clock, nets on one layer R / C (nets)" \
               "Signal, routed fit R / C" "Signal, nets on one layer R / C (nets)" "All nets, guide fit R / C"} {
  lappend lines "   [expr {$title eq "Layer" ? "* -" : "  -"}] $title"
}
foreach layer $fit_layers {
  lassign [dict get $flow_layer_rc $layer] r c
  lappend lines "   * - $layer" "     - [format %.1f $r]" "     - [format %.3f $c]"
  foreach kind {clock signal} {
    set fr [expr {[dict exists $fits $kind routed_r $layer] ? [dict get $fits $kind routed_r $layer] : ""}]
    set fc [expr {[dict exists $fits $kind routed_c $layer] ? [dict get $fits $kind routed_c $layer] : ""}]
    lappend lines "     - [number $fr %.1f] / [number $fc %.3f]"
    set single [dict get $fits $kind single $layer]
    if {$single eq ""} {
      lappend lines "     - n/a"
    } else {
      lappend lines "     - [format %.1f [lindex $single 1]] / [format %.3f [lindex $single 2]] ([lindex $single 0])"
    }
  }
  set gr [expr {[dict exists $fits all guide_r $layer] ? [dict get $fits all guide_r $layer] : ""}]
  set gc [expr {[dict exists $fits all guide_c $layer] ? [dict get $fits all guide_c $layer] : ""}]
  lappend lines "     - [number $gr %.1f] / [number $gc %.3f]"
}
write_lines $out/layers.rst $lines

# SUMMARY
set lines {}
foreach kind {clock signal} {
  lassign [dict get $fits $kind lengths] routed guide steiner
  lassign [dict get $fits $kind steiner] length r c
  lappend lines [format "%s nets: %d fitted (%d with guides), routed %.0f um, guides %.0f um, Steiner %.0f um; per um of Steiner R %.2f ohm C %.4f fF" \
    $kind [dict get $fits $kind nets] [dict get $fits $kind guided] $routed $guide $steiner $r $c]
  lappend lines "$kind guide fit R [dict get $fits $kind guide_r]"
  lappend lines "$kind guide fit C [dict get $fits $kind guide_c]"
}
set total(extracted) 0.0
foreach tag {extracted global_routing_flow placement_flow global_routing_proposed placement_proposed} {
  set last [expr {[llength $pins] - 1}]
  set end [lindex [dict get $times $tag $last] 3]
  lappend lines [format "%-24s path arrival %s ps; latest register %s at %.1f ps" $tag [number $end %.1f] \
    [lindex [dict get $worst $tag] 0] [lindex [dict get $worst $tag] 1]]
}
set cell 0.0
set wire 0.0
foreach index [dict keys [dict get $times extracted]] {
  lassign [dict get $times extracted $index] net start driven end
  set cell [expr {$cell + $driven - $start}]
  set wire [expr {$wire + $end - $driven}]
}
lappend lines [format "extracted path: cell %.1f ps, wire %.1f ps" $cell $wire]
foreach row [read_tsv $out/repeater.tsv] { lappend lines "repeater [join $row { }]" }
lappend lines "elapsed [expr {[clock seconds] - $started}] s"
write_lines $out/summary.txt $lines
puts [join $lines \n]
