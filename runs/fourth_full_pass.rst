Fourth full pass
================

The fourth pass through the back end, from the tree stage database of the third pass (flow at commit 0b8762d to the
tree, unchanged since), with three versions of the routing stage. Each was routed to the end; the last was signed
off. All figures in ps; SS is the slow corner with the late derate, FF the fast one with the early derate.

.. list-table::
   :header-rows: 1

   * - Run
     - Routing stage
     - Threads at global routing
   * - A (flow at 89f0630)
     - shift hold repair, balance again after the repair, second repair
     - 8
   * - B (work tree between 89f0630 and db16d8d)
     - as A, and only new and resized cells legalised
     - 4 (a trial area beside run A)
   * - C (flow at db16d8d)
     - as B, and the repair removes no buffer and swaps no pins
     - 4 (a trial area beside run B)

Detailed routing and the final stages ran at 8 threads in every run. The flow pins 8 threads; runs B and C ran their
global routing stage at 4 in a trial area (``make -C $FLOW_HOME ... WORK_HOME=... NUM_CORES=4 do-5_1_grt``, with the
settings of mk/grt.mk) so that they could run beside run A, and a rebuild at 8 threads may differ from them.

What changed
------------

- Hold in the shift mode (flow/shift_hold_repair.tcl, design review C13). The shift SDC cannot be read on top of the
  func one: the read stops at its first port delay, "scan_in[7] already has an input delay with a reference pin,
  which OpenSTA can't replace or unset" (tried in a scratch session on the tree stage database). The stage instead
  creates ``scan_clk`` inside the func constraints, holds it asynchronous to ``clk`` and ``ring_clk``, holds
  ``test_mode`` at 1 and leaves ``scan_en`` free, repairs hold, then deletes ``scan_clk`` and holds ``test_mode`` at 0
  again. In the scratch session the constraints written before and after were the same line for line (6,293 lines;
  only the time stamp differed).
- Balance after the repair (flow/global_route_post.tcl): the tree is measured again on the repaired design's routes,
  up to three more rounds against the same targets change the branches that moved by more than half a delay buffer,
  and the repair runs once more.
- Held placement (run B on, design review C14): the balance rounds and the repair legalise only new and resized cells
  (``eco_legalise``, flow/eco_route.tcl), each with a free site on both sides; every other cell is held.
- No buffer removal or pin swap in the repair (run C, mk/grt.mk, design review C15).

Global routing stage
--------------------

The balance before the repair gave the same tree in all three runs (core registers SS 483.0 to 549.2 ps, FF 292.0 to
370.1 ps in run A; 483.0 to 549.2 and 292.1 to 365.9 with held placement). Then, on the stage's routes:

.. list-table::
   :header-rows: 1

   * - Step
     - Run A
     - Run B
     - Run C
   * - first repair: hold buffers (func, shift), design-rule buffers
     - 7,903, 824, 284
     - 7,842, 850, 284
     - 7,843, 850, 285
   * - legalisation after it
     - whole design: 9,812 um of movement, up to 19.4 um
     - 13,172 cells, 55,528 held
     - 13,207 cells, 55,505 held
   * - after the first repair: setup / hold
     - -420.8 / -51.0
     - -511.6 / -12.5
     - -251.3 / -12.4
   * - tree after the first repair, core SS / FF
     - 481.3-583.6 / 292.0-375.4
     - 483.0-549.2 / 292.1-365.9
     - 483.0-549.2 / 292.1-365.9
   * - balance rounds after the repair
     - 523, 85 and 10 delay buffers: 450.6-554.2 / 292.2-370.6
     - 2 each round (one pair taken out and put back), tree unchanged
     - as run B
   * - second repair: hold buffers (func, shift)
     - 897, 57
     - 128, 4
     - 114, 3
   * - after the second repair: setup / hold
     - -172.1 / -18.6
     - -420.3 / +8.3
     - -181.9 / -11.2
   * - tree after the second repair, core SS / FF
     - 461.6-567.9 / 291.8-376.1
     - 483.0-549.2 / 292.1-365.9
     - 483.0-549.2 / 292.1-365.9

