First full pass
===============

The frozen RTL (commit c99593b) went through every stage to the GDS and the full sign-off run, with the flow at
commit e55aca1. The run started from a clean flow folder for synthesis, floorplan and placement, and the stages after
placement ran once each on 8 threads, except detailed routing, which ran twice (below). Figures with macros rest on
the typical-only macro views and are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - What happened
     - Time
   * - synthesis to placement
     - 45,783 cells after synthesis, scan flops swapped, 8 chains stitched by location, setup repair at placement
       (WNS -0.3 ps with placement parasitics)
     - about 15 min
   * - clock tree
     - Own core tree: 347 leaf buffers, 650 clock gates of which 411 are clones, 101 tree buffers; 1,011 delay buffers
       for balance; 24 macro clock buffers; scan order by clock arrival (9,018 scan inputs moved). Repair: setup
       +0.19 ps, hold met with 9,158 hold buffers
     - 9 min
   * - global routing
     - No overflow after 21 extra passes. Repair: 752 setup endpoints to +0.22 ps; hold from -82.4 ps (1,427 endpoints,
       mostly store write data at the macro inputs) to -25.3 ps (TNS -55.7 ps) with about 2,700 buffers in three
       passes, RSZ-0064 for the rest
     - 68 min
   * - detailed routing, first
     - Stopped after ten passes with 564 markers, 561 of them rect-only on M4 and M5, all on the clock branches with
       the double-width rule
     - 50 min
   * - detailed routing, second
     - The clock branches drawn at the normal width (flow/detail_route.tcl): 18,074 markers after the first pass,
       17 after the fourth, none after the seventh; 1,043,521 um of wire and 721,215 vias
     - 40 min
   * - final report and GDS
     - Extraction, the flow's timing by corner and the GDS. The flow's own figures: setup -85.4 ps at SS, hold
       -35.5 ps at SS and -108.4 ps at FF; 66,109 standard cells, 56.6% utilization
     - 5 min

Global routing, final congestion::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              978947        268457           27.42%             0 /  0 /  0
    M3             1281768        494054           38.54%             0 /  0 /  0
    M4              984080        214907           21.84%             0 /  0 /  0
    M5             1195477        376042           31.46%             0 /  0 /  0
    M6              984180        313780           31.88%             0 /  0 /  0
    M7             1050736        178187           16.96%             0 /  0 /  0
    Total          6475188       1845427           28.50%             0 /  0 /  0

The hold misses at global routing came from the store macros' inputs: with global-route parasitics the macro clocks,
set 40 ps ahead of their registers on placement parasitics, lost most of that lead. Repair then spent 38 minutes on
them. The clock tree record (runs/clock_tree.rst) gives the insertion at each stage.

Sign-off
--------

