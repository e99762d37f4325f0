Clock balance on the routed design
==================================

The second full pass balanced the core tree on global-route parasitics, and the routed and extracted tree came out
197.5 ps wide at SS and 197.2 ps at FF, with 680.3 ps of insertion at SS (runs/clock_report.rst). This record covers
the ECO stage that balances the tree again on the routed design's own extraction, and its two trials on the second
pass's database. Both trials ran on 6 threads with a plan made from sign-off's extraction of that database. The
release run makes its plan from the stage's own extraction (flow/eco_extract.tcl), which gave the same file as
sign-off's to within two bytes and the same total capacitance on every net compared.

Cause
-----

The worst register's clock path in the second pass's database, at SS, arrival at each cell's input (ps):

.. code-block:: text

   clock_tree_0      BUFx24   (  2.3,   2.7)   24.5   root quarter buffer
   clock_delay_16    BUFx2    (  4.6,   2.2)   48.9   first of twelve delay buffers at the root
   clock_tree_1      BUFx24   (  3.0,   2.2)  294.8   after the twelve
   clock_tree_2      BUFx24   ( 68.6,  58.6)  336.0
   clock_tree_18     BUFx24   (107.9,  80.5)  439.1   122 um branch
   clock_tree_20     BUFx24   (107.9,  97.5)  489.0
   clock_delay_1384  BUFx2    ( 69.1, 101.0)  598.7   166 um net with 20 loads
   u_read_gate ICG   ICGx4    ( 69.1, 101.2)  648.3

The balance of flow/post_cts.tcl padded each quarter at the root with 6 to 12 delay buffers (some 120 to 270 ps at
SS), chosen on global-route parasitics at SS. Once routed, the store quarter behind twelve of them carried the latest
registers. Removing pads where the routed tree is late, and adding them where it is early, needs the routed arrivals,
at more than one corner, because a delay buffer scales by 1.76 between SS and FF and a wire-dominated branch by about
1.36.

A second cause was found during this work. flow/config.mk names the fitted layer table (flow/set_rc.tcl) in
``SET_RC_TCL``, which this ORFS release does not read. Every stage sourced the platform's setRC.tcl (for example line
35 of the tree stage's log), so the tree was balanced on global-route parasitics with the platform's table, not the
fitted one that runs/clock_path.rst derived. ``LAYER_PARASITICS_FILE`` is the variable that ORFS reads. The fix
changes every stage from placement on and is left for the next full pass. The placement trial of runs/rail_pins.rst
found it.

The ECO stage
-------------

- flow/eco_extract.tcl extracts the routed database with OpenRCX, the platform's rules and the platform's cut
  resistances.
- flow/eco_clock_measure.tcl writes the clock tree with the arrival at every tree cell and clock pin, in the func
  mode, one corner per session (SS and FF side by side).
- flow/eco_clock_plan.py takes every chain of single-fanout delay buffers out, which gives each pin its intrinsic
  arrival, and pads each edge again from the roots down. Each edge gets the count that brings the latest register
  below it nearest the target at both corners together (the least of the larger error). Macro clock pins aim 40 ps
  ahead of their registers' planned mean, with the FF error weighted four times, and move up their branch to an
  earlier tree net where the lead cannot be met. The ring tree aims at the core target with the FF error weighted
  twice.
- flow/eco_clock.tcl applies the edits, legalises only the new cells, and routes the changed nets.

The plan on the second pass's database:

.. code-block:: text

   SS: delay buffer 27.7 ps (median); measured insertion 680.3 ps, skew 197.5 ps; planned insertion 623.2 ps,
       skew 164.3 ps (registers only 99.4 ps), target 531.8 ps
   FF: delay buffer 15.8 ps (median); measured insertion 499.7 ps, skew 214.4 ps; planned insertion 426.6 ps,
       skew 108.6 ps (registers only 77.9 ps), target 418.7 ps
     core_clk SS: 9903 registers, measured 486.9 to 680.3 ps, planned 523.8 to 596.6 ps
     core_clk FF: 9903 registers, measured 308.1 to 499.7 ps, planned 353.5 to 426.6 ps
   delay buffers: 1402 in the tree, 463 to remove, 929 to add, 1868 after
   macro pins: 24, offsets planned from SS -103.1 to -35.5 ps, FF -47.5 to -32.4 ps

The planned spread of the core registers, 73 ps at both corners, is what delay buffers can do against wire-dominated
branches at two corners at once. The ring tree lands 60 to 90 ps after the core at SS and 20 to 70 ps before it at FF
in this plan (shift-mode steps between them were not timed in the trials).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Result
   * - 1: edits, incremental global route of the changed nets only, detailed route
     - 1,722 markers after the first pass, 131 after the second; then DRT-1231 ("Pin
       u_receive.u_buffer_a.g_slot[3].g_slice[1].slice_word[0]$_DFF_P_/D does not have access point", a flop that
       no edit touched, with four new delay buffers in the rows above and below). The fallback routed every signal
       net again and stopped after 64 passes with 131 markers (71 shorts, mostly M2; 75 of the markers on new delay
       buffer nets).
     - Own extraction and measurement of the result: insertion 588.8 ps at SS and 402.9 ps at FF (680.3 and
       499.7 before); core registers 396.6 to 585.0 ps at SS and 267.2 to 402.9 ps at FF (188 and 136 ps wide). The
       store quarter came out up to 141 ps earlier than planned: its trunk nets were drawn again, and the stage
       from clock_tree_2 to clock_tree_18 went from 103 to 55 ps at SS (the release run below shows the same
       without a full reroute).
   * - 2: as 1, with a free site beside each new cell and a retry on the failing cell's nets
     - 1,562 markers after the first pass, 116 after the second, then DRT-1231 on the same pin; the retry began and
       was stopped to free memory for the release run.
     - not measured

