# CLOCK WIRE WIDTH
# The tree's branches carry a rule of twice the width and spacing, which kept room for them
# in global routing. Drawn at that width on M4 and M5 they break the kit's rect-only rule
# at every jog and via, which the router could not clear in ten passes (about 560 markers,
# all on tree nets), so they are drawn at the normal width within the same guides.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::report "Clock wire width: rule taken off $cleared nets"
