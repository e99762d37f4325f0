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
content, and later commits touched no stage input). Bench simulations ran beside global placement, and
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

Two more versions of the stage ran later on the ``vt`` variant, from the kept build folder, at 12 threads.

The whole design routed again (commit f9c2dbb). The repair went to a margin of 8 ps and set the shift budget on every
scan and functional port: 17 buffers in func (379 endpoints below the margin), 4 in shift between registers and 388 at
the ports in shift. Every signal net (69,316) then lost its wires and was routed as the flow routes it: a full global
route with the flow's layers (1,040 mm), then detailed routing, with 14,576 markers after the 0th pass, 1,481 after
the 1st, 34 after the 3rd and none after the 21st, in 1 h 31 min and 36.4 GB. The flow's final report of that
design::

    slow setup wns -30.0 tns -1255.6 hold wns 4.1 tns 0.0
    fast setup wns 259.9 tns 0.0 hold wns -13.7 tns -115.5

The tree's wires were drawn again with the rest, and the delays under the repair moved with them. On the report's
worst hold path at FF (-10.3 ps, from a store read slice to a read slice of the next channel), the capture clock's
net from ``clock_tree_7`` to a read gate took 34.3 ps of wire delay and reached the gate with 104.8 ps of slew. The
design was not kept; runs/pictures/sixth_full_pass_reroute.png is drawn from its DEF.

The changed nets alone, with pin access seeking three access points on each pin (commit 32fa805). With a margin of
4 ps the repair placed 81 buffers in func and 146 at the ports in shift, and 702 nets changed. Round 1 (255 nets
cleared) stopped with DRT-1231 half way through the 0th pass, on the SE pin of
``u_receive.u_buffer_b.g_slot[0].g_slice[2].slice_word[8]``, as in the first attempt above. Round 2, which also
clears the 532 nets on the scan flop's SE pin (774 cleared), had 5,126 markers after the 0th pass and 505 after the
1st, and stopped in the 2nd pass on the D pin of ``u_receive.u_buffer_a.g_slot[4].g_slice[3].slice_word[32]``, the
pin and pass of the last attempt above. The added access points changed neither stop. Round 3 would have cleared the
wires of about 10,000 nets on that D pin and was stopped, for the time left to the session.

Pin shapes. In the cell library the SE pin of ``SDFHx1_ASAP7_75t_L`` has an M2 bar across the cell (211 to 1,229 nm)
beside its M1 shapes, and its one access point on the first named pin (1,215 nm, 81 nm in the cell) is on the M1
shape at the east end, while the kept wire of its net reaches the M2 bar at the west end. Of the pins in the design,
those with M2 shapes are D, SE and SI of the SDFH flops (10,105 of type x1), CLK of the clock gate ``ICGx5`` (1,459
gates) and the inputs of a few gates, and every pin that stopped the router is among them. A kept wire that meets a
pin's M2 shape away from the pin's access points, in a router worker that does not hold those points, would leave the
pin without a point; this was read on two pins and not tested further. Clearing every net on such pins would route
again every clock gate's input net, which the full reroute above shows to move the tree.

Skew ECO
--------

