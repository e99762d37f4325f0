Clock tree
==========

These runs decided the structure of the core clock tree. All figures are the ``clk`` arrival at the register clock pins
at SS (0.63 V, 100 C) with 5% late derate, in ps from the ``clk`` pin. Unless a row says otherwise they rest on placement
parasitics with the clock wires estimated at the average of M5 and M6, and no delay buffers for balance. Rows that name
global-route parasitics rest on those. The first two tables ran on the placed netlist from before the link start and
filter fixes (same size and floorplan), the last on the placed netlist of the first full pass.

The limits are 350 ps of insertion and 80 ps of skew. The far registers lie 484 um from the pin along the routing, and
an SLVT buffer stage with its wire costs 35 to 40 ps at SS, so the stage count on the longest path sets the insertion.

Tree builder
------------

The tree builder (``clock_tree_synthesis``) with SLVT buffers, sink clustering and the clock gates' nets listed or
not. Its last level is a star of long wires from one buffer to ten leaf buffers (50 fF, 100 ps), and with balance on
it adds three delay buffers above the root::

     1   19.9  113.3   55.6   57.5 ^ _72140_/Y (AO21x2_ASAP7_75t_SL)
     1   18.0   24.0   51.6  109.2 ^ wire19994/Y (BUFx12f_ASAP7_75t_SL)
     ...
    10   56.6   17.4   29.2  393.5 ^ clkbuf_4_5_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    17   11.2   28.7  123.7  517.2 ^ clkbuf_leaf_7_core_clk_regs/Y (BUFx16f_ASAP7_75t_SL)

.. list-table::
   :header-rows: 1

   * - Trial
     - Minimum
     - Mean
     - Maximum
   * - stock tree from the mux, balance on
     - 426
     - 465
     - 518
   * - our repeaters from the mux to the centroid, tree builder below
     - 384
     - 444
     - 578
   * - the same with the clock gates' nets listed
     - 389
     - 452
     - 511
   * - the same with smaller clusters (12 within 25 um)
     - 383
     - 454
     - 546

Own tree
--------

flow/cts.tcl builds the core tree itself, as the specification's clock plan describes. Each step below fixed the cause
that the worst path showed in the step before.

.. list-table::
   :header-rows: 1

   * - Trial
     - Minimum
     - Mean
     - Maximum
   * - halves, a buffer each, repeaters every 60 um: ten levels on the far path, a store write gate driving 32
       registers spread over 100 um (344 ps slew)
     - 434
     - 497
     - 646
   * - quarters, repeaters every 100 um, spread gates given leaf buffers
     - 363
     - 425
     - 570
   * - spread gates cloned for each local group of their registers
     - 384
     - 412
     - 468
   * - root beside the mux instead of a trunk to the centroid, 130 um
     - 286
     - 348
     - 454
   * - quarters of three drivers or fewer hang on the buffer above, groups of 24 within 90 um, 110 um
       (the first full pass)
     - 257
     - 335
     - 428
   * - the same, groups of 40 within 120 um
     - 257
     - 334
     - 417

After the step before last the far path has the mux, the root, four repeaters, two levels of quarters, the bottom
buffer and the clock gate, one stage above the least that the distance allows::

     1    1.9   14.9   19.3 1020.9 ^ _72140_/Y (AO21x2_ASAP7_75t_SL)
     4   33.2   22.3   22.6 1043.5 ^ clock_tree_0/Y (BUFx24_ASAP7_75t_SL)
     1   16.7   22.9   56.3 1099.8 ^ clock_tree_69/Y (BUFx24_ASAP7_75t_SL)
     1   16.7   18.8   38.4 1138.2 ^ clock_tree_70/Y (BUFx24_ASAP7_75t_SL)
     1   17.5   18.8   37.7 1175.9 ^ clock_tree_71/Y (BUFx24_ASAP7_75t_SL)
     4   42.7   37.0   42.5 1218.3 ^ clock_tree_72/Y (BUFx24_ASAP7_75t_SL)
     4   30.7   29.9   41.2 1259.5 ^ clock_tree_73/Y (BUFx24_ASAP7_75t_SL)
    18   57.6   37.5   38.4 1297.9 ^ clock_tree_75/Y (BUFx24_ASAP7_75t_SL)
    32   19.7   57.9   57.4 1355.3 ^ u_transmit.u_store.g_channel[2].g_slice[7].u_write_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)

