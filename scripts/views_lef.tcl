# LEF ABSTRACT
# The abstract covers M1 to M7 whole and gives the supply straps on M8 and M9 as pins, so
# that the chip's grid lands on them. write_abstract_lef draws only the M9 pins of the grid
# and covers every layer, so both parts are written here from the database.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
write_abstract_lef -bloat_occupied_layers $::env(OUT).raw

proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# SUPPLY PINS
proc supply_pin {net_name use} {
  set net [[ord::get_db_block] findNet $net_name]
  set lines [list "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer {M8 M9} {
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $boxes]} {
      utl::error FLW 912 "Views: $net_name has no strap on $layer"
    }
    lappend lines "      LAYER $layer ;"
    foreach box [lsort -unique $boxes] {
      lappend lines "        RECT  [join [lmap value $box {microns $value}] { }] ;"
    }
  }
  lappend lines "    END" "  END $net_name"
  puts "views: $net_name pins on M8 and M9"
  return [join $lines "\n"]
}

# OBSTRUCTIONS
set die [$block getDieArea]
set cover "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstruction [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  lappend obstruction "    LAYER $layer ;" "     RECT  $cover ;"
}
lappend obstruction "  END"

# REWRITE
set file [open $::env(OUT).raw]
set raw [read $file]
close $file
set supply [join [list [supply_pin VDD POWER] [supply_pin VSS GROUND]] "\n"]
set pattern {\n  PIN VSS\n.*?\n  END VSS\n  PIN VDD\n.*?\n  END VDD\n  OBS\n.*?\n  END\n}
if {[regsub $pattern $raw "\n$supply\n[join $obstruction "\n"]\n" lef] != 1} {
  utl::error FLW 913 "Views: the abstract has no supply pins and obstructions in the expected order"
}
set out [open $::env(OUT) w]
set file [open $::env(HEADER)]
set header [string trimright [read $file] "\n"]
close $file
foreach line [split $header "\n"] {
  puts $out "# $line"
}
puts -nonewline $out $lef
close $out
file delete $::env(OUT).raw
