Bohinj-LFS design review
========================

The plan was reviewed before design work by working concrete cases through it: area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each fault below
was shown with a failing case, and the plan was fixed. The link protocol was then reviewed again in the same way, and
its fixes are part of Bohinj-LFS interface. The findings of the model checking are listed in Bohinj-LFS model checking.

Severity is high where a word can be lost, delivered twice or the link can stop, medium where a check, a counter or a
margin is wrong, and low where a stated figure was wrong but the design met the requirement.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With A 5 ahead of B and losses of 100 and 102 on A, A's 101 opens a gap without setting its bit, and B's 101
       is delivered a second time
     - high
     - Every word delivered above ``cum`` sets its bit, and heads compare with ``cum`` and ``hi`` as updated in the
       lookup's second cycle
     - filter model, loss, bitmap
   * - DR-2
     - With B 400 behind and losses of 1000 and 1300 on A, ``cum`` waits for the later gap, the store fills, and
       recurring losses halve throughput
     - high
     - ``cum`` follows the oldest gap of an ordered gap list
     - filter model, loss
   * - DR-3
     - At full load with B 10 behind, a loss of 500 to 504 on A makes fills and new words compete for the output, and
       both buffers overflow, dropping the only copy
     - high
     - Fills go first, a full buffer drops on the rail that is ahead, both heads can be discarded in one cycle, and the
       absorbed burst is stated
     - filter model, burst
   * - DR-4
     - With B down, the far end loses 0x1201 and keeps acknowledging 0x1200. One flipped bit makes it 0x1300, which
       retires 0x1201 so that it can never be replayed, and the link stops.
     - high
     - Control fields carry their own CRC, and a failing control word is not used
     - protocol model, noise
   * - DR-5
     - A core reset at one end restarts its sequence at 0, and the far filter drops its frames as out of window, or
       discards them as duplicates and acknowledges them
     - high
     - Link start with ``init`` and ``init_ack``, a guard time, and both ends restarting at sequence 0
     - protocol model, linkstart
   * - DR-6
     - A return skew of 2 cycles makes every acknowledgment on the slower rail count as an error
     - medium
     - Acknowledgments in the half of the sequence space behind ``tail`` are ignored without a count
     - workload, loss
   * - DR-7
     - A ring reset during a ring write clears address and data under the core's capture, and the core writes 0 or a
       mix of bits
     - medium
     - Crossing address and data flops are outside the domain resets and load only while the handshake is idle
     - resets
   * - DR-8
     - A core reset alone restores the core's defaults while the shadows still read the programmed values
     - medium
     - The core asks for a reload of every writable shadow before the link may start
     - registers, resets
   * - DR-9
     - The store's 64 mW over about 0.03 mm2 with one feed point per bump gives 3.4 to 4.2% static drop (estimate)
     - high
     - Bump pads modelled with several source points each, and denser M8 and M9 over the store
     - signoff run ir check
   * - DR-10
     - M6 and M8 are both horizontal and no layer joins them, so M9 reaches the macro pins only where the straps overlap
     - medium
     - Coarse vertical M7 straps join M6 and M8
     - signoff run grid check, signoff run ir check
   * - DR-11
     - A macro clock offset under about 36 ps breaks hold on the macro inputs, and one of 50 ps with 30 ps of flop skew
       reaches the skew limit
     - medium
     - Offset 40 ps plus or minus 5, flop skew held to 30 ps, each macro's offset reported
     - clock report script, hold at FF in signoff run
   * - DR-12
     - Two words are in flight to the store when new words stop, and with ``(head - 1 - tail) mod 8 = 0`` the first read
       slips to cycle 6, one more than the table showed
     - low
     - Failover table corrected to 6 cycles worst case, within the 8-cycle requirement
     - failover
   * - DR-13
     - The 484 um trunk with test mux, clock gate and two leaf levels is 337 to 378 ps (estimate) against the 350 ps
       cap
     - medium
     - SLVT trunk and far-corner gates, M6 and M7 wire resistance for the tree builder, one clock gate per slice of
       about 32 bits
     - clock report script

