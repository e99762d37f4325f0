# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 and M6 straps as the platform draws them, coarse M7 straps because
# M6 and M8 run the same way, and M8 and M9 for the bumps. The post-pdn hook adds straps
# on M8 and M9 over the store.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the deck's cut spacing, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACROS
# The M5 straps cross the store macros, whose supply pins run along M4.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memories -layers {M4 M5}

# BITMAP MACROS
# On the core grid alone the bitmap macros reach M8 through M6 straps that run up to
# 13 um to the nearest M7 pair, and they saw the block's worst drop. Their own grid
# puts two M7 pairs over each macro body, joined to the core M6 and M8 straps, and five
# M5 pairs down to the supply rails. The straps stay at least 2 um from the signal pin
# edge, which is west for R0 and MX and east for MY and R180. The halo is zero because
# pdngen shortens the straps by the halo and would leave the top rails open.
foreach {grid orients m5_offset m7_offset} {
  bitmap_pins_west {R0 MX} 2.3 2.5
  bitmap_pins_east {MY R180} 1.0 1.2
} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient $orients -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset $m5_offset -number_of_straps 5
  add_pdn_stripe -grid $grid -layer M7 -width 0.544 -spacing 0.16 -pitch 2.7 -offset $m7_offset -number_of_straps 2
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M7 M8}
}
