set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# MACROS BY MASTER
set store {}
set bitmap {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128   { dict set store [$inst getName] $inst }
    fakeregfile_64x64 { dict set bitmap [$inst getName] $inst }
  }
}
if {[dict size $store] != 16 || [dict size $bitmap] != 4} {
  utl::error FLW 902 "Macros: expected 16 fakeram_256x128 and 4 fakeregfile_64x64,\
    found [dict size $store] and [dict size $bitmap]"
}
set ram [[lindex [dict values $store] 0] getMaster]
set ram_width [expr {double([$ram getWidth]) / $dbu}]
set ram_height [expr {double([$ram getHeight]) / $dbu}]
set regfile [[lindex [dict values $bitmap] 0] getMaster]
set bitmap_width [expr {double([$regfile getWidth]) / $dbu}]
set bitmap_height [expr {double([$regfile getHeight]) / $dbu}]

# CHANNELS
# The two halves of a bank share its address register, and the two banks of a channel
# share its write register. Macros joined by either net form one channel: the banks are
# its rows and the halves its sides, so each write register drives one column of two
# macros. Channels run west to east in name order.
proc net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}
set ::channel_of {}
foreach name [dict keys $store] {
  dict set ::channel_of $name $name
}
proc channel_root {name} {
  while {[dict get $::channel_of $name] ne $name} {
    set name [dict get $::channel_of $name]
  }
  return $name
}
foreach pin {{addr_in[0]} {wd_in[0]}} {
  set first {}
  foreach name [lsort -dictionary [dict keys $store]] {
    set net [net_of [dict get $store $name] $pin]
    if {[dict exists $first $net]} {
      dict set ::channel_of [channel_root $name] [channel_root [dict get $first $net]]
    } else {
      dict set first $net $name
    }
  }
}
set channels {}
foreach name [lsort -dictionary [dict keys $store]] {
  dict lappend channels [channel_root $name] $name
}
if {[dict size $channels] != 4 || [lsort -unique [lmap group [dict values $channels] {llength $group}]] ne 4} {
  utl::error FLW 903 "Macros: the store does not fall into four channels of two banks"
}

# GRID
# Origins sit on the site grid in x, and on a 2.16 um grid in y that is common to the
# rows (0.27 um) and the M4 tracks (0.048 um), so that the macros' M4 pins land on tracks.
set site_step 0.054
set row_step 2.16
proc grid_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# HUB
# The four bitmap macros stand in two columns at the north-east corner, pin edges facing a
# channel that holds the filter's bitmap registers. The margins keep room for the rail A
# and rail B port registers along the north and east edges.
set hub_channel 12.0
set hub_margin 10.0
set bitmap_pitch [grid_up $bitmap_height $row_step]
set hub_right [grid_down [expr {$core_x1 - $hub_margin - $bitmap_width}] $site_step]
set hub_left [grid_down [expr {$hub_right - $hub_channel - $bitmap_width}] $site_step]
set hub_y0 [expr {[grid_down [expr {$core_y1 - $hub_margin}] $row_step] - 2 * $bitmap_pitch}]
set index 0
foreach name [lsort -dictionary [dict keys $bitmap]] {
  set y [expr {$hub_y0 + ($index / 2) * $bitmap_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $hub_left $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $hub_right $y] -orientation R0
  }
  incr index
}

# STORE
# Two rows of four pairs. In each pair the west macro is mirrored (MY), so both pin edges
# face the channel between them, which holds the write registers, read select and clock
# gates of its two banks. Pairs stand back to back, and the north row sits on the south
# row, against the south band.
set store_channel 12.0
set south_band 12.0
# Closer than the two halos, so that no sliver of rows too narrow for a strap lies between
# the store and the hub.
set hub_gap [expr {1.5 * $::env(MACRO_ROWS_HALO_X)}]
set ram_pitch [grid_up $ram_height $row_step]
set east_offset [grid_up [expr {$ram_width + $store_channel}] $site_step]
set pair_width [grid_up [expr {$east_offset + $ram_width}] $site_step]
set store_width [expr {4 * $pair_width}]
set store_x0 [grid_down [expr {$hub_left - $hub_gap - $store_width}] $site_step]
set store_y0 [grid_up [expr {$core_y0 + $south_band}] $row_step]
set west_band [expr {$store_x0 - $core_x0}]
set north_band [expr {$core_y1 - $store_y0 - 2 * $ram_pitch}]
if {$west_band < 20.0 || $north_band < 20.0} {
  utl::error FLW 904 [format "Macros: the store leaves a west band of %.1f um and a north band of %.1f um" \
    $west_band $north_band]
}
set column 0
foreach group [dict values $channels] {
  set x [expr {$store_x0 + $column * $pair_width}]
  set rows {}
  set sides {}
  foreach name $group {
    set inst [dict get $store $name]
    dict lappend rows [net_of $inst {addr_in[0]}] $name
    dict lappend sides [net_of $inst {wd_in[0]}] $name
  }
  if {[dict size $rows] != 2 || [dict size $sides] != 2} {
    utl::error FLW 905 "Macros: the channel of [lindex $group 0] is not two banks of two halves"
  }
  set west [lindex [dict values $sides] 0]
  set row 0
  foreach bank [dict values $rows] {
    set y [expr {$store_y0 + $row * $ram_pitch}]
    foreach name $bank {
      if {$name in $west} {
        place_macro -macro_name $name -location [list $x $y] -orientation MY
      } else {
        place_macro -macro_name $name -location [list [expr {$x + $east_offset}] $y] -orientation R0
      }
    }
    incr row
  }
  incr column
}
utl::report [format "Macros: store at %.3f %.3f, %.2f x %.2f um, west band %.1f um, north band %.1f um,\
  hub at %.3f %.3f" $store_x0 $store_y0 $store_width [expr {2 * $ram_pitch}] $west_band $north_band \
  $hub_left $hub_y0]