Link protocol
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - A short outage of both receive rails sent the link to its restart state, which cleared the store although neither
       end was reset, and 1,500 accepted words were lost without notice
     - high
     - The link restarts only after a core reset or a late ``init``. With both rails down, transmit stalls and keeps
       the store, the sequence numbers and the filter, and replays when a rail returns.
     - protocol model, failover
   * - DR-15
     - After a restart, frames and acknowledgments still in flight on the slower rail (750 against 50 cycles one way)
       were taken as new, so later words with those numbers were discarded as seen
     - high
     - ``QUIET`` ignores every received frame, acknowledgment and link-start field for ``QUIET_TIME``, which covers the
       guard time and the slower round trip
     - protocol model, linkstart
   * - DR-16
     - A reset end went active on the peer's first answer and accepted words, then saw the peer's ``init`` after the
       guard time, restarted and erased them. One corrupted control word did the same.
     - high
     - ``WAIT`` goes ``ACTIVE`` on a received ``init_ack``, an ``ACTIVE`` end answers ``init_ack`` after each ``init``,
       and ``tun_tx_ready`` stays low until a usable word without ``init`` arrives
     - protocol model, linkstart, noise
   * - DR-17
     - With one-way cuts (far to near on A, near to far on B), each end chose its transmit rail from its own receive
       monitors and sent into the cut fiber, and the link hung
     - high
     - Each end reports its receive state of both rails in ``rx_up`` on both rails, and ``tx_ok`` follows the far end's
       report
     - protocol model, oneway
   * - DR-18
     - Noise from a cut fiber passed the CRC-8 once in 256 words, so a false ``init`` or acknowledgment arrived about
       every 512 cycles, before the rail was declared down
     - high
     - ``ctl_crc`` widened to a CRC-32, and control fields and frames from a rail that is down are not used
     - noise
   * - DR-19
     - The decapsulator was not told when the receive sequence restarted at 0 after the far end's reset, and ordered the
       new words against the old ones
     - medium
     - ``tun_rx_active`` output, low outside ``ACTIVE``. The decapsulator discards its ordering state when it falls and
       expects sequence 0 when it rises.
     - linkstart

Model checking
--------------

The protocol model found three cases against the interface's rules. Their fixes were checked in the model and are in
the interface and the RTL. Each has a testbench case, and the P1 and P2 cases fail on the RTL from before the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A control word lost during link start delays one end's ``ACTIVE``, so the other end's last ``WAIT`` word on the
       slower rail arrives after its guard time and restarts it while the first end accepts words
     - high
     - An ``ACTIVE`` end restarts only on ``init`` = 1 with ``init_ack`` = 0 after the guard time
     - protocol model; linkstart run (both directions) and the forged late ``WAIT`` word in the registers run
   * - P2
     - A replay that starts on a full store just before its acknowledgment arrives sends a copy that lands more than
       2,048 behind ``cum`` + 1 with two cycles of rail skew, and is counted as out of window on legal traffic
     - medium
     - A frame in the half of the sequence space behind ``cum`` + 1 is a duplicate, as for stale acknowledgments
     - protocol model; timeout run at skews 2 to 16; forged frames on both sides of each edge in the registers run
   * - P3
     - ``QUIET_TIME`` equal to the guard time plus the slower round trip lets a reset end go ``ACTIVE`` on an old
       answer while the far end restarts
     - medium
     - ``QUIET_TIME`` must also cover the far end's turnaround, stated in the interface; the defaults have the margin
     - protocol model; linkstart run with ``QUIET_TIME`` at the bound and one rail cut

Closure of the first full pass
------------------------------