(This is the early capture path of a setup report, so it reads about 60 ps below the late arrival in the table.)

First full pass and the next step
---------------------------------

On the placed netlist of the first full pass the tree was built as in the fifth row of the own tree and then
balanced. The branches between tree buffers had a rule of twice the width and spacing. Detailed routing left about
560 rect-only markers on M4 and M5 with it, all on those nets, after ten passes (about 50 minutes), so the rule now
stays for global routing only and the detailed router draws the branches at the normal width.

.. list-table::
   :header-rows: 1

   * - Database
     - Minimum
     - 1st percentile
     - Mean
     - 99th percentile
     - Maximum
   * - after balance (1,011 delay buffers), placement parasitics
     - 369
     - 395
     - 411
     - 435
     - 444
   * - the same with global-route parasitics, before the repair at global route
     - 360
     - 386
     - 415
     - 466
     - 485
   * - unbalanced, global-route parasitics
     - 253
     - 257
     - 330
     - 453
     - 469
   * - unbalanced, repeaters every 200 um and groups of 40 within 120 um, global-route parasitics
     - 260
     - 272
     - 332
     - 415
     - 429

Global-route parasitics add 30 to 60 ps at the far registers, and they spread the balanced tree from 40 ps between
the 1st and 99th percentile to 80 ps, because the balance was made on placement parasitics. Repeaters every 200 um on
the wide wires and larger bottom groups take about 40 ps off the far registers. That change was measured after the
first full pass had started and is not in it. Neither brings the insertion to 350 ps: the far registers still need
about eight stages of 35 to 45 ps. What remains open is listed in signoff/pending.

Closure: layers, estimates and the root
---------------------------------------

The worst register's clock path on the routed database of the first full pass, net by net with its layers, length,
vias, extracted resistance and capacitance and the estimates that the tree was balanced on, is in runs/clock_path.rst
(made by ``scripts/clock_path_table.tcl``). It decided the next step: the extracted arrival there was 617 ps, the
placement estimate 419 ps and the global-route estimate 486 ps. The global-route estimate kept the double-width rule
that detailed routing does not draw, and 77% of the branch wire was on M4 and M5 at about 19 ohm/um. Capacitance
agreed within 1% over the 822 clock nets; resistance was 43% higher once routed. With the rule taken off and the layer
resistance and capacitance fitted to the extraction, the global-route estimate came to 594 ps (-4%).

The trials below build the tree on the placed netlist of the first full pass and route it globally, without balance.
Figures are the ``clk`` arrival at the register clock pins at SS, late, in ps. The first three use the platform's layer
table, the last the fitted one of flow/set_rc.tcl (``build/ctsx``, trials e10, e11, e13 and e14).

.. list-table::
   :header-rows: 1

   * - Trial
     - Minimum
     - 1st percentile
     - Mean
     - 99th percentile
     - Maximum
   * - branches on M4 to M7, no width rule, repeaters every 200 um, bottom groups of 40 within 120 um
     - 312
     - 319
     - 403
     - 575
     - 608
   * - the same with the branches on M6 and M7 (the router keeps the clock layer range for the nets between tree
       buffers; the nets to the registers take the signal layers)
     - 287
     - 290
     - 361
     - 510
     - 524
   * - the same with one buffer beside the root for each of its quarters
     - 264
     - 266
     - 345
     - 487
     - 497
   * - the same with the fitted layer table and tree buffers kept off the macros (flow/cts.tcl as run in the second
       full pass)
     - 266
     - 268
     - 362
     - 519
     - 531

