# func mode of bohinj_lfs for chip integration, written by make views from the func constraints
# and the routed database whose DEF has sha1 4a26b7f99488. Each port budget refers to the register nearest the
# clock tree's mean arrival at SS, TT and FF, which changes with every layout.
# The macro timing rests on the typical-only abstract views of fakeram_256x128 and
# fakeregfile_64x64, so every figure through a macro is an estimate.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The core and ring clocks come from unrelated sources. Every crossing goes through a
# synchronizer or a held handshake, so the groups are asynchronous, but paths stay timed
# (-allow_paths) so that the delay bounds below apply to them.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks ring_clk]

# MODE
# Functional operation holds both test controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so their delays carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]


# CLK: TUNNEL
# clk: the reference register is -0.2 ps (SS), -0.3 ps (TT), 0.3 ps (FF) from the mean arrival of 373.1 ps (SS), 300.3 ps (TT), 261.7 ps (FF)
set core [list -clock clk -reference_pin [get_pins {u_config_crossing.cfg[67]$_SDFFE_PP0P_/CLK}]]
set tunnel_inputs [get_ports {tun_tx_valid tun_tx_data[*]}]
set tunnel_outputs [get_ports {tun_tx_ready tun_rx_*}]
set_input_delay {*}$core -max 400 $tunnel_inputs
set_input_delay {*}$core -min 0 $tunnel_inputs
set_output_delay {*}$core -max 400 $tunnel_outputs
set_output_delay {*}$core -min 0 $tunnel_outputs

# CLK: RAILS
set rail_inputs [get_ports {rail_a_rx_* rail_b_rx_*}]
set rail_outputs [get_ports {rail_a_tx_* rail_b_tx_*}]
set_input_delay {*}$core -max 500 $rail_inputs
set_input_delay {*}$core -min 0 $rail_inputs
set_output_delay {*}$core -max 500 $rail_outputs
set_output_delay {*}$core -min 0 $rail_outputs

# RING_CLK: REGISTER RING
# ring_clk: the reference register is 0.1 ps (SS), 0.0 ps (TT), -0.0 ps (FF) from the mean arrival of 400.2 ps (SS), 294.0 ps (TT), 232.1 ps (FF)
set ring [list -clock ring_clk -reference_pin [get_pins {u_status_crossing.shadow_status[185]$_SDFFE_PP0P_/CLK}]]
set ring_inputs [get_ports {ring_in_*}]
set ring_outputs [get_ports {ring_out_*}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# CROSSINGS
# Requests and acknowledgments pass two-flop synchronizers, and the address, data and
# status words they carry are held until acknowledged. One core period bounds each path,
# so a held word has settled before the far side can act on its request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The far side samples through synchronizers, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# RESETS AND STRAPS
# The resets assert asynchronously and release through a synchronizer in their own domain.
# The release must reach both synchronizer stages within one period of that domain.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
# A synchronized reset has no hold relation to the pin.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
# The node number is a strap that changes only while ring_rst_n is asserted, so one ring
# period bounds it.
set_max_delay 4000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
# A strap that is stable in operation has no hold relation.
set_false_path -hold -from [get_ports {ring_node_id[*]}]

# TEST
# The scan inputs reach only the scan flops' SI pins, which scan_en = 0 blocks in this mode. The flow
# leaves scan_en free so that repair sees the shift paths, and it then times these inputs against the
# core clock: they get half its period, as the rail inputs do, and the shift budget stays in shift.sdc.
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
