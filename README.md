# Bohinj-LFS

Bohinj-LFS is the link-failover path switcher of a dual-rail PCIe-over-optical rack extension chip, one instance per
tunneled x8 link. It numbers every 256-bit word from the tunnel encapsulator, protects it with a CRC-32, sends it on
both optical rails and keeps it in a replay store of 16 SRAMs until the far end acknowledges it. Heartbeat monitors
watch each rail, and when one fails the block replays everything unacknowledged on the other. On receive it checks
both rails, removes duplicates with a seen-bitmap in 4 SRAMs and hands each word to the decapsulator once. The block
is flat, in ASAP7 at 1.0 GHz, about 46,000 cells after synthesis and 20 macros.

![Routed block, sixth full pass (the macro variant has the same wires as the hold variant drawn here)](runs/pictures/sixth_full_pass_hold.png)

The present RTL (commit 6c25add, section RTL freeze) is signed off on the sixth full pass
(runs/sixth_full_pass.rst): synthesis with the frozen outline through detailed routing (no router marker), then four
stages on the routed design. The Vt swap stage and the skew ECO swap cells between flavours and keep every wire; the
hold ECO repairs hold in both modes against each corner's port budgets and routes again the changed nets and the
signal nets within 1 um of a changed cell, the clock tree keeping every wire; the macro clock ECO gives the LVT
flavour to the macro clock buffers that run more than 40 ps ahead of their macro's registers, keeping every wire.
That is the `macro` variant (DEF sha1 4a26b7f99488), which `make signoff` judges and whose hand-off views are
committed. `make signoff SIGNOFF_ARGS=--record` on it ends **SIGNOFF PASS** with 30 checks passed: setup +0.8 ps at
SS, hold +3.0 ps at worst in both modes at every corner; runs/signoff.csv holds that run's figures. The project's
own checks in the same run: the scan shift simulation, the reset simulation and the design figures pass; the clock
report fails on the clock targets still missed (section Status), with every figure at or below release 2.0's.

Release 2.0 (runs/release_2_0.rst), of the RTL before the mends of commit 6c25add, is one `make signoff` from a clean
checkout of commit 86d1280 on an empty build folder, in 3 h 11 min at the flow's 8 threads, ending **SIGNOFF PASS**
with 29 checks passed on its own `hold` variant; its clock report failed too.

## Targets

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% derates unless a row says otherwise. Figures that involve the
macros rest on their typical-only views and are estimates. "Sixth pass" is the `macro` variant of
runs/sixth_full_pass.rst, the present RTL, whose sign-off figures are in runs/signoff.csv and whose clock report is
runs/clock_report.rst. "Release 2.0" is the `hold` variant built by runs/release_2_0.rst, of the RTL before the
mends. "CI trial" is `.ci/run` on a clean clone of commit c4d61f4 with an empty HOME, which passed in 29 min.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 256 Gb/s | 256 Gb/s | sixth pass and CI trial, sign-off `bench` (`workload`) |
| Core clock, setup at SS | 1.0 GHz | +0.8 ps WNS on the routed design (release 2.0: +3.0 ps) | sixth pass, sign-off |
| Hold, func and shift | 0 | met at every corner in both modes: +3.0 ps at FF, +6.0 ps in shift and +16.1 ps in func at SS (release 2.0: +0.4 ps) | sixth pass, sign-off |
| Failover latency, rail-down register to survivor pins | 8 cycles | 6 cycles worst case (edge n+8 after the report at the pins) | bench `failover`, CI trial |
| Bitmap read-modify-write with forwarding | 2 cycles | 2 cycles, RTL assertions held in every bench run | bench, all runs |
| Cells | about 50,000 | 46,139 after synthesis with `EB_DEPTH` 6 (release 2.0: 45,763) | sixth pass, sign-off `size` |
| Outline | 1.2:1, 53% start | 269.46 x 224.64 um (1.1995), frozen; 53.05% at the start, 57.01% routed (cell and macro area over the core) | sixth pass, `make design-figures` and the floorplan check |
| Clock insertion from the `clk` pin | 350 ps | missed: 430.4 ps at SS, 355.3 ps at TT, 317.3 ps at FF over registers and macro clock pins, extracted; 433.1 ps for `ring_clk` and 485.3 ps from `scan_clk` in shift at SS (met at FF only; release 2.0: 443.2 ps and 357.9 ps for `clk`, 495.1 ps and 394.1 ps in shift, at SS and TT) | sixth pass, `make clock-report` |
| Clock skew | 80 ps | missed at SS: 86.4 ps at SS, 75.8 ps at TT, 76.0 ps at FF with the macro clock pins (release 2.0: 96.9 ps and 82.2 ps); 89.7 ps from `scan_clk` in shift at SS (release 2.0: 96.9 ps); the `ring_clk` tree 10.5 ps | sixth pass, `make clock-report` |
| Port registers from the mean clock arrival | 50 ps | 24.2 ps at worst (func, SS) | sixth pass, sign-off `clocks` |
| Clock pin slew at TT | 60 ps | 24.8 ps | sixth pass, sign-off `clocks` |
| Hold buffers | under 10% of cell area | 8.05% | sixth pass, `make design-figures` |
| SLVT share | at most 35% of cells | 11.18% | sixth pass, `make design-figures` |
| Routing layers | M1 to M7, supply M8 and M9 | signals on M2 to M7, no router markers, no short | sixth pass, sign-off `routing` |
| Static IR drop | 3% per rail | 2.84% at worst (VSS) with the bump model | sixth pass, sign-off `ir` |
| Power | none set | 182.0 mW in the workload run (macros as Liberty states them, estimate) | sixth pass, sign-off `power` |
| Scan chains | 8 | 8 chains of 1,303 or 1,304 flops, flushed in the final netlist (1,561 cycles) | sixth pass, `make scan-sim` |
| Line and branch coverage | 90% | 99.5% lines, 99.0% branches | sixth pass and CI trial, sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sixth pass and CI trial, sign-off `mutants` |