``make eco-skew`` (commit d437fa2, ``SKEW_INPUT=vt``) ran on the ``vt`` variant and its extraction, at the flow's 8
threads (planning 15 min). Setup needed no repair (+0.02 ps). In its first round 315 delay buffers on the latest
branches took their SLVT flavour and 8 were refused for setup; the second round kept none more. On the stage's
extraction the latest clock pin at SS went from 446.3 to 430.3 ps and the skew from 110.4 to 94.4 ps, the earliest
pin staying bitmap bank 3's read clock (335.9 ps); the worst hold slack went from -10.85 to -5.71 ps in func and
from -9.64 to -5.71 ps in shift between registers. No macro clock buffer took the LVT flavour: the delay buffer swaps
also moved the earliest register earlier (374.5 ps at SS in the sign-off extraction, 389.5 ps before), and no macro
clock pin then ran more than 40 ps ahead of it. (In a trial on the ``vt`` variant without the delay
buffer swaps, the LVT flavour for bank 3's read clock buffer was refused for setup.) The flow's final report of the
``skew`` variant::

    slow setup wns 0.0 tns 0.0 hold wns 5.5 tns 0.0
    fast setup wns 212.9 tns 0.0 hold wns -5.7 tns -25.1

The swaps change no wire (70,040 routed nets, none without a wire after), so runs/pictures/sixth_full_pass.png
stands for this variant too.

The sign-off below therefore judges the ``skew`` variant: the ``vt`` variant after the skew ECO, with the hold
misses that the hold ECO was to repair.


Hold ECO after the skew ECO
---------------------------

``make eco-hold`` (commit b58fd6f and its access pin list) on the ``skew`` variant and the routed design's extraction
(the two swap stages change no wire), at 12 threads, from the kept build folder. Two things changed in the stage:

- Port budgets at each corner. Sign-off times one corner a session and takes, at each, the register nearest that
  corner's mean arrival; the stage, with the slow and fast corners loaded, had taken one register for both and read
  -5.4 ps where sign-off reads -18.7 ps (``ring_in_addr[2]``, shift, SS). A probe session with sign-off's SS register
  as the reference read -18.74 ps, sign-off's figure. In the shift mode sign-off's registers at SS and FF
  (``u_receive.u_rail_a.u_monitor.distance[4]`` and ``u_transmit.u_ingress.g_word_slice[7].slice_data[9]``) are the
  ones nearest the means over all 10,429 registers, which the session finds with ``scan_en`` free; with ``scan_en`` at
  1 it clocks 2,637 and finds others. The stage now sets every port's hold budget against each corner's register, in
  both modes. With them the func ports read -8.41 ps before the repair (-5.71 ps without), the shift ports -11.57 ps.
- Routing. The signal nets on cells within 1 um of a changed cell also lose their wires (clock nets excepted), and the
  nets on the pins listed in flow/eco_hold_access_pins.txt from the first round. Rounds of the stage without that list
  stopped with DRT-1231 on the same pins as the earlier attempts and in the same order: the SE pins of
  ``u_receive.u_buffer_b.g_slot[0].g_slice[2].slice_word[8]`` (0th pass), ``...g_slot[5].g_slice[5].slice_word[33]``
  (end of the 0th pass) and ``u_transmit.u_store.g_channel[1].g_slice[6].write_slice[14]`` (1st pass). The list holds
  these three and the D pin of ``u_receive.u_buffer_a.g_slot[4].g_slice[3].slice_word[32]``, which had stopped the
  2nd pass of an earlier version.

The repair placed 98 buffers in func, 4 in shift between registers and 135 at the ports in shift, to +4.00 ps on the
stage's extraction; 493 cells were new or changed, 3,078 nets changed and 2,586 of them had wires to clear. Detailed
routing finished in one round: 2,506 markers after the 0th pass (17:09), 152 after the 1st (17:59), 32 after the 2nd,
none after the 5th, in 36:32 and 37.7 GB, with no antenna violation. The flow's final report of the ``hold`` variant::

    slow setup wns 0.0 tns 0.0 hold wns 16.0 tns 0.0
    fast setup wns 212.9 tns 0.0 hold wns 3.0 tns 0.0

``make views-commit`` wrote its views (DEF sha1 aa0b849aa438), and the project's own checks ran on it: scan shift
simulation PASS (8 chains, 1,561 cycles), reset simulation PASS, design figures PASS (hold buffers 8.05% of the cell
area, SLVT 11.20% of cells, 57.01% routed), clock report FAIL on the targets still missed: ``clk`` 430.4 / 355.3 /
317.3 ps of insertion and 94.4 / 78.9 / 76.0 ps of skew at SS / TT / FF, ``scan_clk`` in shift 485.3 ps and 97.7 ps
at SS. The sign-off run of this variant (``signoff run ... -D variant=hold --record``) ended SIGNOFF FAIL with 29
checks passed and one item failing: hold is met in both modes at every corner (worst +3.0 ps) and setup +0.0 ps (17
fs), so the hold row of signoff/pending had nothing left to cover and the check asked for its removal. With the row
removed, ``make signoff SIGNOFF_VARIANT=hold SIGNOFF_ARGS=--record`` (commit 03049a2, then the default variant) ended
SIGNOFF PASS with 30 checks passed and the same slack figures (hold +0.003014 ns, setup +0.000017 ns, cell area
9,893.4 um2, wire 921.46 mm, power 182.05 mW); its own checks failed only the clock report, on the figures above. The
picture runs/pictures/sixth_full_pass_hold.png is drawn from this variant's DEF.

Macro clock ECO
---------------

The earliest clock pin of the ``hold`` variant at SS, in both modes, was bitmap bank 3's read clock (336.0 ps in func,
387.6 ps in shift), 62.6 ps ahead of the mean of the registers that write and read its macro, where the clock plan
puts each macro clock pin 40 ps ahead. Against the latest pins it set the skew: 94.4 ps in func and 97.7 ps in shift
at SS, the second 0.8 ps above release 2.0's 96.9 ps. Its macro clock buffer ``macro_clock_7`` (BUFx6f, SLVT) hangs
on the tree net ``clock_tree_86`` with no delay buffer in front, while the same macro's write clock buffer has one
(353.9 ps). The skew ECO was to give such a buffer its LVT flavour, but it judged each macro clock pin against the
earliest register of the whole design (374.5 ps at SS), not against the macro's own registers, so the lead it saw
was 38.5 ps and it swapped nothing.