The first full pass reached the GDS and the full sign-off run. Its misses were read back to their causes in the same
way, each with its failing case, and fixed in the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The worst register's clock arrived at 617 ps once routed and extracted, against 419 ps on the placement
       estimate and 486 ps on the global-route estimate that the tree was balanced on, so 251 ps of skew appeared
       after routing. The global-route estimate kept a double-width rule that detailed routing did not draw, and 77% of
       the branch wire was on M4 and M5.
     - high
     - Branches on M6 and M7 at the normal width, and the balance measured on global-route parasitics
       (runs/clock_path.rst, runs/clock_tree.rst). The fitted layer table meant for it was never read (C9).
     - clock report at three corners; sign-off ``clocks``
   * - C2
     - The scan stitching compared the timer's cell names with the database's, which escape bus brackets, so 510 of
       the 523 ``ring_clk`` flops were stitched among core flops. In shift every such step launched from the early
       ring tree into the late core tree: hold -308 ps at SS.
     - high
     - Database names on both sides; the stitching stops on a ring flop whose name the database does not know
     - placement log (521 ring scan flops at the end of the first chain); sign-off ``slack`` in shift; scan shift
       simulation
   * - C3
     - In shift the ring flops took ``scan_clk`` about 250 ps before the core flops, so ``ring_out_data`` missed output
       hold by 107 ps against the mean arrival of ``scan_clk``
     - medium
     - The ring tree gets delay buffers at its root up to the core tree's balance target
     - sign-off ``slack`` in shift; clock report in shift
   * - C4
     - In shift the timer passed no rising edge through a clock gate whose SE is held at 1, so 7,792 registers had no
       arrival, and the clock report left them out
     - medium
     - The report times the shift clock network with ``scan_en`` free and ``test_mode`` held, and checks that no clock
       pin moves when ``scan_en`` is released
     - clock report and its bad input in ``make own-checks-selftest``
   * - C5
     - A store-grid M8 to M9 via at a crossing clipped by a strap end sat off the crossing's centre and reached 0.08 um
       into the next VDD strap: a VDD to VSS short at (52.76, 16.20) um
     - high
     - Vias only where two straps of one net fully cross
     - sign-off ``routing`` and ``lvs``
   * - C6
     - The bitmap macros reached M8 only through M6 runs of up to 13 um to one M7 pair, and saw 3.95% (VDD) and 4.34%
       (VSS) of static drop
     - medium
     - A grid of their own with five M5 pairs and two M7 pairs over each macro body (trial on the first pass's layout:
       2.16% and 2.72%)
     - sign-off ``ir`` and ``grid``
   * - C7
     - The enables of cloned clock gates reached clones up to 100 um apart with no repair after the cloning: 434 ps of
       slew against 320
     - medium
     - Design-rule repair after the tree, and repair to 20% inside the slew limit
     - sign-off ``electrical``
   * - C8
     - The ECO stage's detailed routing stopped on a pin without an access point (DRT-1231), on a net it had not
       touched
     - low
     - On that error the nets of the failing cell are routed again, up to three times, before every signal net is.
       New cells are legalised with a free site on each side, and the design is routed globally in full before the
       changes are followed (runs/clock_balance_eco.rst)
     - ECO stages
   * - C9
     - flow/config.mk names the fitted layer table in ``SET_RC_TCL``, which this ORFS release does not read, so every
       stage estimated with the platform's table, and the tree was balanced on it
     - high
     - ``LAYER_PARASITICS_FILE``, from the third full pass on (runs/third_full_pass.rst)
     - placement and tree stage logs (which table is sourced); runs/rail_pins.rst
   * - C10
     - The tree was balanced at SS only, and its delay buffers scale by 1.76 between SS and FF against about 1.36 for
       the wire-dominated branches, so the routed tree drifts apart at FF
     - high
     - The global routing stage plans the delay buffers at SS and FF together on its own routes (third full pass);
       the ECO stage does the same on the routed design's extraction
     - clock report at three corners; runs/clock_balance_eco.rst, runs/third_full_pass.rst
   * - C11
     - The tree was balanced on the tree stage's own global route, but the routing stage routes every net again and
       the trunks take other routes: the second pass was balanced to 521.5 ps and its latest register read 708 ps on
       the routing stage's routes and 680 ps extracted
     - high
     - The routing stage takes the tree stage's delay buffers out and plans them again on its own routes, which the
       detailed router follows, then reads the SDC again and repairs setup and hold
     - clock report; runs/third_full_pass.rst
   * - C12
     - The port budgets name a reference register chosen against the tree stage's tree (``at_mean_arrival``); after a
       later balance that register is no longer at the mean, and repair works to stale budgets (in the third pass the
       worst hold endpoint, a rail A input register, read -100.2 ps before the SDC was read again and -80.5 ps after)
     - medium
     - The SDC is read again after each balance, before repair
     - sign-off ``clocks`` (port registers); runs/third_full_pass.rst
   * - C13
     - Hold in the shift mode was repaired nowhere: the shift SDC cannot be read on top of the func one, since the
       func SDC gives every port a delay with a reference pin that OpenSTA can neither replace nor unset (the read
       stops at the first port delay; ORD-2018 in the second pass)
     - medium
     - The routing stage sets up the shift clock inside the func constraints (``scan_clk`` on both clock muxes,
       ``test_mode`` held, ``scan_en`` free), repairs hold on the paths between registers, and restores the func
       constraints, which it writes out as it read them (flow/shift_hold_repair.tcl)
     - sign-off ``slack`` in shift; runs/fourth_full_pass.rst
   * - C14
     - The repair at global routing legalised the whole design after placing its buffers: cells moved by 9.8 mm in
       all, up to 19.4 um, registers and tree cells among them, and the incremental route drew their clock nets
       again, so the tree balanced before the repair was not the tree that was routed
     - high
     - The balance rounds and the repair legalise only new and resized cells and hold every other cell; the tree is
       measured again after the repair and balanced in up to three more rounds
     - clock report; runs/fourth_full_pass.rst
   * - C15
     - The setup repair at global routing times unchanged nets on global-route parasitics read from SPEF and changed
       nets on placement estimates; it removed buffers and swapped pins, which leave nets whose parasitic networks
       no longer fit their pins, and its result read 420 ps worse on the routes after it
     - medium
     - The stage's repair skips buffer removal and pin swaps (mk/grt.mk)
     - runs/fourth_full_pass.rst
   * - C16
     - Over the sixteen store macros, whose obstructions cover M1 to M4, M6 is the only horizontal routing layer, and
       the platform's global-route setting took a quarter of its tracks as on every layer. East-west nets across the
       store found it full and were routed around the macro rows: on the fourth pass's routing stage database a full
       global route drew 450 nets of over 20 um at more than 2.5 times their pin span, and the detailed router
       followed (the worst slew nets, the read gate enable nets, the clock branches over the store)
     - high
     - M6 keeps its full capacity at global routing, less the supply straps (flow/route_capacity.tcl): 9 such nets,
       1,043 mm of wire against 1,241 mm
     - runs/fifth_full_pass.rst
   * - C17
     - The repair at global routing times the nets it changes on placement estimates and routes them once, at its
       end; nothing checked setup or slew on the routes that it drew
     - medium
     - Closing rounds read setup and slew on the last routes and repair again while either misses, up to two more
       times (flow/global_route_post.tcl)
     - runs/fifth_full_pass.rst
   * - C18
     - Hold was last repaired at global routing, to a margin of 10 ps, and the routed design missed it by about 11 ps
       at FF in both modes (fourth pass: 66 endpoints in func, 93 in shift); the ECO stages that existed routed the
       whole design again, which redraws the clock trunks
     - medium
     - A hold ECO on the routed design's extraction after the Vt swaps, in both modes, to a margin of 4 ps, routes
       again only the nets whose pins changed (flow/eco_hold.tcl). In the shift mode it also sets the budget of
       every scan and functional port, with the reference register chosen as the shift constraints choose it
       (scan_en held), since the register paths alone left two scan input ports at -3.6 and -0.3 ps in the fifth
       pass's run A. The budgets are set against each corner's register, as sign-off sets them, and the routing
       also clears the signal nets within 1 um of a changed cell and the nets on pins listed in
       flow/eco_hold_access_pins.txt, which took the sixth pass through detailed routing with no marker
     - sign-off ``slack``; runs/fifth_full_pass.rst
   * - C19
     - The balance at global routing pads the branches of the core tree in steps of one delay buffer (about 32 ps at
       SS), and the padded branches came out up to 17 ps after the latest register without a delay buffer (443.2
       against 426.0 ps in the fifth pass); against the earliest macro clock pin (346.3 ps) they set the skew of
       96.9 ps at SS and 82.2 ps at TT
     - medium
     - A skew ECO on the routed design gives the delay buffers on the latest branches their SLVT flavour, which has
       the same pins, while the earliest arrival holds and setup, hold and the shift mode's hold between registers
       stay at their values before it or above 1 ps (flow/eco_skew.tcl); no wire changes. On the sixth pass it took
       the latest ``clk`` pin from 446.3 to 430.3 ps at SS
     - own clock report; runs/clock_tree.rst, runs/sixth_full_pass.rst
   * - C20
     - The skew ECO judges each macro clock buffer against the earliest register of the whole design, where the
       clock plan puts each macro clock pin 40 ps ahead of the registers that write and read its macro; on the sixth
       pass bitmap bank 3's read clock ran 62.6 ps ahead of its own registers at SS and was the earliest pin in both
       modes, which set the skew (94.4 ps in func, 97.7 ps in shift)
     - medium
     - A macro clock ECO after the hold ECO judges each macro clock buffer against its own macro's registers, by the
       tree stage's rule, and gives it the LVT flavour where that brings it nearer 40 ps while hold stays and setup
       holds after Vt swaps (flow/eco_macro_clock.tcl); no wire changes. On the sixth pass it took the skew at SS to
       86.4 ps in func and 89.7 ps in shift
     - own clock report; runs/sixth_full_pass.rst