``signoff run signoff/bohinj_lfs.toml -D variant=base`` on the base variant's GDS and database, about 15 minutes::

    SIGNOFF FAIL bohinj_lfs (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, antenna, power, drc, corners, parasitics, sdc, constrained, exceptions; open: routing,
    ir, lvs, slack, clocks, electrical, record

Each check under "failed" failed only on its own row in signoff/pending, which said that the check could not run yet
("nothing fails under the pending row: remove the row"). Those rows are removed, so the checks themselves passed:
equivalence, gate-level simulation, the RTL match, structure, crossings, placement, macros, grid, DRC (the deck on
125 of 621 windows, as the command draws them), corners, parasitics, power (181.7 mW), SDC, constraints and
exceptions. The open ones are real misses, now in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - slack
     - setup -85.4 ps in func at SS (412 endpoints); hold -108.4 ps in func at FF (709 endpoints); hold -307.9 ps in
       shift at SS on scan steps from ``ring_clk`` flops to ``clk`` flops; output hold -107 ps in shift on
       ``ring_out_data``
   * - clocks
     - port registers up to 125 ps from the mean arrival (at most 50); clock pin slew 75.5 ps at TT on 782 pins (at
       most 60)
   * - electrical
     - 123 pins over 320 ps of slew at SS, worst 434 ps on the enables of cloned store read gates
   * - routing, lvs
     - one VDD to VSS short on M8 at (52.760, 16.200) um, where the M8 to M9 via at the south end of a store-grid M9 VSS strap (1.6 um square, y 14.64 to 16.24 um) reaches 0.08 um into the next VDD M8 strap
   * - ir
     - 3.95% on VDD and 4.34% on VSS at the bitmap macros (at most 3%), with the bump model
   * - record
     - runs/signoff.csv had no row. A second full run with ``--record`` on the same database wrote its 15 figures, with
       the same verdicts; it read the pending list from before the rows above were removed

The main figures of that run::

    synth_cells=45763 die_area_um2=60531 core_area_um2=58416 cell_area_um2=9623.9 wire_length_um=1.0435e+06
    power_mw=181.72 period_ns=1 setup_slack_ns=-0.085426 hold_slack_ns=-0.30792 timed_endpoints=50637

The scan steps from ``ring_clk`` flops to ``clk`` flops fail hold in shift only: both clocks come from ``scan_clk``
there, and the two trees differ by about 200 ps. The flow repairs with the func constraints, where the two clocks are
asynchronous, so it never saw these steps.

Own checks
----------

``make own-checks`` on a copy of the final database, with the flow's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - pass: 8 chains of 1,302 or 1,303 flops traced in the final netlist and flushed, 1,560 cycles
   * - four-state reset simulation
     - pass: no control output unknown after resets of 8 and 16 ``clk`` cycles (4 and 8 ``ring_clk``)
   * - hold buffer area
     - pass: 12,344 hold buffers, 899.9 um2, 9.35% of the cell area (under 10%)
   * - SLVT share
     - pass: 8.78% of cells (at most 35%)
   * - utilization and outline
     - pass: 53.0% at the start, 56.6% final, 269.46 x 224.64 um (1.1995)
   * - clock report
     - fail: ``clk`` insertion 617.2 ps at SS, 529.8 ps at TT and 483.6 ps at FF (limit 350), skew 251.2 ps at SS
       (limit 80); ``ring_clk`` 223.4 ps and 17.4 ps, within both limits

Clock report at SS, by group::

    group                      sinks    min_ps   mean_ps    max_ps  skew_ps
    macros                        24     366.0     440.3     523.3    157.4
    port_rail_a                  307     398.3     486.2     571.5    173.2
    port_rail_b                  292     464.2     502.0     576.6    112.4
    u_receive                   5979     389.3     428.4     537.0    147.7
    u_status_crossing            238     420.1     460.6     580.9    160.8
    u_transmit                  2937     369.8     471.2     617.2    247.4

Routed, the tree is about 60 ps later on average than global routing gave, and 130 ps later at its worst register.
Its balance was made on placement parasitics, and the store macros' clocks, meant to lead their registers by 40 ps,
range from 105 ps ahead to 52 ps behind. In shift mode the report gets no arrival for the 7,792 registers behind
clock gates (their test enable holds the gates open, and the timer passes no edge through them), and it says so; it
does not judge them.

What did not run
----------------

- The ECO stage (flow/eco.tcl, ``make eco``) ran on the routed design with the extracted parasitics. Its first run
  crashed in repair's buffer removal (SIGSEGV in ``stitchTrees``), and its second stopped when the incremental global
  route ended with local overflow (GRT-0116); the script now skips buffer removal and lets the router resolve the
  overflow. The third repaired setup from -85.4 to +0.002 ps (175 cells resized) and hold in func to its 10 ps
  margin, then had 11,472 changed nets to route again. The detailed router left 15,801 markers after its first pass
  and 666 after its second, and then stopped in its third with DRT-1231 (no access point on the D pin of
  ``u_transmit.u_store.replay_seq[2]``), so the stage wrote no result and no sign-off run has judged it. The next
  step is to take the wires off such nets too and route again. It repairs with the func constraints only, so the
  shift-mode hold misses are outside its reach as written.
- The tree with repeaters every 200 um and larger bottom groups (runs/clock_tree.rst) was measured to global routing
  only and is not in this pass.
