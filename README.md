# Bohinj-LFS

Bohinj-LFS is the link-failover path switcher of a dual-rail PCIe-over-optical rack extension chip, one instance per
tunneled x8 link. It numbers every 256-bit word from the tunnel encapsulator, protects it with a CRC-32, sends it on
both optical rails and keeps it in a replay store of 16 SRAMs until the far end acknowledges it. Heartbeat monitors
watch each rail, and when one fails the block replays everything unacknowledged on the other. On receive it checks
both rails, removes duplicates with a seen-bitmap in 4 SRAMs and hands each word to the decapsulator once. The block
is flat, in ASAP7 at 1.0 GHz, about 46,000 cells after synthesis and 20 macros.

![Routed block, release 1.0](runs/pictures/release_1_0.png)

The block is **not signed off**. Release 1.0 is the routed design of the flow's base variant, built by `make signoff`
from a clean checkout on a fresh build folder (runs/release_1_0.rst, flow at commit e2feb01, RTL c99593b). It repeats
the second full pass: the frozen RTL through scan, our own clock tree, routing and the GDS, judged by the full sign-off
run. The run ends SIGNOFF OPEN: 25 checks pass, among them equivalence, gate-level simulation,
crossings, DRC, routing, LVS, the grid, static IR drop and `rebuilt`, which holds the committed views to this database. Slack, clocks and slew are open, hold is not repaired, and the clock tree misses its insertion
and skew limits. Every miss is listed below and in `signoff/pending`.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless a row says otherwise. Figures that involve the
macros rest on their typical-only views and are estimates. "Release 1.0" is the run recorded in runs/release_1_0.rst;
its sign-off figures are in runs/signoff.csv and its clock report in runs/clock_report.rst.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 256 Gb/s | 256 Gb/s | release 1.0, sign-off `bench` (`workload`) |
| Core clock, setup at SS | 1.0 GHz | -84.0 ps WNS on the routed design (422 endpoints, bank read to the rail frame CRC) | release 1.0, sign-off |
| Hold at FF, func and shift | 0 | -133.1 ps in func, -130.0 ps in shift: not repaired | release 1.0, sign-off |
| Failover latency, rail-down register to survivor pins | 8 cycles | 6 cycles worst case (edge n+8 after the report at the pins) | bench `failover` |
| Bitmap read-modify-write with forwarding | 2 cycles | 2 cycles, RTL assertions held in every bench run | bench, all runs |
| Cells | about 50,000 | 45,763 after synthesis with `EB_DEPTH` 6; 54,822 placed cells in the routed design | release 1.0, sign-off |
| Outline | 1.2:1, 53% start | 269.46 x 224.64 um (1.1995), 53.0% at the start, 55.8% routed | release 1.0, sign-off |
| Clock insertion from the `clk` pin | 350 ps | 680.3 ps at SS, 564.1 ps at TT, 499.7 ps at FF over registers and macro clock pins, extracted; 734.8 ps from `scan_clk` in shift at SS (not met) | release 1.0, `make clock-report` |
| Clock skew | 80 ps | 197.5 ps at SS, 197.2 ps at FF (not met); the `ring_clk` tree 14 ps | release 1.0, `make clock-report` |
| Port registers from the mean clock arrival | 50 ps | 78 ps at SS, 80 ps at FF (not met) | release 1.0, sign-off `clocks` |
| Hold buffers | under 10% of cell area | 0%, since hold is not repaired (the ECO stages' repair came to 1.5% of area before their reroute) | release 1.0, `make design-figures` |
| SLVT share | at most 35% of cells | 12.25% | release 1.0, `make design-figures` |
| Routing layers | M1 to M7, supply M8 and M9 | signals on M2 to M7, no router markers, no short | release 1.0, sign-off `routing` |
| Static IR drop | 3% per rail | 2.29% VDD, 2.76% VSS with the bump model | release 1.0, sign-off `ir` |
| Power | none set | 178.7 mW in the workload run (macros 135.3 mW as Liberty states it, estimate) | release 1.0, sign-off `power` |
| Scan chains | 8 | 8 chains of 1,302 or 1,303 flops, flushed in the final netlist; the 521 ring scan flops end the first chain | release 1.0, `make scan-sim` |
| Line and branch coverage | 90% | 99.2% lines, 98.6% branches | release 1.0, sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | release 1.0, sign-off `mutants` |

## Using it

The test command is `make test`, which CI runs through `.ci/run`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks, then synthesis, floorplan and placement, the floorplan and scan target check (and its bad
input), and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | The CI checks above, about 25 minutes on 8 cores |
| `make place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Every stage from a clean checkout to the routed GDS, then `signoff run` and the project's own checks (about 3 hours on 8 cores) |
| `make eco-clock`, `make eco` | The ECO stages on the routed design: clock balance on its extraction, then setup and hold repair and a full reroute (not yet an improvement, see runs/clock_balance_eco.rst) |
| `make signoff SIGNOFF_VARIANT=eco` | Sign-off of the design after the ECO stages |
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
sign-off's `rebuilt` check), the clock report in both modes, and release 1.0. The rail pin groups were tried nearer
the clock pin at placement and not kept (runs/rail_pins.rst).

Open, each listed in `signoff/pending` with its figure:

- Hold is not repaired in the released design. The ECO stages (`make eco`) balance the tree on the routed design's
  extraction and repair hold there, which took hold at FF from -133.1 to -108.7 ps and its total from -134.9 to
  -34.9 ns, but their full reroute drew the clock trunks again and left setup at -288 ps, so they are not released
  (runs/clock_balance_eco.rst).
- The clock tree misses insertion and skew, and the port registers sit up to 80 ps from the mean. Two causes were
  found: the fitted layer table is named in a variable that ORFS does not read, so the tree was balanced on the
  platform's table, and the flow's routing of the trunk nets is 40 to 50 ps a stage slower at SS than the same nets
  routed alone. Both are for the next full pass.
- Setup -84 ps on the frame CRC after the bank read, the same path as in the first pass.
- Slew on 59 pins (worst 375 ps against 320) and on 786 clock pins at TT (91 ps against 60).

Noticed and not yet acted on: hold in the shift mode is not repaired by the flow, since reading the shift SDC on top of
the func one after a repair crashed the timer (ORD-2018). One mutant survives with no better test: the configuration
crossing's ring reset term during a transfer, an outcome the interface leaves free. `make views-compare` was not run
on the release database. The views' headers name the hash of the database file, which differed between two builds of
the same design in different folders, so the `rebuilt` check can pass only on the build whose views were committed.

The figures above come from release 1.0 (commit e2feb01) and the runs it records.
