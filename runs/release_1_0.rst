Release 1.0
===========

Release 1.0 is the routed design of the flow's base variant, built from a clean checkout on a fresh build folder. The
block is **not signed off**. The sign-off run ends SIGNOFF OPEN (25 checks pass, and slack, clocks and electrical are
open), and every miss is listed below and in ``signoff/pending``.

What was run
------------

- A clean clone of main at commit 8bf80df, with ``build`` linked to an empty folder, ran ``make signoff`` on 8
  threads, at that time for the eco variant. Two commits that change only the ECO stages and the records (2bc92ed and
  9f8ba2e) were pulled into the checkout while the run was in its global-route stage and its final report, before any
  ECO stage began. The make that was running had read the makefiles of 8bf80df, whose ECO rules differ from the later
  ones only in their stamp lists.
- Synthesis through the routed design repeated the second full pass: the tree stage's database has the same size,
  the ECO plan made from the routed design is identical line for line, and the flow's final report gives the same
  slacks (setup -84.0 ps at SS, hold -133.1 ps at FF). The database files are not identical byte for byte.
- The ECO stages ran to their GDS. Their final report showed setup at -288.0 ps at SS, 204 ps worse than the routed
  design, with hold improved to -108.7 ps at FF (runs/clock_balance_eco.rst). The run was stopped while it built the
  views, and commit e2feb01 made the base variant the default again.
- In the same checkout, updated to e2feb01, and the same build folder: ``make views-commit`` (views of the base
  variant's database into ``views/``, so that the ``rebuilt`` check compares this run's views) and then
  ``make signoff SIGNOFF_ARGS=--record``, which rebuilt nothing before the views, ran ``signoff run`` with
  ``--record`` and the project's own checks. runs/signoff.csv and ``views/`` come from that run, and
  runs/clock_report.rst from the own checks run after it (below). The sign-off run took about 16 minutes.

That run's last lines::

    SIGNOFF OPEN bohinj_lfs (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: lock,
    frozen, antenna, levels, faults, record
    signoff: the project's own checks have no make target own-checks, so they did not run

The own checks were skipped because ``make signoff`` probed for their target with a dry run, which runs the clock
report's sub-makes and failed. Commit 2f17be4 finds the target by its rule instead, and ``make own-checks`` was then
run in the same checkout and build folder. The ``lock`` check was not applicable in the clean checkout, which had no
locked copy beside it to compare with; run again with one (``signoff run ... --only lock``) it passed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
   * - lock (with the locked copy), design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
       crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, sdc, constrained,
       exceptions, rebuilt, goals
     - pass
   * - slack, clocks, electrical
     - open, listed in ``signoff/pending``
   * - frozen, antenna, levels, faults, record
     - not applicable (nothing frozen, no antenna rules in the kit, no hardened macro, no fault listed, figures
       written to runs/signoff.csv)
   * - own checks: scan shift simulation, reset simulation, design figures, clock report
     - scan shift simulation, reset simulation and design figures pass (8 chains flushed; hold buffers 0%, SLVT
       12.25%, utilization 53.0% at the start, outline 1.1995); the clock report fails on insertion and skew at
       every corner, as listed below

The sign-off figures equal those of the second full pass to the last digit (runs/signoff.csv, unchanged by
``--record``), and the committed views differ from that pass's only in the database's hash in their headers.

Misses
------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Setup, func at SS
     - -84.0 ps, 422 endpoints (store read registers to the rail B frame CRC)
     - 0
   * - Hold, func at FF / shift at SS
     - -133.1 ps, 2,848 endpoints / -130.0 ps, 1,622 endpoints (not repaired)
     - 0
   * - Output hold, shift at FF
     - -13.6 ps on ``ring_out_addr`` (43 endpoints)
     - 0
   * - Port registers from the mean clock arrival
     - 78 ps at SS, 80 ps at FF
     - 50 ps
   * - Clock pin slew at TT
     - 91.2 ps on 786 pins
     - 60 ps
   * - Data pin slew at SS
     - 375 ps, 59 pins
     - 320 ps
   * - Clock insertion (own check)
     - 680.3 ps at SS, 734.8 ps from ``scan_clk`` in shift
     - 350 ps
   * - Clock skew (own check)
     - 197.5 ps at SS, 197.2 ps at FF
     - 80 ps

The worst setup and hold paths, from sign-off's reports::

    setup func SS  -84.0 ps  u_transmit.u_store.g_channel[1].g_slice[6].read_slice[19]/QN
                             -> u_transmit.u_framer.u_rail_b.tx_crc[22]/D
    hold  func FF -133.1 ps  u_transmit.u_store.g_channel[3].g_slice[6].write_slice[18]/QN
                             -> u_transmit.u_store.g_channel[3].g_slice[5].read_slice[11]/SI
                             launch clock 290.7 ps, capture clock 447.2 ps

What was not run
----------------

- Hold is not repaired in this design. The ECO stages that repair it made setup worse and are not released.
- The fitted layer table is not read by the flow (runs/clock_balance_eco.rst). The fix changes every stage from
  placement on and waits for the next full pass.
- ``make views-compare`` was not run on this database.