``make eco-macro`` (flow/eco_macro_clock.tcl) judges each macro clock buffer against its own macro's registers, found
by the tree stage's rule, on the ``hold`` variant and its own extraction, at the flow's 8 threads (the stage took 18
minutes with the extraction, final report and GDS). A buffer whose pin leads by more than 40 ps at SS takes its LVT
flavour when that brings the lead nearer 40 ps, hold (func, slow and fast corners) stays at its value before the
stage, and setup stays at its value or 1 ps, whichever is lower, after the resizer's Vt swaps where it falls below; the
shift mode's hold is checked after the last swap. Earliest pin first:

- ``macro_clock_7`` (bitmap bank 3, read clock): 336.0 to 344.0 ps at SS, lead 62.6 to 54.6 ps. The flavour changes
  the load on ``clock_tree_86`` and took the arrival at its other pins 0.05 ps earlier, and setup from +0.017 to
  -0.044 ps; one Vt swap (``place14359`` to SLVT) brought it to +0.041 ps.
- Bitmap bank 2's write and read clocks (49.8 and 48.1 ps of lead to 37.2 and 35.3 ps), bank 1's write clock (45.0 to
  37.9 ps), bank 3's write clock (44.7 to 37.6 ps), and the store's bank 5 low (50.9 to 44.1 ps), bank 2 high (54.3 to
  46.6 ps) and bank 2 low (45.0 to 38.5 ps): kept. Setup rose to +0.77 ps, since the write clocks capture the paths
  that bound it.
- The store's bank 1 low (45.4 ps) was refused for hold: a trial of the stage with a hold floor of 1 ps, run on the
  views' extraction before the floor was set to the value before the stage, kept it and read a worst hold of 1.24 ps. Bitmap bank 1's read clock and the
  store's bank 3 high, bank 6 high and bank 6 low (41.8 to 43.6 ps) were left, since the swap would take them further
  from 40 ps than they are. The store's bank 1 high (47.8 ps) and bank 7 high (40.8 ps) have LVT buffers already.

Nine cells changed flavour and no wire changed (70,289 routed nets, none without a wire after). The flow's final
report of the ``macro`` variant::

    slow setup wns 0.8 tns 0.0 hold wns 16.1 tns 0.0
    fast setup wns 212.9 tns 0.0 hold wns 3.0 tns 0.0

The clock report on sign-off's extraction of the ``hold`` variant, whose wires are this variant's: the earliest pin at
SS is still bank 3's read clock (344.0 ps in func, 395.7 ps in shift), and the skew falls from 94.4 to 86.4 ps in func
and from 97.7 to 89.7 ps in shift at SS, and from 78.9 to 75.8 ps at TT, where the earliest pin is now the store's
bank 1 high (279.5 ps). Insertion does not change. The picture of the ``hold`` variant stands for this one, since the
swaps move no wire (the pictures drawn from both DEFs are the same file).

Verdicts
--------