The shift hold repair found 265 endpoints at -59.4 ps in run A's first repair and left them at +10.0 ps.

In run A the whole-design legalisation after the repair moved registers and tree cells, and the incremental route
drew their clock nets again: the latest register moved from 549 to 584 ps at SS before the balance rounds, and from
554 to 568 ps over the second repair. With held placement (runs B and C) the tree did not move at all through either
repair, and the balance rounds after the repair found nothing to do.

Each setup repair ended at +0.1 to +0.6 ps on its own parasitics (global-route SPEF for unchanged nets, placement
estimates for changed ones), and the routes after it read far worse. In run B the second repair went from -507.8 to
+0.5 ps and the routes read -420.3 ps. Run C skipped buffer removal and pin swaps, the two moves that can leave a net
with a parasitic network that no longer fits its pins: -251.3 ps after the first repair and -181.9 ps after the
second. That is still 182 ps from what the repair saw; the cause of the rest was not traced in this pass. A full
global route of run B's database in a scratch session put the worst setup paths on the rail frame CRC
(``u_transmit.u_framer.u_rail_b.tx_crc[20]``, -291.7 ps), as in the third pass.

Routed designs
--------------

Each run's routed design was extracted with flow/eco_extract.tcl (OpenRCX, the platform's rules and cut resistances)
and its tree measured with flow/eco_clock_measure.tcl, one corner a session; timing is the flow's final report
(6_timing_by_corner.rpt). Detailed routing ended with no violation in every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (base)
     - Run A
     - Run B
     - Run C
   * - setup at SS, routed
     - -183.3
     - -182.8
     - -380.9
     - -178.9
   * - hold at SS / FF, routed
     - -55.9 / -83.4
     - -16.2 / -17.0
     - -3.1 / -18.7
     - -0.1 / -11.2
   * - core registers SS, routed
     - 448.5-591.0 (clock report)
     - 447.9-557.5
     - 446.6-537.7
     - 451.4-533.5
   * - core registers FF, routed
     - 313.4-440.5 (clock report)
     - 318.1-414.9
     - 315.0-406.4
     - 316.9-409.6
   * - core skew with the macro pins, SS / FF
     - 169.1 / 132.0 (clock report)
     - 140.4 / 104.8
     - 116.6 / 99.7
     - 108.0 / 108.3

Run A's Vt swap stage: 1,074 swaps, setup -182.8 to -107.9 ps at SS (the third pass reached -56.2 ps with 1,152).

With held placement the routed tree kept most of the balance: in run C the core registers span 82 ps at SS and 93 ps
at FF, against 66 and 74 ps on the global route, and the latest register came 16 ps earlier at SS (533.5 against
549.2). The detailed routes are still not the global ones at FF: there the registers come out up to 44 ps later than
the global-route estimate. With the macro clock pins, which lead their registers by design, the spread is 108 ps at
both corners. The third pass's figures in the table are from the clock report on sign-off's extraction, the others
from flow/eco_clock_measure.tcl on the ECO extraction (min and max over the sink lines of its tree file); on the
second pass the two extractions agreed net for net (runs/clock_balance_eco.rst).

