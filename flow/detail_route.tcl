# CLOCK WIRE WIDTH
# The core tree's branches carry no width rule (flow/cts.tcl), but the tree builder gives
# the root nets of the trees it builds one of twice the spacing. Wide or widely spaced
# shapes on M4 to M7 break the kit's rect-only rule at jogs and vias, which the router could
# not clear in ten passes in the first full pass (about 560 markers), so any rule left is
# taken off and those nets are drawn at the normal width within their guides.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::report "Clock wire width: rule taken off $cleared nets"
