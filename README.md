# Bohinj-LFS

Bohinj-LFS is the link-failover path switcher of a dual-rail PCIe-over-optical rack extension chip, one instance per
tunneled x8 link. It numbers every 256-bit word from the tunnel encapsulator, protects it with a CRC-32, sends it on
both optical rails and keeps it in a replay store of 16 SRAMs until the far end acknowledges it. Heartbeat monitors
watch each rail, and when one fails the block replays everything unacknowledged on the other. On receive it checks
both rails, removes duplicates with a seen-bitmap in 4 SRAMs and hands each word to the decapsulator once. The block
is flat, in ASAP7 at 1.0 GHz, about 46,000 cells after synthesis and 20 macros.

![Routed block, fourth full pass](runs/pictures/fourth_full_pass.png)

The block is **not signed off**. The last release, 1.0, is the routed design of the second full pass
(runs/release_1_0.rst). The fourth full pass (runs/fourth_full_pass.rst, run C: the routing stage of commit db16d8d
at 4 threads, the tree stage of commit 0b8762d, the Vt swap stage as in commit 6b6ad6f, RTL c99593b) repairs hold in
both modes at global routing, legalises only the cells that the balance and the repair add or resize, so that the
balanced tree is the tree that is routed, and repairs setup by Vt swaps on the routed design (the `vt` variant). Its
sign-off run ends SIGNOFF FAIL with 26 checks passed, among them equivalence, gate-level simulation, crossings, DRC,
routing, LVS, the grid, static IR drop and `rebuilt`. Every item of `clocks` passed; the check failed only on its
pending row, which is now removed. Slack and slew are open, and the clock tree misses its insertion and skew limits.
Every miss is listed below and in `signoff/pending`. The pass was built in a kept build folder, with its routing
stage run in a trial area, so it is not a release.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless a row says otherwise. Figures that involve the
macros rest on their typical-only views and are estimates. "Fourth pass" is the `vt` variant of run C of
runs/fourth_full_pass.rst; its sign-off figures are in runs/signoff.csv and its clock report in runs/clock_report.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 256 Gb/s | 256 Gb/s | fourth pass, sign-off `bench` (`workload`) |
| Core clock, setup at SS | 1.0 GHz | -92.6 ps WNS on the routed design (31 endpoints, 1.4 ns in all: the core reset synchronizer to store read gate enables) | fourth pass, sign-off |
| Hold, func and shift | 0 | -11.2 ps in func at FF (66 endpoints, 0.2 ns in all), -0.3 ps at SS; -14.5 ps in shift at FF (93 endpoints), -5.3 ps output hold on `ring_out_addr` in shift | fourth pass, sign-off |
| Failover latency, rail-down register to survivor pins | 8 cycles | 6 cycles worst case (edge n+8 after the report at the pins) | bench `failover` |
| Bitmap read-modify-write with forwarding | 2 cycles | 2 cycles, RTL assertions held in every bench run | bench, all runs |
| Cells | about 50,000 | 45,763 after synthesis with `EB_DEPTH` 6; 69,279 placed cells in the routed design | fourth pass, `make design-figures` |
| Outline | 1.2:1, 53% start | 269.46 x 224.64 um (1.1995), 53.0% at the start, 57.3% routed | fourth pass, `make design-figures` |
| Clock insertion from the `clk` pin | 350 ps | 533.5 ps at SS, 444.2 ps at TT, 409.6 ps at FF over registers and macro clock pins, extracted; 584.5 ps from `scan_clk` in shift at SS (not met) | fourth pass, `make clock-report` |
| Clock skew | 80 ps | 108.0 ps at SS, 92.5 ps at TT, 108.3 ps at FF with the macro clock pins (not met); the registers alone 82 ps at SS, 93 ps at FF; the `ring_clk` tree 18 ps | fourth pass, `make clock-report` |
| Port registers from the mean clock arrival | 50 ps | 0 of 2,227 over, 40.6 ps at worst (SS) | fourth pass, sign-off `clocks` |
| Clock pin slew at TT | 60 ps | 50.9 ps | fourth pass, sign-off `clocks` |
| Hold buffers | under 10% of cell area | 9.17% (12,674 cells, 924 um2) | fourth pass, `make design-figures` |
| SLVT share | at most 35% of cells | 10.74% | fourth pass, `make design-figures` |
| Routing layers | M1 to M7, supply M8 and M9 | signals on M2 to M7, no router markers, no short | fourth pass, sign-off `routing` |
| Static IR drop | 3% per rail | 2.42% VDD, 2.73% VSS with the bump model | fourth pass, sign-off `ir` |
| Power | none set | 185.7 mW in the workload run (macros 135.3 mW as Liberty states it, estimate) | fourth pass, sign-off `power` |
| Scan chains | 8 | 8 chains of 1,302 or 1,303 flops, flushed in the final netlist; the 521 ring scan flops end the first chain | fourth pass, `make scan-sim` |
| Line and branch coverage | 90% | 99.2% lines, 98.6% branches | fourth pass, sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | fourth pass, sign-off `mutants` |

