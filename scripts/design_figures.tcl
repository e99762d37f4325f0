set hold_limit_pct 10.0
set slvt_limit_pct 35.0
set start_utilization_pct 53.0
set utilization_tolerance_pct 1.0
set aspect 1.2
set aspect_tolerance 0.01

# Standard cells are the instances that have a signal pin and are not macros, so taps, fill and decap are left
# out and tie cells are counted. Hold buffers are the buffers that repair_timing -hold inserts, which it names
# hold followed by a number.
proc figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt_cells 0
  set cell_area 0.0
  set slvt_area 0.0
  set hold_cells 0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
      set slvt_area [expr {$slvt_area + $area}]
    }
    if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
  return [dict create cells $cells cell_area $cell_area slvt_cells $slvt_cells slvt_area $slvt_area \
    hold_cells $hold_cells hold_area $hold_area macro_area $macro_area core_area $core_area \
    utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}] \
    die_width [expr {double([$die dx]) / $dbu}] die_height [expr {double([$die dy]) / $dbu}]]
}

# DATABASES
set final_db [odb::dbDatabase_create]
odb::read_db $final_db $::env(ODB)
set final [figures [[$final_db getChip] getBlock]]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start [figures [[$start_db getChip] getBlock]]

# FIGURES
set lines {}
set failed 0
proc judge {name value limit pass} {
  upvar lines lines failed failed
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} { incr failed }
  lappend lines [format "%-24s %12s %14s  %s" $name $value $limit $verdict]
}

set cells [dict get $final cells]
set cell_area [dict get $final cell_area]
set hold_pct [expr {$cell_area > 0 ? 100.0 * [dict get $final hold_area] / $cell_area : 0.0}]
set slvt_pct [expr {$cells > 0 ? 100.0 * [dict get $final slvt_cells] / $cells : 0.0}]
set slvt_area_pct [expr {$cell_area > 0 ? 100.0 * [dict get $final slvt_area] / $cell_area : 0.0}]
set start_pct [dict get $start utilization]
set width [dict get $final die_width]
set height [dict get $final die_height]
set ratio [expr {$height > 0 ? $width / $height : 0.0}]

lappend lines [format "%-24s %12s %14s  %s" figure value limit verdict]
lappend lines [format "%-24s %12d" standard_cells $cells]
lappend lines [format "%-24s %12.1f" cell_area_um2 $cell_area]
lappend lines [format "%-24s %12d" hold_buffers [dict get $final hold_cells]]
lappend lines [format "%-24s %12.1f" hold_buffer_area_um2 [dict get $final hold_area]]
judge hold_buffer_area_pct [format %.2f $hold_pct] [format "< %.0f" $hold_limit_pct] [expr {$hold_pct < $hold_limit_pct}]
lappend lines [format "%-24s %12d" slvt_cells [dict get $final slvt_cells]]
judge slvt_cells_pct [format %.2f $slvt_pct] [format "<= %.0f" $slvt_limit_pct] [expr {$slvt_pct <= $slvt_limit_pct}]
lappend lines [format "%-24s %12.2f" slvt_area_pct $slvt_area_pct]
lappend lines [format "%-24s %12.1f" macro_area_um2 [dict get $final macro_area]]
judge start_utilization_pct [format %.2f $start_pct] \
  [format "%.0f +- %.0f" $start_utilization_pct $utilization_tolerance_pct] \
  [expr {abs($start_pct - $start_utilization_pct) <= $utilization_tolerance_pct}]
lappend lines [format "%-24s %12.2f" final_utilization_pct [dict get $final utilization]]
lappend lines [format "%-24s %12s" die_um [format "%.3fx%.3f" $width $height]]
judge outline_ratio [format %.4f $ratio] [format "%.1f +- 1%%" $aspect] \
  [expr {abs($ratio / $aspect - 1.0) <= $aspect_tolerance}]

set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  puts $report "final $::env(ODB)\nstart $::env(START_ODB)\n$text"
  close $report
}
if {$failed > 0} {
  puts "DESIGN FIGURES FAIL ($failed misses)"
  exit 1
}
puts "DESIGN FIGURES PASS"