The width rule had made the earlier trial (429 ps with repeaters every 200 um) look 100 ps faster than the routed
tree could be. On the far path a stage of a BUFx24 with its branch costs 45 to 80 ps (0.4 to 0.6 ps per um of wire,
runs/clock_path.rst), and the far registers still sit eight stages from the pin. The tree of the second full pass is
balanced on global-route parasitics with the fitted table (flow/post_cts.tcl), so its skew after routing should follow
the estimate; its insertion stays near the maximum above, over the 350 ps limit.

Second full pass, routed
------------------------

The tree above, balanced on global-route parasitics to a target of 521.5 ps at SS (1,393 delay buffers, the ring tree
16 more), came out as follows once routed and extracted by sign-off (runs/clock_report.rst, ``make clock-report``),
over registers and macro clock pins:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Register mean
     - Insertion
     - Skew
   * - SS
     - 482.8
     - 543.6
     - 680.3
     - 197.5
   * - TT
     - 367.5
     - 423.4
     - 564.1
     - 196.5
   * - FF
     - 302.5
     - 356.1
     - 499.7
     - 197.2

Skew fell from 251 to 198 ps, and the ``ring_clk`` registers now arrive within the core's range (504 ps mean at SS,
14 ps of skew). Insertion rose from 617 to 680 ps: the routed tree is about 140 ps later than the global-route
estimate at its latest pins, against the 23 ps that the fitted layer table left on the first pass's worst path. That
gap has not been traced yet; the delay buffers that legalization moved away from their loads (up to 4.3 um, and
branches whose first leg runs 110 um from a bottom buffer) are the first suspects.

Fourth full pass: the tree held through the repair
--------------------------------------------------

