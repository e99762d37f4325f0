# OUTLINE
# The die and the core are frozen and come from the configuration. The utilization that
# placement starts from follows the netlist, with every flop counted as its scan twin,
# because the post-floorplan hook swaps them before placement.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
utl::report [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