``make views-commit`` wrote the hand-off views of the ``macro`` variant (DEF sha1 4a26b7f99488), and
``make signoff SIGNOFF_ARGS=--record``, whose default variant is now ``macro``, judged it: **SIGNOFF PASS**, 30 checks
passed, with frozen, antenna, levels and record with nothing to judge. ``rebuilt`` passed on the new views, and
``faults`` caught all three patches. The ``slack`` items:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +0.8 ps (bitmap bank 0's read data to its write mask)
     - +16.1 ps
   * - func, TT
     - +181.3 ps
     - +8.6 ps
   * - func, FF
     - +220.3 ps
     - +3.0 ps (an ingress register to a scan input of the configuration crossing)
   * - shift, SS / TT / FF
     - +5,101 / +5,314 / +5,427 ps
     - +6.0 / +8.6 / +3.0 ps

runs/signoff.csv holds this run's figures. The same command on the ``hold`` variant before the macro clock ECO
(``SIGNOFF_VARIANT=hold``, views DEF aa0b849aa438) also ended SIGNOFF PASS, with setup +0.0 ps (17 fs) and the same
hold.

Sign-off of the skew variant
----------------------------

``make views-commit`` wrote the hand-off views of the ``skew`` variant (DEF sha1 d8db5e61a6fc), and
``make signoff SIGNOFF_ARGS=--record`` judged it: SIGNOFF OPEN (not signed off), 29 checks passed, ``slack`` open
through its pending row, and frozen, antenna, levels and record with nothing to judge. ``rebuilt`` passed on the new
views, and ``faults`` caught all three patches. The ``slack`` items that miss are all hold::

    fail hold/func/SS: -0.00481 ns (at least 0), scan_in[6] to u_transmit.u_store.g_channel[1].g_slice[5].read_slice[10]$_DFF_P_/SI; 1 of 25086 endpoints miss
    fail hold/func/TT: -0.001887 ns (at least 0), scan_in[6] to u_transmit.u_store.g_channel[1].g_slice[5].read_slice[10]$_DFF_P_/SI; 1 of 25086 endpoints miss
    fail hold/func/FF: -0.005708 ns (at least 0), u_transmit.u_store.g_channel[0].g_slice[0].read_slice[19]$_DFF_P_/QN to u_transmit.u_failover.u_replays.count[11]$_SDFFE_PP0P_/SI; 16 of 25086 endpoints miss
    fail hold/shift/SS: -0.018736 ns (at least 0), ring_in_addr[2] to u_ring_node.ring_out_addr[2]$_SDFF_PP0_/D; 6 of 25085 endpoints miss
    fail hold/shift/TT: -0.007984 ns (at least 0), scan_in[6] to u_transmit.u_store.g_channel[1].g_slice[5].read_slice[10]$_DFF_P_/SI; 3 of 25085 endpoints miss
    fail hold/shift/FF: -0.009249 ns (at least 0), scan_in[6] to u_transmit.u_store.g_channel[1].g_slice[5].read_slice[10]$_DFF_P_/SI; 87 of 25085 endpoints miss

They stand in signoff/pending under ``bohinj_lfs:slack:hold/*``, and runs/signoff.csv holds this run's figures. The
same run on the ``vt`` variant before the skew ECO (``make signoff SIGNOFF_VARIANT=vt``, views DEF 7c003bcfaf42) read
-11.8 ps in func at SS, -9.6 ps on 19 endpoints in func at FF, -16.6 ps in shift at SS (``scan_in[6]``) and 66
endpoints in shift at FF. The skew ECO's swaps make the latest branches earlier, which helps the paths into them, and
move the mean ``scan_clk`` arrival earlier, which the ports' shift budget follows: ``ring_in_addr[2]``, whose capture
register is on the ring tree that the stage leaves alone, went from -10.1 to -18.7 ps at SS.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0, hold variant
     - Sixth pass, skew variant
     - Sixth pass, hold variant
     - Sixth pass, macro variant
   * - setup, func, SS
     - +3.0 ps
     - +0.0 ps (18 fs)
     - +0.0 ps (17 fs)
     - +0.8 ps
   * - hold, worst of both modes and three corners
     - +0.4 ps (shift, FF)
     - -18.7 ps (shift, SS); func -4.8 / -1.9 / -5.7 ps at SS / TT / FF
     - +3.0 ps (FF, both modes)
     - +3.0 ps (FF, both modes)
   * - slew, capacitance, fanout
     - none over
     - none over
     - none over
     - none over
   * - port registers from the mean arrival; clock pin slew at TT
     - 32.5 ps; 27.7 ps
     - 24.1 ps (func, SS); 24.8 ps
     - passed, figures not kept
     - 24.2 ps (func, SS); 24.8 ps
   * - static IR drop, VDD / VSS
     - 2.46% / 2.71%
     - 2.37% / 2.84%
     - passed, figures not kept
     - 2.37% / 2.84%
   * - cell area, wire length, power (workload)
     - 9,693 um2, 911 mm, 181.2 mW
     - 9,875 um2, 921 mm, 182.0 mW
     - 9,893 um2, 921 mm, 182.1 mW
     - 9,893 um2, 921 mm, 182.0 mW
   * - cells after synthesis (sign-off ``size``)
     - 45,763
     - 46,139
     - 46,139
     - 46,139
   * - coverage, mutants
     - 99.2 / 98.6%, 30 of 30 and 19 of 20
     - 99.5 / 99.0%, 30 of 30 and 19 of 20
     - 99.5 / 99.0%, 30 of 30 and 19 of 20
     - 99.5 / 99.0% lines / branches, 30 of 30 and 19 of 20

The ``hold`` variant's sign-off run was followed by the ``macro`` variant's in the same folder, which a run empties
first, so only its printed verdicts and runs/signoff.csv figures were kept.

Own checks (``make own-checks`` within ``make signoff``, on the ``macro`` variant): scan shift simulation PASS (8
chains of 1,303 or 1,304 flops, 1,561 cycles), four-state reset simulation PASS (16 and 32 cycles from the unknown
state, 16 cycles from four random states), design figures PASS (hold buffers 8.05% of the cell area, SLVT 11.18% of
cells, 53.05% at the start and 57.01% routed, outline 1.1995), clock report FAIL on the targets still missed:

.. list-table::
   :header-rows: 1

   * - Clock, mode
     - Insertion SS / TT / FF (ps)
     - Skew SS / TT / FF (ps)
     - ``hold`` variant: insertion; skew
     - Release 2.0: insertion; skew
   * - ``clk``, func
     - 430.4 / 355.3 / 317.3
     - 86.4 / 75.8 / 76.0
     - 430.4 / 355.3 / 317.3; 94.4 / 78.9 / 76.0
     - 443.2 / 357.9 / 314.2; 96.9 / 82.2 / 76.6
   * - ``ring_clk``, func
     - 433.1 / 318.5 / 251.8
     - 10.5 / 9.3 / 8.9
     - the same
     - 433.2 / 320.1 / 254.7; 17.4 / 16.3 / 16.0
   * - ``scan_clk``, shift
     - 485.3 / 391.4 / 344.3
     - 89.7 / 75.8 / 76.0
     - 485.3 / 391.4 / 344.3; 97.7 / 78.9 / 76.0
     - 495.1 / 394.1 / 341.3; 96.9 / 82.2 / 76.6

Every figure at SS and TT is at or below release 2.0's. At FF, where both targets are met, insertion is up to 3.1 ps
above it. The earliest clock pin at SS is still bitmap bank 3's read clock (344.0 ps in func), 54.6 ps ahead of its
registers' mean against the plan's 40 ps; its macro clock buffer now has the LVT flavour, the slowest that the flow
uses, and delaying it further would need a wire change. It sets the skew with the latest ``clk`` register at
430.4 ps. In shift the latest pins are the ring node's registers and the ring-side synchronizers (485.3 ps), behind
the scan clock mux of the ring tree.

What failed or was not checked
------------------------------

- The clock report fails on insertion at SS and TT in both modes and on skew at SS in both modes (section Figures);
  they stand in signoff/pending.
- The macro clock ECO leaves bitmap bank 3's read clock 54.6 ps ahead of its registers at SS; its buffer has no
  slower flavour in the flow's list, and a delay buffer in front of it would need routing.
- The skew ECO's own check of shift hold covers the paths between registers, not the ports; the hold ECO after it
  repairs the ports.
- ``make views-compare`` was not run on this database.