The third pass balanced the core registers to 67 ps (SS) and 78 ps (FF) on the global route and came out 169 and
132 ps wide once routed. The fourth pass (runs/fourth_full_pass.rst) measured the tree after the repair at global
routing and found the cause there: the repair legalised the whole design after placing some 9,000 buffers, which moved
registers and tree cells (9.8 mm of movement in all, up to 19.4 um), and the incremental route drew their clock nets
again. Core registers, SS / FF (ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Balanced, global route
     - After the repairs, global route
     - Routed and extracted
   * - A: whole-design legalisation, balance rounds after the repair
     - 483.0-549.2 / 292.0-370.1
     - 461.6-567.9 / 291.8-376.1
     - 447.9-557.5 / 318.1-414.9
   * - C: only new and resized cells legalised
     - 483.0-549.2 / 292.1-365.9
     - 483.0-549.2 / 292.1-365.9
     - 451.4-533.5 / 316.9-409.6

With held placement the register spread went from 110 to 82 ps at SS and from 97 to 93 ps at FF after routing, and
insertion from 557.5 to 533.5 ps at SS. The detailed routes still differ from the global ones: at FF the registers come
out up to 44 ps later than the global-route estimate, at SS the earliest ones 32 ps earlier. The macro clock pins lead
their registers by 8 to 60 ps at SS (plan 40), which takes the skew over registers and macros to 108 ps at SS and FF.

Fifth full pass: M6 over the store
----------------------------------

The fifth pass (runs/fifth_full_pass.rst) found that the routing stage's global route drew east-west nets around the
store's macro rows, since M6, the only horizontal layer over the macros, lost a quarter of its tracks to the
platform's setting. The clock branches route on M6 and M7, so the tree's nets across the store took the same detours.
With M6 at full capacity, from the same tree stage database (core registers, SS / FF, ps):

.. list-table::
   :header-rows: 1

   * - Run
     - Before the balance, global route
     - Balanced, global route
     - After the repairs, global route
     - Routed and extracted (clock report)
   * - fourth pass, run C
     - 468.6-733.3 / 298.2-484.4
     - 483.0-549.2 / 292.1-365.9
     - 483.0-549.2 / 292.1-365.9
     - 451.4-533.5 / 316.9-409.6 (ECO extraction)
   * - fifth pass, run A
     - 384.9-630.7 / 237.4-352.5
     - 411.2-460.4 / 243.6-278.6
     - 411.2-460.4 / 243.6-278.6
     - 381.1-443.2 at SS (runs/clock_report.rst)

The balance target came down from 516.4 to 444.3 ps at SS and from 352.0 to 278.9 ps at FF. Once routed, insertion
over registers and macro clock pins is 443.2 ps at SS, 357.9 ps at TT and 314.2 ps at FF (was 533.5, 444.2 and
409.6), and skew 96.9, 82.2 and 76.6 ps (was 108.0, 92.5 and 108.3): both limits are met at FF. At SS the registers
span 62 ps and the macro clock pins lead them by 16 to 61 ps, so the earliest macro pin sets the skew.

Skew ECO: the padded branches in SLVT
-------------------------------------

On the fifth pass's routed design nearly every register sits behind delay buffers of the balance: of the 9,927
clock pins of ``clk``, 8 have none, 399 one, 2,121 two, 6,183 three, 1,207 four and 9 five (the skew stage's census,
flow/eco_skew.tcl). The latest pin without one is at 426.0 ps at SS, and the padded branches reach 443.2 ps, since the
balance moves a branch in steps of one BUFx2 (about 32 ps at SS) and aims at both corners at once
(runs/clock_path.rst, fifth full pass). The skew stage (``make eco-skew``, variant ``skew``) gives the delay buffers
on the latest branches their SLVT flavour, which has the same pins, so no wire changes. A swap stays when the earliest
arrival holds and setup and hold keep their slack or at least 1 ps.

On the fifth pass's ``hold`` design, in a trial area with the sign-off extraction of that design: 125 swaps in two
rounds (15 refused: 6 for the earliest arrival, 6 for setup, 3 for hold); setup 2.98 to 1.49 ps, hold 2.09 ps
unchanged. The clock report on the result (``make clock-report`` on the trial database and that extraction),
over registers and macro clock pins, ps:

.. list-table::
   :header-rows: 1

   * - Mode, clock, corner
     - Insertion, hold variant
     - Insertion, skew variant
     - Skew, hold variant
     - Skew, skew variant
   * - func, ``clk``, SS
     - 443.2
     - 432.8
     - 96.9
     - 86.5
   * - func, ``clk``, TT
     - 357.9
     - 352.4
     - 82.2
     - 76.6, met
   * - func, ``clk``, FF
     - 314.2, met
     - 310.8, met
     - 76.6, met
     - 73.2, met
   * - shift, ``scan_clk``, SS
     - 495.1
     - 485.7
     - 96.9
     - 87.4
   * - shift, ``scan_clk``, TT
     - 394.1
     - 388.6
     - 82.2
     - 76.6, met

Skew is met at TT and FF; at SS the latest registers now sit behind SLVT delay buffers only, and the stage has
nothing left to swap. What is left at SS is the tree's depth (426 ps without any delay buffer) and the balance's step.
The ``ring_clk`` tree, delayed to the core tree's arrival, is unchanged (433.2 ps at SS).

The sign-off command's timing checks on the trial database (``signoff run ... -D variant=skew --only timing``, in the
kept build folder): ``parasitics``, ``electrical``, ``corners``, ``clocks``, ``constrained``, ``exceptions`` and
``sdc`` pass, and ``slack`` fails on one endpoint: hold in shift at FF, ``rail_b_rx_data[252]`` to
``u_receive.u_rail_b.pin_data[252]$_DFF_P_/D``, -0.5 ps (+0.4 ps on the ``hold`` design). Setup is +1.5 ps at SS. The
registers' earlier arrival moves the mean ``scan_clk`` arrival, and with it the reference register of the input
budgets in shift, which the stage's session does not time: it holds the func constraints with ``scan_en`` free, where
a functional input keeps only its func budget. So the ``skew`` variant is not the signed-off one. The next step is
to run the hold ECO after this stage, with the shift budget set on every input that the shift constraints budget and
not only on the scan inputs.
