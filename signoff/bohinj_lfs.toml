include = ["signoff/bohinj_lfs.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# The routed design after the Vt swap stage, the skew ECO, the hold ECO and the macro clock ECO
# (the flow's macro variant); -D variant=hold judges the design before the macro clock ECO,
# -D variant=skew the design before the hold ECO, -D variant=vt the design before the skew ECO,
# -D variant=base the routed design before all four, -D variant=eco the design after the clock
# and repair ECO stages, which are not yet better (runs/clock_balance_eco.rst).
[vars]
variant = "macro"

[files]
synth = "build/flow/results/asap7/bohinj_lfs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bohinj_lfs/$variant/6_final.odb"
gds = "build/flow/results/asap7/bohinj_lfs/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/macros/fakeregfile_64x64.sv"]

[[timing.port]]
name = ["scan_in*", "scan_out*", "tun_tx_*", "tun_rx_*", "rail_a_*", "rail_b_*", "ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplanning, and their chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.core_acknowledge", "u_config_crossing.core_reload", "u_config_crossing.ring_request", "u_status_crossing.core_request", "u_status_crossing.ring_acknowledge"]
reason = "request, acknowledge and reload levels of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage_n", "u_core_reset_sync.second_stage_n"]
modes = ["func"]
reason = "the core reset asserts at once and releases through its own synchronizer; scan shift holds it released"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage_n", "u_ring_reset_sync.second_stage_n"]
modes = ["func"]
reason = "the ring reset asserts at once and releases through its own synchronizer; scan shift holds it released"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_config"]
to = ["u_config_crossing.cfg"]
reason = "the held configuration is loaded only while the handshake is idle and taken by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_status"]
to = ["u_status_crossing.shadow_status"]
reason = "the held status snapshot is loaded only while the handshake is idle and taken by the ring on its synchronized request"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "the node number is a strap that changes only while ring_rst_n is asserted"

# Hand-off views, written by make views from the judged database and copied by make views-commit.
[[rebuilt]]
committed = "views/bohinj_lfs.lef"
built = "build/views/bohinj_lfs.lef"

[[rebuilt]]
committed = "views/bohinj_lfs_func_*.lib"
built = "build/views/bohinj_lfs_func_*.lib"

[[rebuilt]]
committed = "views/func.sdc"
built = "build/views/func.sdc"

[[rebuilt]]
committed = "views/shift.sdc"
built = "build/views/shift.sdc"

# The resets run again from random state, drawn from the seed of the command line. Its watch on the
# subsystem resets names signals inside the block, which the mutant netlists do not keep, so it runs in
# make reset-structure instead.
[[extra_bench]]
top = "lfs_tb"
files = ["tb/lfs_bench_pkg.sv", "tb/lfs_reference.sv", "tb/lfs_channel.sv", "tb/lfs_ring_master.sv", "tb/lfs_scoreboard.sv", "tb/lfs_port_checker.sv", "tb/lfs_tb.sv"]
plusargs = ["+test=resets +verilator+rand+reset+2"]

# Each patch puts one RTL fault back, and the run named must catch it
[[fault]]
patch = "tests/cases/replay_without_rail.patch"
fails = "bench:run/test=failover"

[[fault]]
patch = "tests/cases/down_rail_frames.patch"
fails = "bench:run/test=downrail"

[[fault]]
patch = "tests/cases/untimed_reset_assertion.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/cases/tail_cleared_to_ones.patch"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/cases/head_own_read_lost.patch"
fails = "bench:run/test=loss"