## Using it

The test command is `make test`, which CI runs through `.ci/run`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks and its faults check (each RTL fault in tests/cases must fail the run named for it), the
reset structure run and its bad input, then synthesis, floorplan and placement, the floorplan and scan target check
(and its bad input), and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make test` | The CI checks above, about 30 minutes on 8 cores |
| `make reset-structure`, `make reset-structure-selftest` | The resets test on the RTL with every subsystem reset watched for a change between clock edges, and the same on a copy with the untimed reset put back, which must fail |
| `make place` | Synthesis, floorplan and placement under `build/flow` |
| `make signoff` | Every stage from a clean checkout to the routed GDS, the Vt swap stage, the skew ECO, the hold ECO and the macro clock ECO, then `signoff run` and the project's own checks on the `macro` variant (`SIGNOFF_VARIANT=hold` judges the design before the macro clock ECO). Release 2.0 judged its own `hold` variant (3 h 11 min on 8 threads) |
| `make eco-clock`, `make eco` | The ECO stages on the routed design: clock balance on its extraction, then setup and hold repair and a full reroute (not yet an improvement, run on the second full pass at commit 9f8ba2e, runs/clock_balance_eco.rst; outside the sign-off build and CI) |
| `make signoff SIGNOFF_VARIANT=eco` | Sign-off of the design after the ECO stages |
| `make eco-vt`, `make signoff SIGNOFF_VARIANT=vt` | Setup repair by Vt swaps on the routed design, which keeps every wire, and its sign-off |
| `make eco-hold` | Hold repair on the skew ECO's design in both modes, every port included, with each port's budget against the register nearest the mean clock arrival at each corner, routing again the changed nets and the signal nets within `HOLD_HALO` (1 um) of a changed cell, clock nets kept, and from the first round the nets on the pins listed in flow/eco_hold_access_pins.txt (the `hold` variant). `ECO_HOLD_ROUTE=all` routes the whole design instead (commit f9c2dbb), which moves the clock tree |
| `make eco-skew` | The skew ECO on the Vt swap stage's design: setup Vt swaps where setup misses, the SLVT flavour for the delay buffers on the latest clock branches and the LVT flavour for a macro clock buffer more than 40 ps ahead of the earliest register, all keeping every wire (the `skew` variant) |
| `make eco-macro` | The macro clock ECO on the hold ECO's design and its own extraction: the LVT flavour for each macro clock buffer whose pin runs more than 40 ps ahead of its macro's registers at SS, where that brings it nearer 40 ps and hold stays, with setup Vt swaps where setup then misses, keeping every wire (the `macro` variant, which `make signoff` judges) |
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
| `flow/` | ORFS configuration and hook scripts, including the clock tree and the ECO stages |
| `scripts/` | The project's own checks, the bump model and the layout picture |
| `signoff/` | Sign-off configuration, locked limits, bump model and the list of open items |
| `doc/` | Specification, interface, integration notes, design review, model checking |
| `runs/` | Run records, the table of runs and `signoff.csv` |
| `tests/cases/` | Bad inputs for the project's own checks, and the patches that put back a mended RTL fault for the sign-off's `faults` check |

## RTL freeze

The RTL was frozen at commit c99593b, after the fixes for the protocol model's counterexamples P1 and P2. The frozen
outline is a die of 269.46 x 224.64 um (1.1995:1) with a core of 265.14 x 220.32 um, at 53.0% starting utilization,
stated in the specification. The flow sets that die and core, and the floorplan check holds both to it. Later RTL
changes need a reason from a report, a review or a failing test. Since the freeze the RTL changed at commit 6c25add for
three faults, each with its test and a `[[fault]]` patch: a replay read the store with no rail enabled, a rail that
was down took bitmap reads from the other, and the reset's assertion reached flops untimed. The last one moves the
edges of both resets and raises the minimum `rst_n` length to 16 cycles (Bohinj-LFS interface, section Clocks and
resets).

## Status

Closed: the specification and interface, the full RTL at size, the testbench with twelve runs and a random-start reset
run, coverage and mutants in CI, the constraints of both modes, the flow from synthesis to GDS with the designed
floorplan, pins, grid, scan chains and clock tree, the hand-off views (`make views`, held to the committed ones by the
sign-off's `rebuilt` check), the clock report in both modes, release 1.0, the third full pass with the clock pin slew
met, the fourth with hold repaired in both modes and the port registers within their bound, the fifth with SIGNOFF
PASS, and release 2.0, which repeats the fifth from a clean checkout with SIGNOFF PASS. The rail pin groups were tried
nearer the clock pin at placement and not kept (runs/rail_pins.rst). After release 2.0: three RTL faults mended with a
test each and a `[[fault]]` patch that the bench catches, the reset structure run, the frozen die and core set by the
flow and held by the floorplan check, the interface and integration notes made exact on fourteen points, and the
sixth full pass, the layout of the present RTL, signed off on its `macro` variant with new views.

Two bench checks came after that sign-off run, each with a `[[fault]]` patch that it must catch: the registers run
reads `TX_POINTERS` and `RX_POINTERS` while the block waits in `WAIT` after a reset, and the loss run has a word lost
on both rails whose replayed copy rail A loses again, at skews 4 to 7, which rail B alone must fill with one timeout
replay. Both pass on the RTL in CI's sign-off checks (bench, coverage, mutants and faults). `signoff run --only
gatesim` on the synthesized netlist of commit c4d61f4 passed all twelve runs from the four starts. The routed netlist
has not been run with them, since that needs the full build, so runs/signoff.csv and the sixth pass's SIGNOFF PASS rest
on the bench before them.

Open in the sixth full pass, each listed in `signoff/pending` with its figure (runs/clock_report.rst):

- Clock insertion: 430.4 ps from `clk` at SS and 355.3 ps at TT (317.3 ps at FF, met), 433.1 ps for `ring_clk` at
  SS, and 485.3 ps and 391.4 ps from `scan_clk` in shift at SS and TT, against 350 ps. Release 2.0 read 443.2 and
  357.9 ps for `clk`, 495.1 and 394.1 ps in shift.
- Clock skew at SS: 86.4 ps in func and 89.7 ps in shift, against 80 ps (75.8 ps at TT and 76.0 ps at FF, met).
  Release 2.0 read 96.9 ps in both modes. The earliest pin is bitmap bank 3's read clock (344.0 ps at SS in func,
  54.6 ps ahead of its registers against the clock plan's 40), whose macro clock buffer already has the slowest
  flavour that the flow uses; in shift the latest pins are the ring node's registers.

Noticed and not yet acted on: at `EB_DEPTH` 2, a bench built with `-DLFS_EB_DEPTH=2` (by hand, not in CI or sign-off)
fails the `loss` run with "acknowledgment N names a point that the delivered words passed over" (N moves with the seed).
A trace of that build put the cause in the bench's checks, not in the RTL. At depth 2 no fill is absorbed at any skew
(the absorbed burst is `min(L, s) <= EB_DEPTH - 2`, Bohinj-LFS specification, section Loss burst at full load), so each
fill from rail B makes rail A drop its next word, whose copy comes back as a fill one skew later. These chains open more
than four gaps, a jump is joined to the newest gap, and `cum` then passes over the joined gap's delivered words one a
cycle (Bohinj-LFS interface, section Frames and control words). The port checker's acknowledgment checks do not allow
for that lag, and the loss run's check of outstanding words 600 cycles after the losses does not allow for chains that
outlive them. The same effect is why the downrail run sets the far end's `REPLAY_TIMEOUT` to 64: at 1024, with 4% loss,
more than four gaps open. A bench that allows for joined gaps passed the loss run at depth 2 for eight seeds, and all
twelve runs at depth 6, in that trace; it is not in the tree, and depth 2 is not built in CI. The tree stage's setup
repair took 49 minutes in the sixth full pass (1,172 endpoints, -176.8 ps at the bitmap macros' read address at the
start, -25.9 ps at the end). The repair at global routing reads the stage's routes from SPEF, and at the end of the
fifth pass's routing stage that read setup 12 ps better than the session's own estimate of the same routes. The skew
ECO checks hold between registers in the shift mode but not at the ports; the hold ECO after it sets every port's
budget and repairs them. The skew ECO judges macro clock buffers against the earliest register of the whole design,
not the clock plan's rule, and is left as it is, since a change would route the hold ECO again; the macro clock ECO
applies the plan's rule after it. The hold ECO's log names the ports' reference register by the timer's object handle, not its name. One
mutant survives with no better test: the configuration crossing's ring reset term during a transfer, an outcome the
interface leaves free. `make views-compare` ran on the fifth pass's database, whose layout
release 2.0 repeats (doc/integration.rst).

The figures above come from the sixth full pass (`macro` variant) and the runs it records, except where a row names
release 2.0 or the CI trial.
