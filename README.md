# Bohinj-LFS

Bohinj-LFS is the link-failover path switcher of a dual-rail PCIe-over-optical rack extension chip, one instance per
tunneled x8 link. It numbers every 256-bit word from the tunnel encapsulator, protects it with a CRC-32, sends it on
both optical rails and keeps it in a replay store of 16 SRAMs until the far end acknowledges it. Heartbeat monitors
watch each rail, and when one fails the block replays everything unacknowledged on the other. On receive it checks
both rails, removes duplicates with a seen-bitmap in 4 SRAMs and hands each word to the decapsulator once. The block
is flat, in ASAP7 at 1.0 GHz, about 46,000 cells after synthesis and 20 macros.

![Routed block](runs/pictures/routed.png)

The block is **not signed off**. The first full pass took the frozen RTL through scan, our own clock tree, routing and
the GDS, and the full sign-off run judged it: equivalence, gate-level simulation, crossings, DRC, the grid, SDC and the
constraints pass, while slack, clocks, slew, one supply short, IR drop and the clock targets are open. Every miss is
listed below and in `signoff/pending`.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless a row says otherwise. Figures that involve the
macros rest on their typical-only views and are estimates. "First full pass" is the run recorded in
runs/first_full_pass.rst, from commit e55aca1 (RTL c99593b).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 256 Gb/s | 256 Gb/s | bench `workload` |
| Core clock, setup at SS | 1.0 GHz | -85.4 ps WNS on the routed design (412 endpoints) | first full pass, sign-off |
| Hold at FF, func and shift | 0 | -108.4 ps in func, -307.9 ps in shift (scan steps from `ring_clk` to `clk` flops) | first full pass, sign-off |
| Failover latency, rail-down register to survivor pins | 8 cycles | 6 cycles worst case (edge n+8 after the report at the pins) | bench `failover` |
| Bitmap read-modify-write with forwarding | 2 cycles | 2 cycles, RTL assertions held in every bench run | bench, all runs |
| Cells | about 50,000 | 45,763 after synthesis with `EB_DEPTH` 6; 66,109 routed with scan, tree, clock gate clones and 12,344 hold buffers | first full pass |
| Outline | 1.2:1, 53% start | 269.46 x 224.64 um (1.1995), 53.0% at the start, 56.6% routed | first full pass, `make design-figures` |
| Clock insertion from the `clk` pin | 350 ps | 617 ps at SS, 484 ps at FF, extracted (not met) | first full pass, `make clock-report` |
| Clock skew | 80 ps | 251 ps at SS, extracted (not met) | first full pass, `make clock-report` |
| Port registers from the mean clock arrival | 50 ps | 125 ps (not met) | first full pass, sign-off `clocks` |
| Hold buffers | under 10% of cell area | 9.35% (12,344 buffers, 900 um2) | first full pass, `make design-figures` |
| SLVT share | at most 35% of cells | 8.78% | first full pass, `make design-figures` |
| Routing layers | M1 to M7, supply M8 and M9 | signals on M2 to M7, no router markers; one VDD to VSS short on M8 in the grid | first full pass, sign-off `routing` |
| Static IR drop | 3% per rail | 3.95% VDD, 4.34% VSS with the bump model (not met) | first full pass, sign-off `ir` |
| Power | none set | 181.7 mW in the workload run (macro power as Liberty states it, estimate) | first full pass, sign-off `power` |
| Scan chains | 8 | 8 chains of 1,302 or 1,303 flops, flushed in the final netlist | first full pass, `make scan-sim` |
| Line and branch coverage | 90% | 98.9% lines, 97.6% branches | `signoff run --only coverage` |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff run --only mutants` |

## Using it

The test command is `make test`, which CI runs through `.ci/run`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks, then synthesis, floorplan and placement, the floorplan and scan target check (and its bad
input), and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | The CI checks above, about 25 minutes on 8 cores |
| `make place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Every stage from a clean checkout to GDS, then `signoff run` and the project's own checks (about 3 hours on 8 cores) |
| `make eco`, `make signoff SIGNOFF_VARIANT=eco` | The ECO stage on the routed design, and sign-off of its result (its runs so far stopped before a result, see runs/first_full_pass.rst) |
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

Closed: the specification and interface, the full RTL at size, the testbench with eleven runs (including the cases for
the model's three counterexamples), coverage and mutants in CI, the constraints of both modes, and the flow from
synthesis to GDS with the designed floorplan, pins, grid, scan chains and clock tree.

Open, each listed in `signoff/pending` with its figure:

- The clock tree misses insertion (617 ps against 350 at SS) and skew (251 ps against 80). Our own tree came to 444 ps at
  most at placement, but it was balanced on placement parasitics and spread once routed. runs/clock_tree.rst gives each
  trial; repeaters every 200 um took another 40 ps off at global routing and are not yet in the flow.
- Setup (-85 ps) and hold (-108 ps in func at FF, -308 ps in shift) on the routed design. The ECO stage
  (`make eco`, flow/eco.tcl) repaired setup to +0.002 ps and func hold to its margin with the extracted
  parasitics, but its detailed routing then stopped on a pin without an access point (DRT-1231), so it has no
  result yet.
- One VDD to VSS short on M8 at (52.76, 16.20) um where the M8 to M9 via at the south end of a store-grid M9 VSS strap (1.6 um square, y 14.64 to 16.24 um) reaches 0.08 um into the next VDD M8 strap.
- Static IR drop of 3.95% and 4.34% at the bitmap macros with the bump model, against 3%.
- Slew on the enables of cloned clock gates (434 ps against 320) and on 782 clock pins at TT (75 ps against 60).

Noticed and not yet acted on: the clock report gets no arrival in shift mode for registers behind clock gates (the
timer passes no edge through a gate held open), and says so. Three mutants survive and have no better test yet: the
failover's bank conflict held at 1 (an extra bank slip on a replay read, still within the latency bound), the ring
clock mux's scan input (shift mode only), and the configuration crossing's ring reset term during a transfer (an
outcome the interface leaves free).

The figures above come from commit e55aca1 and the runs it records, except the bench, coverage and mutant figures,
which the CI run of the same commit gave.
