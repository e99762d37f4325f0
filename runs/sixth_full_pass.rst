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
session had to land before the run ended, so this record stops where the run stood.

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

The hold ECO, which repairs the -9.6 ps at FF in both modes, started after it and had not ended when the session
landed, so the run ended with it.


Verdicts
--------

No sign-off run has judged this layout yet. The function checks ran in the CI trial of commit 30914f7 on the present
RTL (``.ci/run`` on a clean clone with an empty ``HOME``, exit 0): design, bench (17 of 17 items, the 12 runs at
256 Gb/s), coverage (99.5% of lines, 99.0% of branches) and mutants (30 of 30, 19 of 20 in control logic) passed,
with the reset structure run and its self-test, the placement, the floorplan check and its bad case, and
``signoff run --early``. ``signoff run --only faults`` passed 3 of 3 on the tree of commit 30914f7 (277 s): each patch of tests/cases put back
one mend in a copy, and its bench run failed.

Figures
-------

Only the flow's own figures exist so far, above: setup met at SS (0.0 ps WNS, no TNS) and hold -9.6 ps at FF on the
``vt`` variant, before the hold ECO. The sign-off figures,
the clock report and the design figures of this layout are still to come.

What failed or was not checked
------------------------------

- The hold ECO, the hand-off views, ``make signoff SIGNOFF_ARGS=--record`` and the own checks on
  this layout. views/, runs/signoff.csv and runs/clock_report.rst stay release 2.0's until then.
- The four-state reset simulation of the new RTL ran on a flattened RTL netlist (Yosys) with empty cell models, not
  on a final netlist: it failed at the 8-cycle ``rst_n`` minimum and passed at 16 and 32 cycles, and from random
  state.
- The bench built at ``EB_DEPTH`` 2 (by hand) fails the ``loss`` run on the present RTL, untraced.
