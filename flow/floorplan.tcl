# OUTLINE
# The core is sized from this netlist with every flop counted as its scan twin, because
# the post-floorplan hook swaps them before placement.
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

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Cells plus macros fill FLOOR_UTILIZATION of the core, and the die, which is the core
# with FLOOR_MARGIN on each side, is FLOOR_ASPECT wide to one high.
set margin $::env(FLOOR_MARGIN)
set aspect $::env(FLOOR_ASPECT)
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(FLOOR_UTILIZATION)}]
set extra [expr {2 * $margin * ($aspect - 1)}]
set height [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $core_area)) / (2 * $aspect)}]
set rows [expr {round($height / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
utl::report [format "Outline: cells %.0f um2 with scan flops, macros %.0f um2, core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]
