# BREAKS utilization outline macros halos pins supplies layers scan

# UTILIZATION
set master [[ord::get_db] findMaster SDFHx4_ASAP7_75t_L]
for {set index 0} {$index < 4000} {incr index} {
  odb::dbInst_create $start_block $master extra_$index
}

# OUTLINE
# A square die after the floorplan, and a core one site wider after placement, which keeps the ratio.
set die [$start_block getDieArea]
$start_block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [$die xMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + 54}] [$core yMax]]

# MACROS AND HALOS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set macro $inst
    break
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    set cell $inst
    break
  }
}
set box [$macro getBBox]
$cell setLocation [expr {[$box xMax] + 540}] [$box yMin]
set dbu [$block getDbUnitsPerMicron]
$macro setPlacementStatus PLACED
place_macro -macro_name [$macro getName] -orientation R180 -allow_overlap \
  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

# PINS
place_pin -pin_name {rail_a_rx_data[0]} -layer M4 -location {0 100} -pin_size {0.192 0.024} -force_to_die_boundary

# SUPPLIES
[$cell findITerm VDD] disconnect

# LAYERS
set ::env(MAX_ROUTING_LAYER) M8

# SCAN
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SE] ne "NULL"} {
    [$inst findITerm SE] disconnect
    break
  }
}
