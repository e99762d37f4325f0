# VT SWAP ECO ON THE ROUTED DESIGN: APPLY
# Makes the swaps of flow/eco_vt_plan.tcl on the routed database, in a session with the
# database alone, where a swap keeps the wires of the cell's nets, and checks that every net
# that had a wire still has it.
#   ODB_IN    routed database          SWAPS    the plan's list, "INSTANCE MASTER" a line
#   ODB_OUT   database to write
set db [ord::get_db]
read_db $::env(ODB_IN)
set block [ord::get_db_block]
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend wired $net
  }
}
set channel [open $::env(SWAPS)]
set swapped 0
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "Vt swap ECO: no instance $name or master $master_name"
  }
  set old [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_S?L$} $old {}] ne [regsub {_ASAP7_75t_S?L$} $master_name {}]} {
    error "Vt swap ECO: $name would change from $old to $master_name"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
set lost 0
foreach net $wired {
  if {[$net getWire] eq "NULL"} {
    incr lost
  }
}
puts "Vt swap ECO: $swapped cells swapped, [llength $wired] routed nets, $lost of them without a wire after"
if {$lost} {
  error "Vt swap ECO: $lost nets lost their wires"
}
write_db $::env(ODB_OUT)
