# shift mode of bohinj_lfs for chip integration, written by make views from the shift constraints
# and the routed database whose DEF has sha1 4a26b7f99488. Each port budget refers to the register nearest the
# clock tree's mean arrival at SS, TT and FF, which changes with every layout.
# The macro timing rests on the typical-only abstract views of fakeram_256x128 and
# fakeregfile_64x64, so every figure through a macro is an estimate.

# CLOCKS
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan shift selects scan_clk at both clock roots and the scan input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while the chains shift. With scan_en high no scan
# flop takes its reset logic, so the resets need no timing in this mode.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]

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


# SCAN_CLK: SCAN PORTS
# The scan ports take the register ring's share of the period outside the block, 40%
# (1,600 of 4,000 ps there, 4,000 of 10,000 ps here). That leaves 6,000 ps less
# uncertainty for the route from a pin to the far end of a chain, and -min 0 keeps the
# hold check of a short outside path.
# scan_clk: the reference register is -0.2 ps (SS), 0.2 ps (TT), 0.3 ps (FF) from the mean arrival of 422.8 ps (SS), 333.8 ps (TT), 285.4 ps (FF)
set scan [list -clock scan_clk -reference_pin [get_pins {u_transmit.u_framer.u_rail_a.tx_ctl_crc[24]$_SDFF_PP0_/CLK}]]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max 4000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs
set_output_delay {*}$scan -max 4000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# SCAN_CLK: FUNCTIONAL PORTS
# The neighbours' port registers shift on scan_clk too, so the functional ports keep the
# same budget against it.
set functional_inputs [get_ports {tun_tx_valid tun_tx_data[*] rail_a_rx_* rail_b_rx_* ring_in_*}]
set functional_outputs [get_ports {tun_tx_ready tun_rx_* rail_a_tx_* rail_b_tx_* ring_out_*}]
set_input_delay {*}$scan -max 4000 $functional_inputs
set_input_delay {*}$scan -min 0 $functional_inputs
set_output_delay {*}$scan -max 4000 $functional_outputs
set_output_delay {*}$scan -min 0 $functional_outputs

# STRAPS
# The node number changes only while ring_rst_n is asserted, so one scan period bounds it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {ring_node_id[*]}]
# A strap that is stable in operation has no hold relation.
set_false_path -hold -from [get_ports {ring_node_id[*]}]
