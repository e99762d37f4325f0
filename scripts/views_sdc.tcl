# RESOLVED CONSTRAINTS
# The mode's SDC is read with SS, TT and FF loaded, and each port budget's reference register is
# recorded, so the copy for the chip needs neither the sign-off Tcl library nor this database's clock tree.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

set ::clock_tree_built 1
set ::views_references {}
proc views_record {clock words} {
  set pin [lindex $words end]
  if {[lsearch -exact $words -reference_pin] < 0} {
    utl::error FLW 914 "Views: $clock has no built tree, so its budgets have no reference register"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  set offsets {}
  set arrivals {}
  foreach corner [dict keys $means] {
    set time [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $name $corner]
    lappend offsets [format "%.1f ps (%s)" [expr {($time - [dict get $means $corner]) * 1e12}] $corner]
    lappend arrivals [format "%.1f ps (%s)" [expr {[dict get $means $corner] * 1e12}] $corner]
  }
  set note "$clock: the reference register is [join $offsets {, }] from the mean arrival of [join $arrivals {, }]"
  lappend ::views_references [list $clock [get_full_name $pin] $note]
  return $words
}
set file [open $::env(SDC)]
set text [read $file]
close $file
set pattern {\[at_mean_arrival (\S+)\]}
set recorded [open $::env(OUT).read w]
puts -nonewline $recorded [regsub -all $pattern $text {[views_record \1 [at_mean_arrival \1]]}]
close $recorded
read_sdc $::env(OUT).read
file delete $::env(OUT).read

# REWRITE
# Every budget keeps its reference register, named as it is in the netlist view.
set lines {}
foreach line [split [string trimright $text "\n"] "\n"] {
  if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
    continue
  }
  while {[regexp -indices $pattern $line range]} {
    set reference [lindex $::views_references 0]
    set ::views_references [lrange $::views_references 1 end]
    lassign $reference clock pin note
    set words "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
    if {[get_full_name [lindex [eval [string range $words 1 end-1]] end]] ne $pin} {
      utl::error FLW 915 "Views: get_pins does not find $pin by its name"
    }
    lappend lines "# $note"
    set line [string replace $line {*}$range $words]
  }
  lappend lines $line
}
if {[llength $::views_references]} {
  utl::error FLW 916 "Views: [llength $::views_references] budget references were not written back"
}
set out [open $::env(OUT) w]
set file [open $::env(HEADER)]
set header [string trimright [read $file] "\n"]
close $file
foreach line [split $header "\n"] {
  puts $out "# $line"
}
puts $out ""
puts $out [join $lines "\n"]
close $out