Run C's routed design was the best of the three (setup TNS -17,022 ps against -40,456 in run A, hold at SS met to
0.1 ps), so its results were copied from the trial area into the build folder, with the stamps of the routing,
detailed routing and final stages written for their content (the flow's 4_cts.odb in both areas was the same file),
and the Vt swap stage, the views and sign-off ran on them with ``make``.

Sign-off of run C
-----------------

``make eco-vt`` (653 Vt swaps; "Vt swap ECO: 653 cells swapped, 72594 routed nets, 0 of them without a wire
after"; setup -178.9 to -92.6 ps at SS in the flow's final report), ``make views-commit SIGNOFF_VARIANT=vt`` and
``make signoff SIGNOFF_ARGS=--record``. Verdict SIGNOFF FAIL, 26 checks passed: slack and electrical open, and
``clocks`` failed only because its pending row no longer covered a miss ("nothing fails under the pending row
bohinj_lfs:clocks: remove the row"). Every item of ``clocks`` passed, port registers and clock pin slew included; the
row is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass, vt variant
     - Fourth pass, run C, vt variant
   * - setup, func, SS
     - -56.2 ps, 129 endpoints, 2.26 ns
     - -92.6 ps, 31 endpoints, 1.36 ns
   * - hold, func, FF / TT / SS
     - -83.4 (287 endpoints) / not listed / -52.0
     - -11.2 (66 endpoints, 0.21 ns) / -6.2 / -0.3
   * - hold, shift, FF / SS
     - not listed / -59.1 (189 endpoints)
     - -14.5 (93 endpoints) / -2.4 (6); output hold on ring_out_addr -5.3 at FF (21 ports)
   * - port registers from the mean arrival
     - 1 of 2,227 over, 85 ps
     - pass
   * - slew, SS
     - 495 pins, worst 858 ps
     - 187 pins, worst 722 ps
   * - clock insertion / skew at SS, extracted (clock report)
     - 591.0 / 169.1
     - 533.5 / 108.0
   * - clock insertion / skew at FF
     - 440.5 / 132.0
     - 409.6 / 108.3
   * - hold buffers (design figures)
     - 8.53% of cell area
     - 9.17% (12,674 cells)

Own checks: scan shift simulation PASS (8 chains, 1,560 cycles), four-state reset simulation PASS, design figures
PASS (hold buffers 9.17%, SLVT 10.74% of cells), clock report FAIL (insertion 533.5, 444.2 and 409.6 ps; skew
108.0, 92.5 and 108.3 ps; in shift 584.5 ps and up to 125.3 ps).

The worst setup path runs from the core reset synchronizer (clock at 472 ps) through some 950 ps of fan-out buffers
and an OR3 to the enable of a store read gate, whose own clock arrives at 391 ps, since a gate sits one level above
its registers:

.. code-block:: text

   Startpoint: u_core_reset_sync.second_stage_n$_DFF_PN0_
   Endpoint: u_transmit.u_store.g_channel[1].g_slice[5].u_read_gate.u_icg_clone_273
     472.35 ^ u_core_reset_sync.second_stage_n$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_SL)
     ...
    1056.98 v place14308/Y (BUFx10_ASAP7_75t_SL)
    1351.81 v wire19982/Y (BUFx24_ASAP7_75t_SL)
    1466.29 v u_transmit.u_store.g_channel[1].g_slice[5].u_read_gate.u_icg_clone_273/ENA (ICGx5_ASAP7_75t_SL)
    1391.34 ^ .../u_icg_clone_273/CLK (capture)
      -92.60   slack (VIOLATED)

The worst hold path at FF is a scan step between store read slices (``read_slice[10]`` to ``read_slice[4]/SI``,
-11.2 ps). The slew misses sit on long nets from small drivers: a BUFx4 placement buffer on a 94 um net
(``_61206_/C``, 722 ps), a store read register on a 74 um net, a BUFx24 wire buffer on the SE pins of 18 clock gates
over 83 x 58 um.

The worst slew net, ``net16416`` (4 pins in a box of 94 x 2 um), has 365 um of routing on M2 to M7 with 118 vias in
the routed DEF, and its guides in 5_1_grt.odb already hold 377 um: the global route detoured it four times over its
span, and the detailed router followed. The store read register's net ``_09267_`` (74 um span) has 253 um of routes,
``net32912`` (74 um span) 308 um. Whether the repair at global routing saw these nets with their detours, or timed
them on placement estimates before the last incremental route drew the detours, was not traced; no design-rule check
runs after that last route.

Not run
-------

- A rebuild of the routing stage at the flow's 8 threads (runs B and C ran it at 4).
- ``make views-compare``.
- Why the setup repair at global routing still reads 182 ps better than the routes after it in run C.

Picture: runs/pictures/fourth_full_pass.png, the routed DEF of run C's base variant (the vt variant differs only in
cell flavours).