## Using it

The test command is `make test`, which CI runs through `.ci/run`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks, then synthesis, floorplan and placement, the floorplan and scan target check (and its bad
input), and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | The CI checks above, about 25 minutes on 8 cores |
| `make place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Every stage from a clean checkout to the routed GDS and the Vt swap stage, then `signoff run` and the project's own checks on the `vt` variant (about 3 hours on 8 cores) |
| `make eco-clock`, `make eco` | The ECO stages on the routed design: clock balance on its extraction, then setup and hold repair and a full reroute (not yet an improvement, see runs/clock_balance_eco.rst) |
| `make signoff SIGNOFF_VARIANT=eco` | Sign-off of the design after the ECO stages |
| `make eco-vt`, `make signoff SIGNOFF_VARIANT=vt` | Setup repair by Vt swaps on the routed design, which keeps every wire, and its sign-off |
| `make views` | The hand-off views from the routed database: GDS, netlist, SPEF, LEF, Liberty at SS, TT and FF, and the SDC of both modes (`views/` holds the committed small ones) |
| `make clock-report` | The clock report per unit and per macro, three corners, both modes (runs/clock_report.rst) |
| `make own-checks` | Scan shift simulation, four-state reset simulation, clock report, hold, SLVT, utilization and outline |
| `make own-checks-selftest` | Each own check on its bad input in `tests/cases`, which must fail |
| `make power-sources` | The bump model's feed points for the IR drop check, written from the floorplan |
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
| `flow/` | ORFS configuration and hook scripts, including the clock tree and the ECO stage |
| `scripts/` | The project's own checks, the bump model and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, bump model and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, model checking |
| `runs/` | Run records, the table of runs and `signoff.csv` |
| `tests/cases/` | Bad inputs for the project's own checks |

## RTL freeze

The RTL is frozen at commit c99593b, after the fixes for the protocol model's counterexamples P1 and P2. The frozen
outline is 269.46 x 224.64 um (1.1995:1) at 53.0% starting utilization, stated in the specification. Later RTL changes
need a reason from a report, a review or a failing test.

## Status

Closed: the specification and interface, the full RTL at size, the testbench with eleven runs and a random-start reset
run, coverage and mutants in CI, the constraints of both modes, the flow from synthesis to GDS with the designed
floorplan, pins, grid, scan chains and clock tree, the hand-off views (`make views`, held to the committed ones by the
sign-off's `rebuilt` check), the clock report in both modes, release 1.0, the third full pass with the clock pin slew
met, and the fourth with hold repaired in both modes and the port registers within their bound. The rail pin groups were tried nearer the clock pin at placement and not kept
(runs/rail_pins.rst).

Open, each listed in `signoff/pending` with its figure:

- The clock tree misses insertion and skew. It is balanced to 66 ps at SS and 74 ps at FF on the global route and now
  stays there through the repair; once routed, the registers span 82 and 93 ps, and the macro clock pins, which lead
  their registers by plan, widen that to 108 ps.
- Setup -92.6 ps after the Vt swaps, on the core reset's fan-out to the store read gate enables; hold -11.2 ps at FF
  in func and -14.5 ps in shift.
- Slew on 187 pins (worst 722 ps against 320), on long nets from small drivers that the design-rule repair at global
  routing did not buffer.

Noticed and not yet acted on: the setup repair at global routing still reads 182 ps better than the routes after it.
The routing stage of the recorded pass ran at 4 threads, against the flow's 8. One mutant survives with no better
test: the configuration crossing's ring reset term during a transfer, an outcome the interface leaves free. `make
views-compare` was not run on the fourth pass's database. The views' headers name the hash of the database file,
which differed between two builds of the same design in different folders, so the `rebuilt` check can pass only on the
build whose views were committed.

The figures above come from the fourth full pass (run C, vt variant) and the runs it records.
