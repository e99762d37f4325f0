set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_x0 [expr {double([$die xMin]) / $dbu}]
set ::die_y0 [expr {double([$die yMin]) / $dbu}]
set ::die_x1 [expr {double([$die xMax]) / $dbu}]
set ::die_y1 [expr {double([$die yMax]) / $dbu}]

# PORT ORDER
# The ports of one interface, field by field in the order given and each bus from bit 0.
proc ordered_ports {fields} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> field bit]} {
      dict lappend bits $field [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
    }
  }
  set names {}
  foreach field $fields {
    if {![dict exists $bits $field]} {
      utl::error FLW 904 "Pins: the design has no port $field"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $field]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# EDGE ROWS
# Pins are spread evenly over a span of one edge, on the layer's tracks.
proc place_edge {names layer edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set pitch [expr {double([$tech_layer getPitch]) / $dbu}]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  if {$edge in {west east}} {
    set origin [expr {double([lindex [$grid getGridY] 0]) / $dbu}]
  } else {
    set origin [expr {double([lindex [$grid getGridX] 0]) / $dbu}]
  }
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 2 * $pitch} {
    utl::error FLW 905 "Pins: [llength $names] pins do not fit between $from and $to um on the $edge edge"
  }
  set length [expr {4 * $pitch}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list $::die_x0 $along]; set size [list $length $width] }
      east  { set location [list $::die_x1 $along]; set size [list $length $width] }
      south { set location [list $along $::die_y0]; set size [list $width $length] }
      north { set location [list $along $::die_y1]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# INTERFACES
set rail_fields {valid seq data crc beat ack_valid ack_seq init init_ack rx_up ctl_crc}
set ring_fields {valid write node addr data done}
set tunnel_transmit [ordered_ports {tun_tx_valid tun_tx_data tun_tx_ready}]
set tunnel_receive [ordered_ports {tun_rx_valid tun_rx_active tun_rx_seq tun_rx_data}]
set rail_a_receive [ordered_ports [lmap field $rail_fields {string cat rail_a_rx_ $field}]]
set rail_a_transmit [ordered_ports [lmap field $rail_fields {string cat rail_a_tx_ $field}]]
set rail_b_transmit [ordered_ports [lmap field $rail_fields {string cat rail_b_tx_ $field}]]
set rail_b_receive [ordered_ports [lmap field $rail_fields {string cat rail_b_rx_ $field}]]
set clocks [ordered_ports {clk scan_clk}]
set south [ordered_ports [concat {test_mode scan_en scan_in scan_out rst_n ring_clk ring_rst_n ring_node_id} \
  [lmap field $ring_fields {string cat ring_in_ $field}] [lmap field $ring_fields {string cat ring_out_ $field}]]]
set corner 4.0
set middle [expr {($::die_y0 + $::die_y1) / 2}]

# WEST EDGE
# Tunnel transmit in the south half, tunnel receive in the north half.
place_edge $tunnel_transmit M4 west [expr {$::die_y0 + $corner}] [expr {$middle - 1.0}]
place_edge $tunnel_receive M4 west [expr {$middle + 1.0}] [expr {$::die_y1 - $corner}]

# NORTH EDGE
# Rail A receive from the west, then transmit towards the hub in the north-east corner.
set share [expr {double([llength $rail_a_receive]) / ([llength $rail_a_receive] + [llength $rail_a_transmit])}]
set split [expr {$::die_x0 + $corner + ($::die_x1 - $::die_x0 - 2 * $corner) * $share}]
place_edge $rail_a_receive M5 north [expr {$::die_x0 + $corner}] $split
place_edge $rail_a_transmit M5 north $split [expr {$::die_x1 - $corner}]

# EAST EDGE
# Rail B transmit from the hub in the north-east corner, then receive further south. The
# lists are reversed so that each bus still runs from bit 0 at its north end.
set share [expr {double([llength $rail_b_transmit]) / ([llength $rail_b_transmit] + [llength $rail_b_receive])}]
set split [expr {$::die_y1 - $corner - ($::die_y1 - $::die_y0 - 2 * $corner) * $share}]
place_edge [lreverse $rail_b_transmit] M4 east $split [expr {$::die_y1 - $corner}]
place_edge [lreverse $rail_b_receive] M4 east [expr {$::die_y0 + $corner}] $split

# SOUTH EDGE
# clk and scan_clk enter at the south-west corner beside the test clock muxes. The test,
# reset and ring ports follow one micron apart under the south band.
place_edge $clocks M5 south [expr {$::die_x0 + 1.0}] [expr {$::die_x0 + 3.0}]
place_edge $south M5 south [expr {$::die_x0 + $corner}] [expr {$::die_x0 + $corner + [llength $south]}]

set placed [concat $tunnel_transmit $tunnel_receive $rail_a_receive $rail_a_transmit $rail_b_transmit \
  $rail_b_receive $clocks $south]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    utl::error FLW 906 "Pins: [$bterm getName] belongs to no interface"
  }
}
