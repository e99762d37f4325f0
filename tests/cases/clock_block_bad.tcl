set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog [file join [file dirname [info script]] clock_block_bad.v]
link_design clock_block_bad
initialize_floorplan -die_area {0 0 40 40} -core_area {2.16 2.16 37.84 37.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACRO
set macro [[ord::get_db_block] findInst bitmap]
$macro setLocation [ord::microns_to_dbu 26.0] [ord::microns_to_dbu 6.0]
$macro setPlacementStatus FIRM

place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.3
detailed_placement
write_db $::env(OUT_ODB)
