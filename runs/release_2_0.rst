Release 2.0
===========

Release 2.0 is the design of the fifth full pass, the flow's ``hold`` variant, built by one ``make signoff`` from a
clean checkout of commit 86d1280 on an empty build folder. The sign-off run ends **SIGNOFF PASS**, 29 checks passed.
Of the project's own checks, the scan shift simulation, the reset simulation and the design figures pass; the clock
report fails on insertion at SS and TT and on skew at SS and TT, the two targets that stay open in
``signoff/pending``.

What was run
------------

- A clone of main at commit 86d1280 in a folder beside the locked limits, with ``build`` linked to an empty folder,
  ran ``make signoff SIGNOFF_ARGS=--record`` with an empty ``HOME`` and only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``
  and ``PYTHON_EXE`` set, at the flow's 8 threads. It started at 21:51:40 and ended at 01:03:05 (3 h 11 min), with
  make's exit status 2, because the own checks fail on the clock report.
- Stage times from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis, floorplan, scan
     - about 3 min
     - under 1 GB
   * - global placement, resizing, detailed placement
     - 11:26, 1:49, 1:48
     - 1.5 GB
   * - tree stage
     - 17:46
     - 2.6 GB
   * - routing stage (global route, balance, repair)
     - 15:10
     - 3.8 GB
   * - detailed routing
     - 55:49
     - 33.0 GB
   * - final report and GDS, base variant
     - 6:05 and the GDS
     - 3.4 GB
   * - Vt swap stage (plan, swaps, report, GDS)
     - about 9 min
     -
   * - hold ECO (repair, detailed routing, report, GDS)
     - about 36 min
     - about 34 GB in its detailed routing
   * - views, ``signoff run``, own checks
     - about 34 min (the sign-off run's longest checks about 17 min)
     -

The run repeated the fifth full pass, run B, whose pieces had been built in a kept build folder and a trial area.
Written as DEF, the placed design (sha1 d221d04b), the tree stage's database (7cbe3be8) and the ``hold`` variant's
database (181ae996) equal that pass's, while the database files themselves differ; the Vt swap list is the same 47
swaps; the detailed router's marker counts match at every iteration; the sign-off figures equal that pass's to the
last digit (``--record`` left runs/signoff.csv unchanged); ``rebuilt`` passed on the views committed from that pass,
which name the layout by its DEF's hash; and the clock report differs from that pass's only in the date of the
database in its first line.

That run's last sign-off lines::

    figures: bench_throughput_gbps=256 bench_cycles=22075 synth_cells=45763 die_area_um2=60531 core_area_um2=58416
    cell_area_um2=9692.7 wire_length_um=9.1148e+05 power_mw=181.19 period_ns=1 setup_slack_ns=0.002977
    hold_slack_ns=0.000392 timed_endpoints=52181 exceptions=17 excepted_endpoints=1674 max_delays_ns=15
    SIGNOFF PASS bohinj_lfs: 29 passed; not applicable: frozen, antenna, levels, faults, record

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Checks
     - Verdict
   * - lock, rebuilt, design, size, placement, structure, bench, grid, equiv, crossings, macros, coverage, parasitics,
       electrical, slack, corners, lvs, mutants, gatesim, routing, power, drc, ir, rtl, clocks, exceptions,
       constrained, sdc, goals
     - pass
   * - frozen, antenna, levels, faults, record
     - not applicable (nothing frozen, no antenna rules in the kit, no hardened macro, no fault listed, figures
       written to runs/signoff.csv)
   * - own checks: scan shift simulation, reset simulation, design figures
     - pass: 8 chains of 1,302 or 1,303 flops flushed in 1,560 cycles; no control output unknown after reset; hold
       buffers 7.23% of the cell area (9,617 buffers, 701.1 um2), SLVT 10.30% of cells, 53.00% utilization at the
       start, outline 1.1995
   * - own check: clock report
     - fail, below

The mutant that survives is number 94, ``'!ring_reset' stuck at 1`` in the hold logic of the configuration
crossing; the ``mutants`` check passes with it (95% of the control mutants killed by the design's own bench).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, SS
     - +3.0 ps
   * - hold, func, SS / FF
     - +17.1 / +2.1 ps
   * - hold, shift, FF
     - +0.4 ps (``rail_b_rx_data[252]`` to its port register)
   * - slew, capacitance, fanout
     - no pin over a limit
   * - port registers from the mean arrival; clock pin slew at TT
     - 32.5 ps at worst (limit 50 ps for ``clk``); 27.7 ps (limit 60 ps)
   * - static IR drop
     - 2.46% on ``VDD``, 2.71% on ``VSS`` (at bitmap bank 1)
   * - cell area, wire length, power (workload)
     - 9,692.7 um2, 911 mm, 181.2 mW

Worst setup path, func at SS (sign-off's report, shortened)::

    Startpoint: u_receive.u_filter.scan_seq[0]$_DFF_P_ (clocked by clk)
    Endpoint: u_receive.u_filter.u_gaps.g_entry[1].above_first[1]$_DFFE_PP_ (clocked by clk)
                                            1.3335   data arrival time
                                 -0.0300    1.3333   clock uncertainty
                                 -0.0264    1.3365   library setup time
                                            0.0030   slack (MET)

Worst hold path, func at FF::

    Startpoint: u_receive.u_filter.g_out_rail[0].g_out[7].out_slice[8]$_DFF_P_ (clocked by clk)
    Endpoint: u_receive.u_filter.g_out_rail[1].g_out[7].out_slice[11]$_DFF_P_ (clocked by clk)
                                            0.2874   data arrival time
                                  0.0100    0.2917   clock uncertainty
                                  0.0058    0.2853   library hold time
                                            0.0021   slack (MET)

Worst hold path, shift at FF::

    Startpoint: rail_b_rx_data[252] (input port clocked by scan_clk)
    Endpoint: u_receive.u_rail_b.pin_data[252]$_DFF_P_ (clocked by scan_clk)
                                  0.0000    0.2673 v input external delay
                                            0.3096   data arrival time
                                  0.0100    0.3086   clock uncertainty
                                            0.0004   slack (MET)

Misses
------

The clock report (runs/clock_report.rst, from this run), over registers and macro clock pins, limits 350 ps of
insertion and 80 ps of skew:

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Insertion SS / TT / FF
     - Skew SS / TT / FF
   * - func, ``clk``
     - 443.2 / 357.9 / 314.2
     - 96.9 / 82.2 / 76.6
   * - func, ``ring_clk``
     - 433.2 / 320.1 / 254.7
     - 17.4 / 16.3 / 16.0
   * - shift, ``scan_clk``
     - 495.1 / 394.1 / 341.3
     - 96.9 / 82.2 / 76.6

The cause is in runs/clock_path.rst (fifth full pass): the far registers sit twelve stages from the pin, the latest
register without a delay buffer arrives at 426.0 ps at SS, and the balance's steps of one delay buffer put the padded
branches up to 17 ps later; the earliest macro clock pin (346.3 ps) sets the skew. A skew ECO on this design, made
after this commit, is recorded in runs/clock_tree.rst and is not part of the release.

Not run or not checked
----------------------

- ``make views-compare`` ran on the fifth pass's database, whose layout this run repeats, and not on this run's.
- The hold ECO's log names the reference register of the scan inputs' shift budget by the timer's object handle, not
  by its name, so that line differs between the two builds; the layouts are equal.

The layout picture is runs/pictures/release_2_0.png, from this run's ``hold`` variant DEF.
