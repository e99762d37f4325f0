# Bohinj-LFS

Bohinj-LFS is the link-failover path switcher of a dual-rail PCIe-over-optical rack extension chip, one instance per
tunneled x8 link. It numbers every 256-bit word from the tunnel encapsulator, protects it with a CRC-32, sends it on
both optical rails and keeps it in a replay store of 16 SRAMs until the far end acknowledges it. Heartbeat monitors
watch each rail, and when one fails the block replays everything unacknowledged on the other. On receive it checks
both rails, removes duplicates with a seen-bitmap in 4 SRAMs and hands each word to the decapsulator once. The block
is flat, in ASAP7 at 1.0 GHz, about 46,000 cells after synthesis and 20 macros.

![Placed block](runs/pictures/placed.png)

The block is **not signed off**. The RTL, the testbench and the flow through detailed placement are in place, and the
placed design meets setup at the slow corner with placement parasitics. The clock tree, routing, the GDS and the full
sign-off run are still open, so several targets below have no measured figure yet.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates. Figures that involve the macros rest on their
typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 256 Gb/s | 256 Gb/s | bench `workload` |
| Core clock, setup at SS | 1.0 GHz | +0.2 ps WNS after setup repair at placement (-166 ps before it), ideal clocks, placement parasitics | CI flow run, runs/trial_netlist.rst |
| Failover latency, rail-down register to survivor pins | 8 cycles | 6 cycles worst case (edge n+8 after the report at the pins) | bench `failover` |
| Bitmap read-modify-write with forwarding | 2 cycles | 2 cycles, RTL assertions held in every bench run | bench, all runs |
| Cells | about 50,000 | 45,698 after synthesis with `EB_DEPTH` 6, 51,831 placed with taps and repair buffers | CI flow run |
| Outline | 1.2:1, 53% start | 269.3 x 224.6 um (1.1988), 53.0% at the start, 54.2% placed | CI flow run, `make design-figures` |
| Clock insertion from the `clk` pin | 350 ps | not met in the tree trials so far (501 ps at best, estimated parasitics) | open |
| Clock skew | 80 ps | not met in the tree trials so far (184 ps at best) | open |
| Hold buffers | under 10% of cell area | not measured (no hold repair yet) | open |
| SLVT share | at most 35% of cells | 7.8% of cells at placement, before the tree | CI flow run, `make design-figures` |
| Routing layers | M1 to M7, supply M8 and M9 | set in the flow, not routed yet | open |
| Static IR drop | 3% per rail | not measured | open |
| Scan chains | 8 | 8 chains holding all 10,422 scan flops | CI flow run, floorplan and scan check |
| Line and branch coverage | 90% | 98.9% lines, 97.5% branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff run --only mutants` |

## Using it

The test command is `make test`, which CI runs through `.ci/run`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks, then synthesis, floorplan and placement, the floorplan and scan target check (and its bad
input), and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | The CI checks above, about 25 minutes on 8 cores |
| `make place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Every stage from a clean checkout to GDS, then `signoff run` and the project's own checks |
| `make own-checks` | Scan shift simulation, four-state reset simulation, clock report, hold, SLVT, utilization and outline |
| `make own-checks-selftest` | Each own check on its bad input in `tests/cases`, which must fail |
| `make model` | The two Murphi models (needs `rumur`; not run in CI) |

Required tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout's Python module for the
pictures, and `rumur` for the models. `build/` may be a link to a folder elsewhere.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `bohinj_lfs` |
| `tb/` | Testbench, reference model (far end), channel models, ring master |
| `models/` | Murphi models and the simulation models of the two macros |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, model checking |
| `runs/` | Run records and the table of runs |
| `tests/cases/` | Bad inputs for the project's own checks |

## Status

Closed: the specification and interface, the full RTL at size, the testbench with eleven runs, coverage and mutants,
the constraints of both modes, and the flow through detailed placement with the designed floorplan, pins and grid.

Open, each listed in `signoff/pending`: the clock tree misses the insertion and skew targets in its trials, and
routing, the GDS and the full sign-off run have not been made. Two protocol cases that the model found (a restart on a
late `init` after a lost control word, and a replayed copy counted as out of window) have fixes checked in the model
but not yet in the RTL; the design review lists them. RTL freeze is not declared. The figures above come from the
commit that carries this README, except the tree trials, which ran on the flow's own working database.