The incremental global route in both trials started from a loaded database, which holds guides but no global routes,
and took 4 seconds. A full global route on that database found no net to route ("Routed nets: 0"), because the
router leaves every net with wires out of its demand, so the new nets were routed into tiles whose use it did not
see. The stages now work as follows (flow/eco_route.tcl):

- The clock stage routes its changes incrementally and stops the detailed router after its first passes, which draw
  the changed nets well enough for the extraction that the repair stage reads. Its markers are not cleared there.
- The repair stage repairs setup and hold on that extraction, then clears the wires of every signal net and routes
  the design as the flow's own stages do: pin access, a full global route with the flow's layers and arguments, and
  detailed routing to the end.

The release run (runs/release_1_0.rst) ran this arrangement on the same database, with the same plan. Its clock stage
left 1,562 markers after the first pass and 116 after the second, for the repair stage's full route to clear. Measured
on the stage's extraction:

.. list-table::
   :header-rows: 1

   * - At SS / FF (ps)
     - Before
     - Planned
     - After the clock stage
   * - Insertion
     - 680.3 / 499.7
     - 623.2 / 426.6
     - 593.8 / 411.3
   * - Core registers, earliest to latest
     - 486.9-680.3 / 308.1-499.7
     - 523.8-596.6 / 353.5-426.6
     - 393.3-584.0 / 264.4-411.3
   * - Ring registers
     - 498.3-512.4 / 285.3-296.0
     - 609.1-623.2 / 348.7-359.4
     - 579.7-593.8 / 330.0-340.6

Insertion fell by 87 ps at SS and 88 ps at FF, and the FF spread of the core registers from 191 to 147 ps, but the SS
spread stayed at 191 ps. The plan missed on the store quarter, whose registers came up to 110 ps earlier than
planned. Its trunk nets were rerouted, because a macro clock moved onto them or a load of theirs changed, and came out
far faster than the flow had drawn them (SS, from the input of one buffer to the next):

.. list-table::
   :header-rows: 1

   * - Stage
     - Second pass
     - After the clock stage
   * - clock_tree_2 to clock_tree_18 (net of 142 um)
     - 103.1
     - 52.9
   * - clock_tree_18 to clock_tree_20 (50 um)
     - 49.9
     - 39.3
   * - clock_tree_20 to the store read gate (167 um, 20 loads)
     - 109.7 (to the delay buffer in front of the gate)
     - 61.5

The flow's own routing of the tree's trunks is thus some 40 to 50 ps a stage slower than the same nets routed alone.
That is a larger lever on insertion and skew than any delay buffer, and the next pass should route the clock nets
first, or give them priority in global routing, and compare. A second balance round on the balanced design plans the
core registers within 76 ps at SS and 78 ps at FF (1,012 delay buffers out, 584 in), but it would again move 12 macro
clocks onto trunk nets, and the plan takes those nets' delays as measured. The macro clocks should move only after the
trunks are routed as they will stay. The round was not run, for lack of time before the release.

The repair stage then repaired setup on that extraction (from -208.3 to +0.01 ps at SS, 445 cells resized, 301 of them
by Vt) and hold until its iteration bound (4,842 endpoints, 858 buffers, worst -131.2 to -107.5 ps, total -134.9 to
-37.0 ns), cleared every signal wire and routed the design again: 0 markers after the detailed router's last pass.
The flow's final report of the eco variant, and our own measurement on its extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed design (base variant)
     - After the ECO stages (eco variant)
   * - Setup WNS / TNS at SS (ps)
     - -84.0 / -8,409
     - -288.0 / -27,346
   * - Hold WNS / TNS at FF (ps)
     - -133.1 / -134,914
     - -108.7 / -34,851
   * - Insertion at SS / FF (ps)
     - 680.3 / 499.7
     - 604.9 / 414.4
   * - Core registers, earliest to latest, SS / FF (ps)
     - 486.9-680.3 / 308.1-499.7
     - 453.0-604.1 / 307.6-414.4

The full reroute drew the trunks once more, so the clock under the repaired paths moved again, and setup came out
204 ps worse than before the ECO stages while hold improved. The eco variant is therefore not released, and
``make signoff`` judges the base variant again. The ECO stages need an incremental detailed route that clears its
markers (or the tree routed first and kept), so that what is measured is what stays.

What was not run
----------------

- Neither trial reached a clean route, so neither was judged by sign-off.
- The eco variant of the release run was not judged by sign-off either: its sign-off run was stopped once the flow's
  final report showed setup at -288 ps, and the base variant was signed off instead. Its figures above are the flow's
  report (the same timer and corners as sign-off, which agreed to 0.1 ps on the base variant) and our own measurement.
- Hold in the shift mode was not repaired or timed in the ECO stages.
