# BREAKS figures hold_buffer_area_pct slvt_cells_pct start_utilization_pct outline_ratio
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog [file join [file dirname [info script]] small_block_bad.v]
link_design small_block_bad
# A square die of 20 um, about 2% used, so the outline and utilization miss as well.
initialize_floorplan -die_area {0 0 20 20} -core_area {2.16 2.16 17.84 17.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -skip_io -density 0.3
detailed_placement
write_db $::env(OUT_ODB)
