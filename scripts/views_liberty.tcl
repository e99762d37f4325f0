# TIMING ABSTRACT
# One corner in the session: with several loaded, a fast view takes the slow corner's clock-to-output.
read_db $::env(ODB)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# Parasitics must cover the database, or the arcs would rest on wire-less nets.
set nets [llength [get_nets *]]
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  utl::error FLW 910 "Views: no annotation count from report_parasitic_annotation"
}
if {$unannotated > $nets / 1000} {
  utl::error FLW 911 "Views: $unannotated of $nets nets lack parasitics from $::env(SPEF)"
}
puts "views: $unannotated of $nets nets without parasitics"

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_wns
report_worst_slack -min

write_timing_model -library_name bohinj_lfs_$::env(CORNER) -cell_name bohinj_lfs $::env(OUT).body
set body [open $::env(OUT).body]
set out [open $::env(OUT) w]
puts $out "/*"
set file [open $::env(HEADER)]
set header [string trimright [read $file] "\n"]
close $file
foreach line [split $header "\n"] {
  puts $out "  $line"
}
puts $out "*/"
fcopy $body $out
close $body
close $out
file delete $::env(OUT).body
