kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["tun_tx_*", "tun_rx_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["rail_a_*", "rail_b_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_64x64 = 1.0

[[goal]]
figure = "bench_throughput_gbps"
min = 256.0

# The outline frozen at RTL freeze: die 269.46 x 224.64 um, core 265.14 x 220.32 um
[[goal]]
figure = "die_area_um2"
min = 60531.0
max = 60532.0

[[goal]]
figure = "core_area_um2"
min = 58415.0
max = 58416.0
