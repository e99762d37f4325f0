Sixth full pass
===============

The sixth full pass is the first layout of the RTL after three mends since the freeze, built from synthesis with the
frozen outline. The mends are in commit 6c25add:

- A replay stalled with no rail enabled kept reading the store, and its reads left on the returning rail ahead of the
  recovery replay's ``tail`` (``lfs_failover``: ``read_issue`` now needs ``tx_ok`` != 0).
- A rail whose monitor was down offered its noise frames to its elastic buffer, so that they took bitmap reads and
  row clears from the rail that carried alone, whose two-entry buffer then dropped frames at ``EB_DEPTH`` 2
  (``lfs_rail_rx``: ``frame_valid`` is now the check stage's valid and the monitor's ``up``).
- The reset synchronizers' outputs, which assert as soon as the pin falls, drove the synchronous resets and load
  enables of both domains untimed. An assertion flop and the subsystem copies (the ring's one reset flop) now stand
  between, so both edges of every reset come from flops of its clock. The core's flops are reset from the third edge
  after ``rst_n`` falls to the fourth after it rises, and the four-state reset simulation of a flattened RTL netlist
  then failed at the 8-cycle minimum: at power-on the ring side's request is reset only at the third ``ring_clk`` edge,
  and the core could capture a random vector. The minimum ``rst_n`` length is now 16 cycles.

Each mend has its test in the bench, failing with the fault put back (the ``[[fault]]`` tables of the sign-off
configuration, patches in tests/cases) and passing without it, and the reset structure has a run of its own
(``make reset-structure``), since the mutant netlists keep no internal names. The flow now sets the die and core
frozen at RTL freeze instead of sizing them from the netlist (commit 2d78cb2), and the floorplan check holds both to
them.

What was run
------------

``make eco-hold`` in /work/main's checkout, on an empty build folder on a newly set-up machine, at the flow's 8
threads, started at 10:33 from the tree that was then committed as 2d78cb2 and 6c25add (the stamps hold the inputs'
content, and later commits touched no stage input). A testbench helper's simulations ran beside global placement, and
a CI trial beside global and detailed routing, so the stage times below are longer than an unshared run's. The
hold ECO ran again later from the kept build folder (section Hold ECO).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis, floorplan, scan swap, pins, grid
     - about 4 min
     - under 1 GB
   * - global placement, resizing, detailed placement
     - 22:54, 4:02, 5:01
     - 1.5 GB
   * - tree stage
     - 1:23:03 (its setup repair alone 49 min)
     - 2.6 GB
   * - routing stage (global route, balance, repair)
     - 34:07
     - 3.8 GB
   * - detailed routing
     - 2:16:29
     - 33.7 GB

Synthesis gave 46,159 cells (45,763 for the RTL before the mends). The floorplan stage reported the frozen core of
265.140 x 220.320 um at 53.0% with the scan flops counted, and the floorplan check passed on the placed design (53.5%
with the tap cells, die and core as frozen). At placement the worst setup path with ideal clocks was -33.7 ps at
SS, from ``u_receive.u_filter.cum[4]`` to the read address of bitmap bank 2.

The tree stage's setup repair started at -176.8 ps on 1,172 endpoints, all at the bitmap macros' read address, write
mask and read enable, and ended at -25.9 ps (TNS -339 ps) after 1,401 resizes, 84 buffers and 40 removals; in release
2.0 the whole stage took 17:46. The path at placement does not pass the new ``up`` term of the rail's frame valid, so
the cause of the longer repair is not traced.

At global routing (wire 1,026 mm, no overflow on any layer, M6 at 26%): func setup -59.4 ps and hold -153.4 ps before
the balance, -20.1 ps and +5.0 ps after the balance and repair (4,311 hold buffers in func, 695 more in shift, where
the worst slack went from -36.8 to +10.0 ps), and -11.2 ps and +9.8 ps after the closing round, with no slew miss.

Detailed routing: 14,419 markers after the 0th pass (fifth pass 14,953), 1,434 after the 1st (1,639), 28 after the
3rd, 23 after the 4th and 5th, 8 after the 7th, 1 after the 9th and 10th, and none after the 11th. The fifth pass
took 14 passes and 51 minutes to reach no marker; here the first pass shared the machine with the CI trial.

The flow's final report of the routed ``base`` variant, on its own extraction (``6_timing_by_corner.rpt``)::

    slow setup wns -37.1 tns -3087.0 hold wns 4.7 tns 0.0
    fast setup wns 212.8 tns 0.0 hold wns -9.6 tns -47.0

The worst setup path is of the family that bound the fifth pass (there +3.0 ps after the Vt swaps)::

    Startpoint: u_receive.u_filter.scan_seq[1]$_DFF_P_
    Endpoint: u_receive.u_filter.u_gaps.oldest_first[4]$_DFFE_PP_
                                    -37.10   slack (VIOLATED)

.. figure:: pictures/sixth_full_pass.png

   The routed ``base`` variant of the sixth full pass, drawn from its DEF: the same floorplan as release 2.0.

The Vt swap stage (``make eco-vt``, on the stage's own extraction) found 244 endpoints below zero and made 62 swaps,
with every wire kept (70,040 routed nets, none without a wire after), and read setup +0.02 ps after them. The flow's
final report of the ``vt`` variant::

    slow setup wns 0.0 tns 0.0 hold wns 4.7 tns 0.0
    fast setup wns 212.8 tns 0.0 hold wns -9.6 tns -47.0

Hold ECO
--------

The hold ECO (``make eco-hold``, on the ``vt`` variant, from the kept build folder) placed 58 hold buffers in func
and 4 more for the scan input ports in shift, which took the worst hold slack on its extraction from -10.85 ps to
+3.14 ps, and cleared the wires of the 89 changed nets that had any. Its detailed routing never finished. In every
attempt the router stopped with DRT-1231, "Pin ... does not have access point", on a pin of a flop that the ECO had
not touched, on a net whose wires it had ripped up near the changes. Pin access on the legalised ECO database (a
trial that stopped before detailed routing) found access points for every pin of every standard cell.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets cleared
     - Where the router stopped
     - Pin
   * - the stage of commit 65c08a7, and round 1 of a version that cleared only the named nets
     - 89
     - about half way through the 0th pass (72 markers)
     - ``u_receive.u_buffer_b.g_slot[0].g_slice[2].slice_word[8]`` SE
   * - round 2 of that version, the pin's net cleared too
     - 90
     - near the end of the 0th pass
     - ``u_receive.u_buffer_b.g_slot[5].g_slice[5].slice_word[33]`` SE
   * - round 3, both nets cleared
     - 91
     - 1st pass (0th pass: 241 markers in 23:31)
     - ``u_transmit.u_store.g_channel[1].g_slice[6].write_slice[14]`` SE
   * - commit a853c45: every net on the SE pin of the scan flop type (532 nets)
     - 610
     - 2nd pass (0th pass: 5,021 markers in 27:38; 1st pass: 500)
     - ``u_receive.u_buffer_a.g_slot[4].g_slice[3].slice_word[32]`` D

The last attempt began from its first round's named pin, which the two earlier first rounds had found identically,
so that round was not run again. Its next round would have cleared every net on a D pin of that flop type, most of
the design, and was stopped: with each round taking 35 to 60 minutes, the session could no longer finish a hold ECO
and its sign-off. The cause of DRT-1231 on untouched pins is not found. Clearing a named net let that net route, and each round then stopped on another pin.
Pin access run on the ``vt`` database in a session of its own gave the first named SE pin one access point, at the
east end of the pin (1,215 nm into the mirrored cell), while the routed wire of its net meets the pin at the west
end, about 220 nm into the cell. The third SE pin, also in a mirrored cell, reads the same; for the second, in an
unmirrored cell, the point and the wire agree. So pin access on a routed database may choose other points than the
routing stage did, and a net that the router rips up is then left with a pin whose only point it cannot use. This
was read on four pins and not tested further.

The sign-off below therefore judges the ``vt`` variant, with the hold misses that the hold ECO was to repair.


Verdicts
--------

``make views-commit SIGNOFF_VARIANT=vt`` wrote the hand-off views of the ``vt`` variant (DEF sha1 7c003bcfaf42), and
``make signoff SIGNOFF_VARIANT=vt SIGNOFF_ARGS=--record`` judged it: SIGNOFF FAIL, 29 checks passed, ``slack`` failed,
and frozen, antenna, levels and record had nothing to judge. ``rebuilt`` passed on the new views, and ``faults`` caught
all three patches. The ``slack`` items that fail are all hold::

    fail hold/func/SS: -0.01183 ns (at least 0), scan_in[6] to u_transmit.u_store.g_channel[1].g_slice[5].read_slice[10]$_DFF_P_/SI; 2 of 25086 endpoints miss
    fail hold/func/FF: -0.009636 ns (at least 0), u_transmit.u_store.g_channel[0].g_slice[0].read_slice[19]$_DFF_P_/QN to u_transmit.u_failover.u_replays.count[11]$_SDFFE_PP0P_/SI; 19 of 25086 endpoints miss
    fail hold/shift/SS: -0.01657 ns (at least 0), scan_in[6] to u_transmit.u_store.g_channel[1].g_slice[5].read_slice[10]$_DFF_P_/SI; 4 of 25085 endpoints miss
    fail hold/shift/FF: -0.011589 ns (at least 0), scan_in[6] to u_transmit.u_store.g_channel[1].g_slice[5].read_slice[10]$_DFF_P_/SI; 66 of 25085 endpoints miss

These are the misses that the hold ECO repairs on its extraction, and they stand in signoff/pending under
``bohinj_lfs:slack:hold/*``. runs/signoff.csv holds this run's figures.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0, hold variant
     - Sixth pass, vt variant
   * - setup, func, SS
     - +3.0 ps
     - +0.0 ps (18 fs)
   * - hold, worst of both modes and three corners
     - +0.4 ps (shift, FF)
     - -16.6 ps (shift, SS); func -11.8 / -7.1 / -9.6 ps at SS / TT / FF
   * - slew, capacitance, fanout
     - none over
     - none over
   * - port registers from the mean arrival; clock pin slew at TT
     - 32.5 ps; 27.7 ps
     - 21.6 ps (FF), 19.8 ps (SS); 24.8 ps
   * - static IR drop, VDD / VSS
     - 2.46% / 2.71%
     - 2.37% / 2.84%
   * - cell area, wire length, power (workload)
     - 9,693 um2, 911 mm, 181.2 mW
     - 9,875 um2, 921 mm, 181.9 mW
   * - cells after synthesis (sign-off ``size``)
     - 45,763
     - 46,139
   * - coverage, mutants
     - 99.2 / 98.6%, 30 of 30 and 19 of 20
     - 99.5 / 99.0% lines / branches, 30 of 30 and 19 of 20

Own checks (``make own-checks`` within ``make signoff``, on the ``vt`` variant): scan shift simulation PASS (8 chains
of 1,303 or 1,304 flops, 1,561 cycles), four-state reset simulation PASS (16 and 32 cycles from the unknown state, 16
cycles from four random states), design figures PASS (hold buffers 7.88% of the cell area, SLVT 10.77% of cells,
53.05% at the start and 56.98% routed, outline 1.1995), clock report FAIL, as in release 2.0:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Insertion SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
   * - ``clk``, func
     - 446.3 / 364.3 / 320.3
     - 110.4 / 88.0 / 76.1
   * - ``ring_clk``, func
     - 433.9 / 319.0 / 252.2
     - 10.4 / 9.3 / 8.9
   * - ``scan_clk``, shift
     - 498.1 / 400.5 / 347.3
     - 110.4 / 88.0 / 76.1

The earliest clock pin at SS is bitmap bank 3's read clock at 335.9 ps, 62.6 ps ahead of its registers' mean (the
plan allows 40), and it sets the skew; release 2.0 read 96.9 ps of skew at SS, set by a store macro at 346.3 ps.

What failed or was not checked
------------------------------

- Hold: the hold ECO did not finish (section Hold ECO), so the judged variant misses hold in both modes at every
  corner, and the layout is not signed off.
- The views are the ``vt`` variant's and carry those hold figures.
- ``make views-compare`` was not run on this database.
