Runs
====

Every run that decided something, newest last. Setup figures are at SS in the ``func`` mode with 5% derates and 30 ps
uncertainty, from placement parasitics and ideal clocks. Figures with macros rest on the typical-only macro views and
are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell and macro area (um2)
     - Record
   * - serial CRC
     - floorplan
     - -875.5
     - -137,671
     - not run
     - not routed
     - not routed
     - 30,609
     - trial_netlist.rst
   * - masked CRC, ``EB_DEPTH`` 4
     - detailed placement
     - -97.0
     - -4,045
     - not run
     - not routed
     - not routed
     - 29,024
     - trial_netlist.rst
   * - ``EB_DEPTH`` 6
     - detailed placement
     - -71.9
     - -13,022
     - not run
     - not routed
     - not routed
     - 29,476
     - trial_netlist.rst
   * - any gap shrinks
     - detailed placement
     - -127.4
     - -52,932
     - not run
     - not routed
     - not routed
     - 29,586
     - trial_netlist.rst
   * - buffer space from count, set images after the register
     - detailed placement
     - -74.0
     - -31,708
     - not run
     - not routed
     - not routed
     - 29,745
     - trial_netlist.rst
   * - filter output per rail
     - detailed placement
     - -167.0
     - -51,651
     - not run
     - not routed
     - not routed
     - 29,707
     - trial_netlist.rst
   * - setup repair at placement (trial on the run above)
     - detailed placement
     - 0.0
     - 0
     - not run
     - not routed
     - not routed
     - 29,707 before repair
     - trial_netlist.rst
   * - CI flow run, setup repair in the placement stage, scan stitched
     - detailed placement
     - +0.2 (-166.4 before repair)
     - 0 (-52,810 before repair)
     - not run
     - not routed
     - not routed
     - 29,707 at synthesis, 8,259 of cells placed
     - trial_netlist.rst
   * - first full pass: own clock tree, routed (base variant)
     - sign-off
     - -85.4
     - -11,100
     - -108.4 in func at FF, -307.9 in shift at SS
     - 0
     - 0 router markers; one VDD to VSS short on M8
     - 9,624 cells and 23,408 macros
     - first_full_pass.rst, clock_tree.rst
   * - second full pass: tree on M6 and M7 balanced on global-route parasitics, ring tree balanced, bitmap grid,
       hold left to the ECO stage (base variant)
     - sign-off
     - -84.0
     - -8,409
     - -133.1 in func at FF and -130.0 in shift at SS, not repaired
     - 0
     - 0 router markers; no short
     - 8,869 cells and 23,408 macros
     - second_full_pass.rst, clock_tree.rst, clock_path.rst
   * - rail pin groups packed towards the clock pin (placement trial against the second pass's placement)
     - placement
     - -1.3 after repair (-0.6 before the change)
     - -1
     - not run
     - not routed
     - not routed
     - not compared
     - rail_pins.rst
   * - clock balance ECO trials on the second pass's routed database (two trials, neither routed clean)
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 131 and 116 markers left
     - not compared (929 delay buffers added, 463 removed)
     - clock_balance_eco.rst
   * - release 1.0: the second full pass repeated from a clean checkout on a fresh build folder (base variant)
     - sign-off
     - -84.0
     - -8,409
     - -133.1 in func at FF and -130.0 in shift at SS, not repaired
     - 0
     - 0 router markers; no short
     - 8,869 cells and 23,408 macros
     - release_1_0.rst
   * - release run's ECO stages: clock balance on the extraction, setup and hold repair, full reroute (eco variant)
     - final report (sign-off stopped)
     - -288.0
     - -27,346
     - -108.7 in func at FF
     - 0
     - 0 router markers
     - not compared
     - clock_balance_eco.rst
   * - balance at global routing and its repair, trials on the second pass's global-routed design (scratch sessions)
     - global routing
     - -273.5 after the balance, before repair
     - -61,957
     - -128.6 before repair
     - not compared
     - not routed
     - not compared
     - third_full_pass.rst
   * - third full pass: fitted layer table read, tree root at the centre, gates of 20 within 30 um, tree balanced again
       at global routing at SS and FF, setup and hold repaired there (base variant)
     - sign-off
     - -183.3
     - -32,777
     - -83.4 in func at FF (268 endpoints), -61.5 in shift at SS
     - 0
     - 0 router markers; no short
     - 9,926 cells and 23,408 macros
     - third_full_pass.rst
   * - the same with the tree root in the corner (second work area, stopped after the balance)
     - global routing
     - not timed
     - not timed
     - not timed
     - not compared
     - not routed
     - not compared
     - third_full_pass.rst
   * - third full pass, Vt swaps on the routed design (vt variant; its first run lost the wires of 2,117 nets and was
       not signed off)
     - sign-off
     - -56.2
     - -2,261
     - -83.4 in func at FF (287 endpoints), -59.1 in shift at SS
     - 0
     - 0 router markers; no short
     - 9,926 cells and 23,408 macros
     - third_full_pass.rst
   * - fourth pass, run A: shift hold repair, tree balanced again after the repair, second repair (base and vt
       variants, not signed off; figures from the flow's final report)
     - GDS
     - -182.8 (vt: -107.9)
     - -40,456 (vt: -6,603)
     - -17.0 in func at FF, -16.2 at SS
     - 0
     - 0 router markers
     - 10,461 cells and 23,408 macros
     - fourth_full_pass.rst
   * - fourth pass, run B: as A, only new and resized cells legalised (global routing at 4 threads; base variant,
       not signed off)
     - GDS
     - -380.9
     - -36,503
     - -18.7 in func at FF, -3.1 at SS
     - 0
     - 0 router markers
     - 10,367 cells and 23,408 macros
     - fourth_full_pass.rst
   * - fourth pass, run C: as B, no buffer removal or pin swap in the repair (global routing at 4 threads; base
       variant, figures from the flow's final report)
     - GDS
     - -178.9
     - -17,022
     - -11.2 in func at FF, -0.1 at SS
     - 0
     - 0 router markers
     - 10,370 cells and 23,408 macros
     - fourth_full_pass.rst
   * - scratch global routes of the fourth pass's routing stage database: platform setting, and M6 at full
       capacity (not kept as a run; a third, the capacity over the store only, stopped unread)
     - global routing
     - not timed
     - not timed
     - not timed
     - 50 rounds against 5 to remove overflow; 1,241 against 1,043 mm
     - not routed
     - not compared
     - fifth_full_pass.rst
   * - hold ECO trials on the fourth pass's vt variant, margins 10 and 3 ps (stopped in detailed routing)
     - hold ECO
     - -92.6
     - -1,358
     - -11.2 before; 1,062 and 44 buffers planned
     - not routed
     - not routed
     - not compared
     - fifth_full_pass.rst
   * - fifth pass, run A: M6 at full capacity at global routing, closing rounds, Vt swaps, hold ECO (hold variant)
     - sign-off
     - +3.0
     - 0
     - func met (+2.1 at FF); shift -3.6 at FF, -0.3 at SS (one scan input port each)
     - 0
     - 0 router markers
     - 9,692 cells and 23,408 macros
     - fifth_full_pass.rst
   * - fifth pass, run B: as A, the hold ECO also repairs the scan input ports in the shift mode (hold variant)
     - sign-off: SIGNOFF PASS
     - +3.0
     - 0
     - met: +2.1 in func at FF, +0.4 in shift at FF
     - 0
     - 0 router markers
     - 9,693 cells and 23,408 macros
     - fifth_full_pass.rst
   * - skew ECO trial on the fifth pass's hold design: delay buffers of the latest branches in SLVT (skew variant)
     - sign-off timing checks: slack fails
     - +1.5
     - 0
     - func met; shift -0.5 at FF (one functional input port)
     - 0
     - no wire changed
     - 9,693 cells and 23,408 macros
     - clock_tree.rst
   * - release 2.0: make signoff from a clean checkout of 86d1280 on an empty build folder (hold variant)
     - sign-off: SIGNOFF PASS
     - +3.0
     - 0
     - met: +2.1 in func at FF, +0.4 in shift at FF
     - 0
     - 0 router markers
     - 9,693 cells and 23,408 macros
     - release_2_0.rst
   * - sixth pass: the RTL after three mends (6c25add), frozen die and core set by the flow, make eco-hold from
       synthesis and the Vt swap stage; the hold ECO's detailed routing stops on pins without access point
       (DRT-1231), so the vt variant is signed off: SIGNOFF FAIL on hold alone
     - Vt swap stage (vt variant), sign-off
     - +0.0 (base variant -37.1, -11.2 at global routing)
     - 0 (base -3,087)
     - -16.6 in shift at SS, -9.6 in func at FF (+9.8 at global routing)
     - 0
     - 0 router markers
     - 9,875 cells and 23,408 macros
     - sixth_full_pass.rst
   * - sixth pass, hold ECO routing the whole design again (f9c2dbb, margin 8 ps, every port in shift) on the vt
       variant: the tree's wires are drawn again and move hold and setup
     - hold ECO, detailed routing
     - -30.0 (flow's final report)
     - -1,256
     - -13.7 in func at FF
     - 0
     - 0 router markers
     - design area 33,633 (vt 33,577)
     - sixth_full_pass.rst
   * - sixth pass, hold ECO routing the changed nets alone with three access points a pin (32fa805): stops with
       DRT-1231 on the pins of the earlier attempts, in round 1 and round 2
     - hold ECO, detailed routing stopped
     - not reached
     - not reached
     - not reached
     - 0
     - not finished
     - not reached
     - sixth_full_pass.rst
   * - sixth pass, skew ECO on the vt variant (d437fa2): 315 delay buffers of the latest branches in SLVT; make
       signoff judges this skew variant: SIGNOFF FAIL on hold alone, clock tree within release 2.0's figures
     - skew ECO (skew variant), sign-off
     - +0.0
     - 0
     - -18.7 in shift at SS, -5.7 in func at FF
     - 0
     - 0 router markers
     - 9,875 cells and 23,408 macros
     - sixth_full_pass.rst
   * - sixth pass, hold ECO after the skew ECO (b58fd6f): port budgets at each corner, nets within 1 um of a change
       and the listed access pins cleared; routed in one round; make signoff on this hold variant: SIGNOFF PASS
     - hold ECO (hold variant), sign-off
     - +0.0
     - 0
     - met: +3.0 at FF in both modes
     - 0
     - 0 router markers
     - 9,893 cells and 23,408 macros
     - sixth_full_pass.rst
   * - sixth pass, macro clock ECO on the hold variant: 8 macro clock buffers in LVT and 1 setup swap, no wire
       changed; make signoff judges this macro variant: SIGNOFF PASS, clock skew 86.4 / 89.7 ps at SS (func / shift)
     - macro clock ECO (macro variant), sign-off
     - +0.8
     - 0
     - met: +3.0 at FF in both modes
     - 0
     - 0 router markers
     - 9,893 cells and 23,408 macros
     - sixth_full_pass.rst
