# SCAN ORDER BY CLOCK
# The chains were stitched by place before the tree existed, so about half of their steps
# shift into a flop clocked later than the one before it, and each of those needs hold
# buffers. Once the tree is built, every run of 16 units in a chain is put in order of
# falling clock arrival at the fast corner. A chain keeps its flops and its ends, its place
# order holds at any larger scale, and the ring flops stay at the end of the first chain.
set block [ord::get_db_block]
set window 16

# The SI pin that a net reaches, directly or through the buffers that repair put on it.
proc scan_successor {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

# Database names, as in the stitching.
set ring [dict create]
foreach cell [all_registers -clock [get_clocks ring_clk] -cells] {
  dict set ring [[sta::sta_to_db_inst $cell] getName] 1
}

set report [open [file join $::env(REPORTS_DIR) scan_chains.rpt] w]
puts $report "chain position instance x_um y_um polarity"
set dbu [$block getDbUnitsPerMicron]
set moved 0
set lengths {}
for {set k 0} {$k < $::env(SCAN_CHAINS)} {incr k} {
  # CHAIN AS STITCHED
  set start [[[$block findInst scan_in_buffer_$k] findITerm Y] getNet]
  set gate [[$block findInst scan_out_gate_$k] findITerm A]
  set chain {}
  set net $start
  while {[set si [scan_successor $net]] ne "NULL"} {
    set flop [$si getInst]
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }

  # UNITS
  # A synchronizer's two stages stay together and in order.
  set units {}
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set flop [lindex $chain $i]
    set members [list $flop]
    if {[regexp {\.first_stage(\$.*)?$} [$flop getName]] && $i + 1 < [llength $chain]} {
      incr i
      lappend members [lindex $chain $i]
    }
    set arrival [get_property [get_pins "[$flop getName]/CLK"] arrival_min_rise]
    lappend units [list $arrival [dict exists $ring [$flop getName]] $members]
  }

  # RUNS
  set ordered {}
  set run {}
  foreach unit $units {
    if {[llength $run] == $window || ([llength $run] && [lindex $run end 1] != [lindex $unit 1])} {
      lappend ordered {*}[lsort -real -decreasing -index 0 $run]
      set run {}
    }
    lappend run $unit
  }
  lappend ordered {*}[lsort -real -decreasing -index 0 $run]

  # STITCHING
  # Each SI moves to the QN net of the flop now before it, and buffers left driving nothing
  # are removed.
  set orphans {}
  set net $start
  set position 0
  foreach unit $ordered {
    foreach flop [lindex $unit 2] {
      set si [$flop findITerm SI]
      if {[$si getNet] ne $net} {
        lappend orphans [$si getNet]
        $si disconnect
        $si connect $net
        incr moved
      }
      set box [$flop getBBox]
      puts $report [format "%d %d %s %.3f %.3f %s" $k $position [$flop getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
        [expr {$position % 2 ? "inverted" : "true"}]]
      incr position
      set net [[$flop findITerm QN] getNet]
    }
  }
  lappend lengths $position
  if {[$gate getNet] ne $net} {
    lappend orphans [$gate getNet]
    $gate disconnect
    $gate connect $net
  }
  while {[llength $orphans]} {
    set orphans [lassign $orphans orphan]
    set loads [llength [$orphan getBTerms]]
    foreach iterm [$orphan getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads} continue
    foreach iterm [$orphan getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        lappend orphans [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
      }
    }
    if {![llength [$orphan getITerms]]} { odb::dbNet_destroy $orphan }
  }
}
close $report
utl::report "Scan order: chains of [join $lengths {, }], $moved scan inputs moved"
