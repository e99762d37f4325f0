# EXTRACTION FOR THE ECO STAGES
# OpenRCX with the platform's rules, and the cut resistances of the platform's own RC table
# (setRC.tcl, in kilohm per cut) set on the technology's cut layers, which the rules leave at
# zero. One process corner serves SS, TT and FF.
#   ODB  routed database   OUT  SPEF to write   FLOW_HOME  the ORFS flow folder
read_db $::env(ODB)
set tech [ord::get_db_tech]
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohm]} {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "setRC.tcl names the unknown cut layer $layer" }
    $tech_layer setResistance [expr {$kilohm * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} { error "no cut resistance found in setRC.tcl" }
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT)
utl::report "Extraction: $cuts cut layers with the platform's resistance"
