# SCAN FLOPS
# scan_replace crashes on this kit, so each DFFHQN is swapped for the SDFH of the same
# drive and Vt by odb. D, CLK and QN keep their nets, SE joins scan_en, and SI stays open
# until the chains are stitched by location after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm D] eq "NULL"} continue
  if {![regsub {^DFFHQNx(\d)_} [$master getName] {SDFHx\1_} twin]} {
    lappend kept $inst
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# The reset synchronizers keep their flops, which have an asynchronous reset on a reset
# port and no scan twin. Any other flop left unswapped would break a chain.
set strays {}
foreach inst $kept {
  set reset [$inst findITerm RESETN]
  set ports [expr {$reset eq "NULL" ? "" : [lmap bterm [[$reset getNet] getBTerms] {$bterm getName}]}]
  if {[lindex $ports 0] ni {rst_n ring_rst_n}} {
    lappend strays "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $strays]} {
  utl::error FLW 901 "Scan: flops without a scan twin outside the reset synchronizers: [join $strays {, }]"
}
utl::report "Scan: $swapped flops swapped for scan flops, [llength $kept] reset synchronizer flops kept"
