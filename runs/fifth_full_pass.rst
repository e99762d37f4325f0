Fifth full pass
===============

The fifth pass through the back end, from the tree stage database of the third pass (flow at commit 0b8762d to the
tree, unchanged since), with the routing stage of commit 4cdc104, the Vt swap stage as before and a new hold ECO
stage, in two runs that differ only in the hold ECO. Run B ends SIGNOFF PASS. Global routing, detailed routing and the
final stages ran at the flow's 8 threads; the routing stage and the detailed routes ran in a trial area
(``/var/cache``, outside the repository) and were copied into the build folder with the stamps written for their
content, and everything after them ran there with ``make``. All figures in ps; SS is the slow corner with the late
derate, FF the fast one with the early derate.

The cause: M6 over the store
----------------------------

The fourth pass found its worst slew nets drawn at four times their pin span by the global route. Every net of the
fourth pass's routing stage database (5_1_grt.odb of run C) was compared with the span of its pins, once on the
guides of that database and once after a full global route of it in a scratch session with the same layers and
settings (``global_route -allow_congestion``; the guide length of a net is the sum of its guide boxes' long sides):

.. list-table::
   :header-rows: 1

   * - Figure
     - Stage's guides
     - Full route, platform setting
     - Full route, M6 at full capacity
   * - nets over 20 um at more than 2.5 times their pin span
     - 354
     - 450
     - 9
   * - at more than 1.8 times
     - 1,218
     - 1,456
     - 164
   * - guide length, all nets with two pins or more (pin span 823 mm)
     - 1,009 mm
     - 1,040 mm
     - 876 mm
   * - router's wire length
     - not read
     - 1,241 mm
     - 1,043 mm
   * - rounds to remove overflow
     - 11 (stage log)
     - 50
     - 5

Of the 354 detoured nets on the stage's guides, 345 ran east-west and 319 had their centre inside the store's
outline. The store's sixteen macros obstruct M1 to M4, so over them M6 is the only horizontal layer, and M5 and M7
the only vertical ones; the platform's global-route setting takes a quarter of every layer's tracks, and M6 reads
32% below its raw tracks with the supply straps. In the stage's guides every cut across a macro column carried about
46 M6 guides per 10 um of height, against 30 to 36 in the channels, and ``net16416`` (pins at x = 110 to 204 um,
y = 83 to 85 um) ran down the channel at x = 204 um to the south band at y = 3.4 um and back up at x = 154 um. The
nine nets left with M6 at full capacity have 33 to 96 pins each.

Fix (flow/route_capacity.tcl, design review C16): M6 keeps its full capacity at global routing, less the supply
straps; the other layers keep the platform's quarter. The tree stage's own global route keeps the platform's setting,
since the routing stage takes its delay buffers out and plans them again. A second trial, the same capacity only over
the store through a region adjustment, was stopped unread: the router then counted 1,634,922 M6 tracks, more than the
1,453,260 that the straps leave, so it ignored the straps there.

Closing rounds (flow/global_route_post.tcl, design review C17): after the second repair, setup and slew are read on
the last routes, and while either misses the repair runs again, up to two more times, stopping after a round that
gains less than 5 ps and takes out no slew miss.

Hold ECO (flow/eco_hold.tcl, ``make eco-hold``, design review C18): after the Vt swap stage, hold is repaired on the
routed design's extraction in the func mode and, with the shift clock set up inside the func constraints, in the shift
mode, to a margin of 3 ps; only the nets whose pins changed lose their wires, which a global route of those nets and
the detailed router draw again. The variant ``hold`` is what ``make signoff`` judges by default now. Run A used the
hold ECO of commit 750696d; run B the version after it, which also repairs the scan input ports in the shift mode
(below).

A first trial of the hold ECO on the fourth pass's vt variant with the flow's hold margin of 10 ps placed 1,062
buffers (about 9.9% hold buffer area in all, against 10%), so the margin is 3 ps; the second trial, with 3 ps, found
141 endpoints and placed 44 buffers, and was stopped in its detailed routing, whose first pass over the whole design
took 33 GB at 4 threads, so that the fifth pass's detailed routing could run.

Global routing stage
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Fourth pass, run C
     - Fifth pass
   * - first full route: wire length, overflow rounds
     - 1,166,601 um, 11
     - 1,019,097 um, 4 (runtime 69 s)
   * - before the balance: setup / hold
     - -341.4 / -175.5
     - -27.0 / -180.6
   * - balance target SS / FF
     - 516.4 / 352.0
     - 444.3 / 278.9
   * - core registers after the balance, SS / FF
     - 483.0-549.2 / 292.1-365.9
     - 411.2-460.4 / 243.6-278.6
   * - ring registers after the balance, SS / FF
     - 531.7-547.3 / 266.1-277.8
     - 448.4-463.9 / 225.8-237.4
   * - first repair: setup endpoints, hold buffers (func, shift), design-rule buffers
     - 638, 7,843 and 850, 285
     - 8, 9,120 and 362, 3
   * - after the first repair: setup / hold
     - -254.7 / -12.5
     - -11.1 / +2.2
   * - second repair: hold buffers (func, shift)
     - 114, 3
     - 89, 2
   * - after the second repair: setup / hold / slew misses
     - -181.9 / -11.2 / not read
     - -11.1 / +10.0 / 0
   * - closing round
     - none
     - one, no gain (setup -11.1)

The tree did not move through the repairs (held placement), and the balance rounds after the repair changed three
delay buffers. The repair reads the stage's routes from SPEF and read setup +1.3 ps at the start of the closing round,
where the session's own estimate of the same routes read -11.1 ps; the repair therefore found nothing to do. That gap
of 12 ps between the two readings of one set of routes was not traced.

Routed design
-------------

Detailed routing: 0th pass 14,953 markers, then 1,639, 37, 21 and down to 5 (four shorts and a spacing marker on M6
and M4 at the west pin edge of bitmap bank 2, where the bitmap grid's M5 pairs and their vias stand), and 0 in the
14th pass; 51 minutes at 8 threads, 33 GB peak. Fourth pass: 18,252 markers after the 0th pass, 0 in the 8th.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Fourth pass, run C
     - Fifth pass
   * - setup at SS, routed
     - -178.9 (TNS -17,022)
     - -14.4 (TNS -477)
   * - hold at SS / FF, routed
     - -0.1 / -11.2
     - -10.7 / -10.5
   * - Vt swap stage: swaps, setup after
     - 653, -92.6
     - 47, +3.0 (the stage's own reading)
   * - hold ECO: buffers, nets routed again, hold after
     - not run
     - 10, 59, +3.0 in func and shift (the stage's own reading)

Sign-off of run A
-----------------

``make eco-hold`` (the final stage, the ECO extraction, the Vt swap stage and the hold ECO), ``make views-commit``
and ``make signoff SIGNOFF_ARGS=--record`` on the ``hold`` variant: SIGNOFF FAIL, 27 checks passed. ``electrical``
failed only because its pending row no longer covered a miss ("nothing fails under the pending row
bohinj_lfs:electrical: remove the row"): no pin is over the slew, capacitance or fanout limits. ``slack`` stayed
open on two shift-mode hold endpoints, both scan input ports.

.. list-table::
   :header-rows: 1

   * - Check
     - Fourth pass, run C, vt variant
     - Fifth pass, run A, hold variant
   * - setup, func, SS
     - -92.6 ps, 31 endpoints, 1.36 ns
     - +3.0 ps (``u_receive.u_filter.scan_seq[0]`` to ``u_gaps.g_entry[1].above_first[1]``; the first path in the
       report, ``u_status_crossing.held_status[182]`` under its 1 ns max delay, has +615 ps)
   * - hold, func, SS / TT / FF
     - -0.3 / -6.2 / -11.2 ps
     - +7.0 / +6.5 / +2.1 ps
   * - hold, shift, SS / TT / FF
     - -2.4 / not listed / -14.5 ps
     - -0.3 / +1.0 / -3.6 ps; one endpoint each: ``scan_in[5]`` to
       ``u_transmit.u_store.g_channel[0].g_slice[6].write_slice[3]`` at SS, ``scan_in[7]`` to
       ``u_receive.u_buffer_b.g_slot[2].g_slice[0].slice_word[6]`` at FF
   * - slew, capacitance, fanout
     - 187 pins over the slew limit, worst 722 ps
     - none over
   * - port registers from the mean arrival; clock pin slew
     - pass; 50.9 ps
     - pass, 32.5 ps at worst; 27.7 ps
   * - static IR drop
     - 2.73%
     - 2.71%
   * - cell area, wire length, power (workload)
     - 10,077 um2, 1,049 mm, 185.7 mW
     - 9,692 um2, 911 mm, 181.2 mW

The shift-mode port misses: ``scan_in[7]`` reaches its first flop through a hold buffer and the port buffer in 42 ps
at FF, against an input delay of 0 at the mean scan_clk register (267 ps) and a capture clock at 301 ps with 10 ps
of hold uncertainty. The hold ECO's shift repair (flow/shift_hold_repair.tcl) times the paths between registers only:
it sets up ``scan_clk`` inside the func constraints, where each scan input keeps its func budget against ``clk``.

Own checks: scan shift simulation PASS (8 chains, 1,560 cycles), four-state reset simulation PASS, design figures
PASS (hold buffers 7.23% of the cell area, SLVT 10.30% of cells, 53.0% at the start, outline 1.1995), clock report
FAIL:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion
     - Skew
     - Registers alone
   * - ``clk``, SS
     - 443.2 (fourth pass 533.5)
     - 96.9 (108.0)
     - 381.1-443.2
   * - ``clk``, TT
     - 357.9 (444.2)
     - 82.2 (92.5)
     - see runs/clock_report.rst
   * - ``clk``, FF
     - 314.2, met (409.6)
     - 76.6, met (108.3)
     - see runs/clock_report.rst
   * - ``ring_clk``, SS / TT / FF
     - 433.2 / 320.1 / 254.7
     - 17.4 / 16.3 / 16.0
     -
   * - ``scan_clk`` in shift, SS / TT / FF
     - 495.1 / 394.1 / 341.3
     - 96.9 / 82.2 / 76.6
     -

At SS the registers spread 62 ps (381.1 to 443.2); the macro clock pins lead the mean of their registers by 16 to 61
ps (plan 40), and the earliest, store bank 0's low macro at 346.3 ps, sets the skew. The figures are from the clock
report on sign-off's extraction (runs/clock_report.rst, generated by ``make clock-report``).

Not run
-------

- A full rebuild from a clean checkout (``make signoff``), which would also run the tree stage and the routing stage
  in the build folder rather than in a trial area.
- ``make views-compare``.
- The 12 ps gap between the repair's SPEF reading of the routing stage's routes and the session's own estimate was
  not traced.
- The tree stage's own global route still uses the platform's M6 setting; its balance is planned again at the routing
  stage.

Run B: the scan input ports
---------------------------

The hold ECO was run again on the same Vt swap stage's design with a last step for the scan input ports in the shift
mode: ``scan_clk`` is set up inside the func constraints as in flow/shift_hold_repair.tcl, each scan input gets the
shift budget (-min 0 at the register nearest the mean ``scan_clk`` arrival) beside its func one, and hold is repaired
to 3 ps. Its first trial chose the reference register with ``scan_en`` free, over all 10,450 clock pins; the shift
constraints hold ``scan_en`` at 1, where the 7,792 registers behind the clock gates get no rising edge, so sign-off
takes the mean over the others. That trial read the worst port at +3.0 ps, repaired three other endpoints and left
both ports; it was stopped in its detailed routing. With the reference chosen with ``scan_en`` held, the step read
-3.72 ps (sign-off had read -3.6 ps) and placed 5 buffers; the func and register steps placed the same 10 as in run
A. 62 nets were routed again; detailed routing ended with no marker.

``make eco-hold``, ``make views-commit`` and ``make signoff SIGNOFF_ARGS=--record``, with the ``electrical`` and
``slack`` rows taken out of signoff/pending before the run: **SIGNOFF PASS, 29 checks passed** (not applicable:
frozen, antenna, levels, faults, record).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run A
     - Run B
   * - setup, func, SS / TT / FF
     - +3.0 / +194.7 / +283.4
     - +3.0 / +194.7 / +283.4
   * - hold, func, SS / TT / FF
     - +7.0 / +6.5 / +2.1
     - +17.1 / +10.8 / +2.1
   * - hold, shift, SS / TT / FF
     - -0.3 / +1.0 / -3.6
     - +7.3 / +7.3 / +0.4
   * - cell area, placed cells
     - 9,692.3 um2, 64,724
     - 9,692.7 um2, 64,729
   * - wire length, vias, router markers
     - 911,478 um, 661,677, 0
     - 911,478 um, 661,680, 0
   * - static IR drop, power
     - 2.71%, 181.2 mW
     - 2.71%, 181.2 mW

The worst hold endpoint is now a functional input port in the shift mode at FF, ``rail_b_rx_data[252]`` to
``u_receive.u_rail_b.pin_data[252]``, with 0.4 ps to spare: the shift constraints give the functional ports the same
budget against ``scan_clk`` as the scan inputs, and the hold ECO sets that budget on the scan inputs only.

Own checks of run B: scan shift simulation PASS (8 chains, 1,560 cycles), four-state reset simulation PASS, design
figures PASS (hold buffers 7.23% of the cell area, SLVT 10.30% of cells), clock report FAIL with the same figures as
run A (443.2 / 357.9 / 314.2 ps insertion and 96.9 / 82.2 / 76.6 ps skew at SS / TT / FF): the five hold buffers did
not move the tree. runs/clock_report.rst, runs/signoff.csv and views/ are run B's.

Picture: runs/pictures/fifth_full_pass.png, the routed DEF of the base variant (the later variants differ in cell
flavours and 15 hold buffers).
