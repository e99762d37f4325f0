Bohinj-LFS specification
========================

Bohinj-LFS is the link-failover path switcher for one tunneled PCIe x8 link. It sits between the tunnel encapsulator on
the west and two optical framers, rail A on the north and rail B on the east. The words that the encapsulator hands us
are numbered, protected by a CRC-32, sent on each rail that the far end reports as working, and kept in a replay store
until the far end acknowledges them. On receive we check both rails, deliver each sequence once and return cumulative
acknowledgments. When a rail fails, we move to the other rail and replay what is not yet acknowledged.

The block is flat, in ASAP7, at 1.0 GHz, with about 50,000 cells after scan (estimate), 16 ``fakeram_256x128`` and
4 ``fakeregfile_64x64`` macros. The ports, registers and their behaviour are given in Bohinj-LFS interface and
are not repeated here. Figures that rest on the abstract SRAM views, or that a run has not yet measured, are marked as
estimates.

Data flow
---------

One 256-bit word a cycle is 256 Gb/s, the Gen5 x8 rate, so the core clock is 1.0 GHz and no path may stall the
stream at full load.

Transmit:

- The ingress registers the tunnel word behind a skid buffer, so ``tun_tx_ready`` leaves a flop.
- The sequencer gives each accepted word the next 16-bit sequence number and writes it to the store at slot
  ``seq[10:0]``. It keeps ``head`` (next number) and ``tail`` (oldest unacknowledged).
- The replay store has eight banks of two ``fakeram_256x128`` (bits 127:0 and 255:128). The bank is ``seq[2:0]`` and
  the row is ``seq[10:3]``, so consecutive words rotate over the banks. A bank does one write or one read a cycle.
- The framer selects the new word or the replayed word, computes the frame CRC-32 over ``{seq, data}``, adds the
  control word and its CRC-32, and registers both rails' outputs. Both enabled rails carry the same frame in the same
  cycle.
- The acknowledgment tracker retires words in order from cumulative acknowledgments on both rails and runs the replay
  timer. The failover controller holds ``tx_ok`` and starts replays.

Receive:

- Each rail is registered at its edge. The frame CRC-32 is checked over two stages, and the control CRC-32 in one.
- Checked frames enter a per-rail elastic buffer of ``EB_DEPTH`` words. The rails cannot stall, so a full buffer drops
  the incoming frame.
- The duplicate filter looks at both buffer heads each cycle, delivers each sequence once through the tunnel receive
  port and keeps ``cum`` and ``hi``. The seen-bitmap lives in the four ``fakeregfile_64x64``.
- The acknowledgment generator sends ``cum`` in the control word of both rails.

Each cycle on each rail carries a control word: heartbeat, acknowledgment, the two link-start bits and ``rx_up``, the
sending end's receive state of both rails. A receiver uses nothing from a control word whose CRC-32 fails, and nothing
but the heartbeat from a rail whose monitor is down. We widened the control check from the CRC-8 of the first plan to a
CRC-32 because noise from a cut fiber passes a CRC-8 once in 256 words, which gave a false ``init`` or acknowledgment
about every 512 cycles before the rail was even declared down. The CRC-32 lets noise through about once in 2^32 words,
and the monitor then keeps it out of the link state.

The transmit rails follow the far end's ``rx_up`` reports, not our own receive monitors. With one-way cuts (far to near
on rail A, near to far on rail B) each end sees one rail down and would send on the other, which is the rail cut in its
own sending direction, so a choice from the local monitors hangs the link.

Subsystems and units
--------------------

The RTL is split into three subsystems under the top. A signal that crosses a subsystem boundary leaves a register. Each
subsystem gets its own registered copy of the core reset, so that all of them enter and leave reset on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Subsystem
     - Units
     - Function
   * - ``lfs_transmit``
     - ``lfs_ingress``, ``lfs_sequencer``, ``lfs_replay_store`` (16 ``lfs_sram_256x128``), ``lfs_framer``,
       ``lfs_ack_tracker``, ``lfs_failover``, ``lfs_beat_gen``
     - Tunnel transmit port, numbering, store, CRCs and control word, rail outputs, retirement, replay, ``tx_ok``
   * - ``lfs_receive``
     - ``lfs_rail_rx`` with ``lfs_beat_monitor`` (one per rail), ``lfs_elastic_buffer`` (one per rail),
       ``lfs_dup_filter`` (4 ``lfs_sram_64x64``), ``lfs_ack_gen``
     - Rail inputs, CRC checks, monitors, buffers, duplicate filter, tunnel receive port, acknowledgments
   * - Control
     - ``lfs_link_start``, ``lfs_ring_node``, ``lfs_config_crossing``, ``lfs_status_crossing``
     - Link state, register ring and shadows, configuration and status between ``ring_clk`` and ``clk``
   * - Top (``bohinj_lfs``)
     - ``lfs_clock_mux`` (2), ``lfs_reset_sync`` (2), reset assertion flops and copies, ``tun_rx_active`` register
     - Clock roots, reset synchronizers

Shared pieces are ``lfs_pkg`` (types, CRC functions, register addresses, defaults), ``lfs_counter`` (saturating
16-bit status counter), ``lfs_clock_gate`` (one gate per slice of about 32 bits of a wide register, with the test
enable tied to ``scan_en``) and ``lfs_sync`` (two-flop synchronizer).

Between the subsystems:

- Receive passes ``control_a`` and ``control_b`` (checked control words with their ``usable`` bit), ``rx_up``, and
  ``ack_valid``/``ack_seq`` for the outgoing control words. The control words load at edge n+1 for pins sampled at
  edge n.
- Link start passes ``link_state``, ``link_active``, ``peer_active``, ``init`` and ``init_ack``, and a one-cycle
  ``link_clear`` in the first cycle after reset and on every entry to ``QUIET``. It clears the store pointers,
  ``tx_ok``, the filter and the bitmap. Receive answers with ``bitmap_clear_done``.
- The configuration crossing gives ``cfg`` and ``config_valid``. The status crossing takes a snapshot of the counters
  and pointers.

Clocks, modes and resets
------------------------

============  =================  ========  =========  ====================================================
Clock         Port position      Period    Mode       Drives
============  =================  ========  =========  ====================================================
``clk``       south-west corner  1.000 ns  ``func``   all but the ring node and the ring side of crossings
``ring_clk``  south edge         4.000 ns  ``func``   ring node, shadows, ring side of the crossings
``scan_clk``  south-west corner  10.00 ns  ``shift``  all flops and macros, through the two test clock muxes
============  =================  ========  =========  ====================================================

The three clocks are asynchronous to each other. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both
are 1, and the mux at the root of each domain selects ``scan_clk``, so all eight chains shift on one clock and need no
lockup latches. Each reset pin goes to a two-flop synchronizer in its own domain, which asserts at once and releases
after two edges. One more flop of the domain takes the synchronizer output before any logic does, so both edges of
every synchronous reset and load enable come from flops of that clock and are timed. All other flops reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. The synchronizer flops are the only flops outside
the chains, and ``test_mode`` bypasses them.

What a reset of each domain alone does, and its minimum length, are given in Bohinj-LFS interface, section Clocks and
resets (16 cycles of ``clk`` for ``rst_n``, 4 cycles of ``ring_clk`` for ``ring_rst_n``). The lengths suffice for
these reasons.

Core reset:

- The synchronizer output rises as soon as ``rst_n`` falls. The assertion flop takes it at the first edge, the
  subsystem copies at the second, and the control flops of the core are reset at the third. If ``rst_n`` falls within
  a flop's setup time of the first edge, the assertion flop may resolve late and every step comes one edge later. After
  ``rst_n`` rises the synchronizer takes two edges, the assertion flop one and the copies one more, so the control
  flops are reset at each edge from the third after ``rst_n`` falls to the fourth after it rises (the fifth if it rises
  within a flop's setup time of the first).
- The length is set by power-on, where both resets are asserted together and every flop starts at a random value. The
  ring side's request of the configuration crossing is reset at the third ``ring_clk`` edge after ``ring_rst_n`` falls,
  16 ns later at the latest. The core's request synchronizer is released at the fourth edge after ``rst_n`` rises and
  samples from the fifth, which is more than 16 + 4 = 20 ns after the fall with a 16-cycle reset. It therefore sees the
  request at 0 and captures no vector that the ring side has not loaded, with 4 ns of margin. With 8 cycles it could
  capture a random vector and run on it until the defaults arrive.
- In the status crossing the ring side can still capture a request that it saw before the reset. The core drops its
  request at the third edge (fourth at the latest), and the ring synchronizer and capture take up to three
  ``ring_clk`` edges more, so the last such capture is at most 4 + 12 = 16 ns after ``rst_n`` falls. The held snapshot loads only at an edge after a cycle with its reset copy at 0, so its last load
  before the reset is a whole snapshot at the second edge (third at the latest). It is not loaded during the reset, nor
  for four release edges and seven settling cycles after it, so it is stable until at least 16 + 4 + 7 = 27 ns after
  ``rst_n`` falls, 11 ns after the last capture. The acknowledge of that capture falls at the ring side within 16 ns
  and at the core within two more edges, 18 ns, before the first new request at 27 ns. A reset of 8 cycles would leave
  3 ns and 1 ns of these margins.
- The configuration crossing needs no length. The ring side keeps its held vector while its request or its
  synchronized acknowledge is high. A core reset sets ``core_reload`` and holds it until the core has captured a vector,
  so the reload is a level, and a request in flight is captured again from the same vector after the reset.
- The 64-row bitmap clear runs after the reset, behind ``bitmap_clear_done``, so the reset need not cover it. The link
  then stays in ``QUIET`` for ``QUIET_TIME`` and until the configuration has arrived.

Ring reset:

- The ring domain has an assertion flop and one reset flop after its synchronizer. Its flops are reset at each
  ``ring_clk`` edge from the third after ``ring_rst_n`` falls (fourth at the latest) to the fourth after it rises
  (fifth at the latest).
- The configuration crossing is the case to check. The ring side drops its request at the third edge, 16 ns after
  ``ring_rst_n`` falls at the latest. The core sees that within two ``clk`` edges and drops its acknowledge at the third,
  so the core stops capturing within about 19 ns. The ring side's acknowledge synchronizer restarts at 0, so the ring
  side believes itself idle from the first edge after the release and may load the held vector then. That is at least
  4 + 4 = 8 ``ring_clk`` cycles (32 ns) after the reset starts, so 13 ns of margin.
- In the status crossing the core keeps its snapshot while its own request is high, and the ring side recaptures it
  after release. The shadows read 0 until the first snapshot after the reset, which arrives within the 16-cycle bound of
  Bohinj-LFS interface, section Register ring.

When both resets are applied together, in either order, the ring side sends its default vector (its dirty flag is set
by reset) and the core asks for a reload, so the core ends up with the defaults and ``config_valid`` rises with the
first capture.

Sizes and margins
-----------------

Outline
~~~~~~~

The outline follows from the cell area, the macro area and the starting utilization:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.53}, \qquad W = \sqrt{1.2\,A_{core}}, \qquad H = W / 1.2

The macro area is 16 x 1,404.5 + 4 x 234.1 = 23,408 um2 (16.72 x 84.0 um and 8.36 x 28.0 um in the LEF). The cell
area is 7,000 to 8,000 um2 for about 50,000 cells (estimate). With 7,500 um2 the core is 58,300 um2, or about
264 x 220 um. This is an estimate. The first synthesis run gives the cell area, the outline is then recomputed with the
same formula, and it is fixed at RTL freeze. ``EB_DEPTH`` moves the size most. The first synthesis gave 41,534 cells
at ``EB_DEPTH`` 4 and about 834 cells for each buffer word across both rails, well below the plan's 2,000, so we set
``EB_DEPTH`` to 6, the value nearest to 50,000 cells. The run record of the first synthesis gives the count by unit.

The outline was fixed at RTL freeze from the synthesis of the frozen RTL: a die of 269.46 x 224.64 um (ratio 1.1995)
with a core of 265.14 x 220.32 um inside a 2.16 um margin, at 53.0% starting utilization. The flow sets this die and
core, and the floorplan check holds both to it. A later netlist moves only the starting utilization, which the
floorplan stage reports.

===================================================  ======================================
Part                                                 Cells after scan (estimate)
===================================================  ======================================
Elastic buffers, 2 x 4 words                         16,000
CRC generation and two checks                        9,000
Store write and read datapath                        6,000
Ingress, framer, rail and tunnel registers           9,000
Filter, bitmap control, tracker, failover, monitors  6,000
Registers, ring node, crossings                      3,000
Total                                                about 50,000 until the first synthesis
===================================================  ======================================

Port budgets
~~~~~~~~~~~~

Input and output delays count from the mean clock arrival at our registers, so the insertion drops out and only a port
register's distance from the mean enters. We take that as the 30 ps flop skew. With the 30 ps setup uncertainty and the
data path derated by 5%, a port path has

.. math::

   t_{path} \le \frac{T - t_{port} - 30\,\mathrm{ps} - 30\,\mathrm{ps}}{1.05}

.. list-table::
   :header-rows: 1

   * - Ports
     - Period
     - External delay
     - Left for the path
     - What uses it
   * - ``tun_*`` (west)
     - 1,000 ps
     - 400 ps
     - 514 ps
     - Port buffer and route to or from the port register
   * - ``rail_a_*`` (north), ``rail_b_*`` (east)
     - 1,000 ps
     - 500 ps
     - 419 ps
     - Port buffer and route to or from the port register
   * - ``ring_in_*``, ``ring_out_*`` (south)
     - 4,000 ps
     - 1,600 ps
     - 2,229 ps
     - Node match and read multiplexer between ``ring_in_*`` and the ``ring_out_*`` registers

The tunnel and rail ports are registered at their edges, so these paths hold only a buffer and a short route, and the
budgets are wide. The minimum external delays are 0, so hold at the ports needs the path to cover the 10 ps hold
uncertainty and the port register's offset from the mean. Hold repair adds what is missing, within the hold buffer
limit. In ``shift``, ``test_mode`` and ``scan_en`` are constant, and ``scan_in`` and ``scan_out`` get 4.0 ns against
``scan_clk``, which leaves 5.66 ns by the same formula for a route from the south edge to a chain end anywhere on the
die.

Clock plan
~~~~~~~~~~

The tree starts at the ``clk`` pin in the south-west corner. The farthest loads are the hub and rail registers in the
north-east corner, 264 + 220 = 484 um away along the routing. Insertion must be at most 350 ps from the pin to each
flop and macro clock pin at SS, and skew at most 80 ps.

A 484 um path with the test mux, a clock gate and two leaf levels comes to 337 to 378 ps (estimate), which leaves no
margin against 350 ps. At SS an SLVT buffer stage costs 35 to 40 ps with its wire, so the number of stages on the
longest path sets the insertion. We therefore build the core tree ourselves (flow/cts.tcl) with as few stages as the
distance needs:

- Registers without a clock gate are grouped in clusters of at most 24 within 36 um, each behind a leaf buffer.
- A clock gate drives its own registers, as a leaf buffer does. Where a slice is spread, as the store's write data is
  beside its sixteen macros, the gate is cloned for each local group of its registers, and its enable net is then
  repaired like any data net.
- A buffer beside the mux drives one buffer beside it for each quarter of the leaf buffers and gates, split at the
  medians. Each quarter is split again until a group of at most 40 within 120 um fits one buffer. Each quarter gets a
  buffer at its centroid (moved off a macro to the nearest edge), and a branch longer than 200 um gets repeaters on
  the way. The branches between tree buffers route on M6 and M7, whose wires have about 12 ohm/um against 19 on M4
  and M5, at the normal width: a double-width rule could not be drawn under the kit's rect-only rule.
- The tree is routed globally with the flow's layers, and the subtrees that end early get delay buffers at their
  inputs until each is within 20 ps of the latest register, on global-route parasitics. The layer table fitted to the
  extraction (runs/clock_path.rst) was meant for this step, but the flow names it in a variable that ORFS does not
  read, so the platform's table served in both full passes. Balance on placement parasitics, in the first full pass,
  spread by 250 ps once routed, and balance on global-route parasitics, in the second, by 198 ps.
- On the routed design, an ECO stage measures the tree on its own extraction at SS and FF, takes the delay buffers
  out in its plan and pads each branch again from the root down, so that the latest register below each branch meets
  the target at both corners as nearly as one count allows (flow/eco_clock_plan.py, runs/clock_balance_eco.rst).
  Delay buffers scale by about 1.76 between SS and FF and the wire-dominated branches by about 1.36, so some 70 ps of
  spread remains at each corner even in the plan. Release 1.0 does not use it yet: the ECO stages end with a full
  reroute, which drew the trunk nets again and moved the clock that the repair had been planned on.

The far-corner path then has the mux, the root and its quarter buffer, one or two repeaters, three levels and the
clock gate. The tree builder's own trees, tried first, came to 380 to 520 ps at placement, mostly from a last level of
long star wires and from balance buffers above it. In the first full pass our tree came to 617 ps with 251 ps of skew
at SS once routed and extracted. The trials of runs/clock_tree.rst put the far registers of the present tree at about
530 ps at SS on global-route parasitics before balance: a stage of a BUFx24 with its branch costs 45 to 80 ps there,
against the 35 to 40 ps of the first estimate, so the insertion limit is not met.

Macro clock pins arrive 40 ps (plus or minus 5) ahead of the flops that write and read them:

- Hold at a macro input needs the shortest path from a bank register to be longer than the 50 ps macro hold plus the
  10 ps hold uncertainty, less the offset. Below about 36 ps of offset (estimate) the write bus would need a hold buffer
  on each of some 2,800 macro inputs (16 x 138 and 4 x 142).
- The offset adds to the flop skew. With the flop skew held to 30 ps, an offset of 50 ps reaches the 80 ps limit.
- 40 ps sits between the two, with 5 ps to the skew limit at its top. Its bottom edge, 35 ps, is at the estimated hold
  boundary, so a macro that lands there may need hold buffers on its shortest inputs.
- The offset takes 40 ps from setup on the write bus and gives it to the read paths from the banks, whose macro read
  to bank select is about 500 ps (estimate). Both must keep their margin after the offset.

The macro timing rests on the kit's typical-only Liberty view with a 10% derate, and the project's own
``fakeregfile_64x64`` model (read data 218 ps after the clock before derate, setup and hold 50 ps, all pins on M4 at
the left edge), because the kit's model does not match its LEF. All the figures above are estimates until the clock
report script has measured the routed tree. The script gives insertion and skew per flop group (each subsystem, and the
port registers of each interface) and per macro, with each macro's offset.

The ``ring_clk`` tree is small and stays in the south band. ``scan_clk`` reaches the flops through the two muxes, so
in shift the two trees must arrive together: the chains step from core flops into ring flops, and the ring ports are
timed against the mean arrival of ``scan_clk``. The ring tree therefore gets delay buffers at its root until its latest
register is at the core tree's balance target. In ``func`` this moves the ring registers and their port budgets
together, so only the insertion from the ``ring_clk`` pin changes.

Replay store depth
~~~~~~~~~~~~~~~~~~

At full load the store holds the words sent during one acknowledgment round trip. On 150 m of fiber at about 5 ns/m
a round trip is 1,500 ns, or 1,500 cycles, plus the pipelines of both blocks (64 cycles allowed, estimate). The
2,048 words leave about 480 cycles of margin, so full throughput holds up to about 198 m on the slower rail, which
matters when it is the only rail left. Beyond that the block is still correct, and throughput falls to
2,048 words per round trip.

Sequence windows across the 16-bit wrap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sequence numbers are 16 bits and all comparisons are modulo 65,536. At most 2,048 words are outstanding, so for an
acknowledgment ``a`` with ``d = (a - tail) mod 65536`` the retiring range (``d < head - tail``), the stale range
(``d >= 32768``, the half of the space behind ``tail``) and the error range between them cannot overlap. The filter's
ranges at the receiver have the same shape around ``cum + 1``: duplicates in the half behind it, the window of 2,048
ahead of it, and out of window between the two.

The slower return rail brings acknowledgments that are behind ``tail``. Without losses an acknowledgment is stale by at
most the rail skew in cycles, because ``cum`` then moves by one word a cycle. A gap fill can move ``cum`` by up to
2,048 at once, and a replay that starts just before its acknowledgment arrives sends copies that land more than 2,048
behind ``cum`` + 1. A stale range of only 2,048 counted both as errors on legal traffic (the protocol model's
counterexample P2 in Bohinj-LFS model checking), so both ranges cover the half of the space behind. So the
error counters stay 0 on legal skewed traffic, with or without losses, and the bench checks them there.

Transmit and failover
---------------------

``tx_ok[r]`` is the rail-down register of rail ``r``. It follows the far end's ``rx_up[r]`` as given in Bohinj-LFS
interface, section Transmit. When it falls while the other rail's stays 1, the controller blocks new words and replays
from ``tail`` on the survivor. Two words can still be in flight to the store when new words stop, and a replay read
waits for a write to the same bank. The worst case is ``(head - 1 - tail) mod 8 = 0``, where the first read meets the
last write.

=====  ===========================================================================================
Edge   Step
=====  ===========================================================================================
n      Input register samples the control word that reports ``rx_up[r]`` = 0
n + 1  Control CRC-32 checked, ``control_a``/``control_b`` loaded
n + 2  ``tx_ok[r]`` falls (rail-down register, cycle 0)
n + 3  Controller state and replay pointer registered, new words blocked
n + 4  First in-flight write completes, first read address registered
n + 5  Second in-flight write completes, and the read slips a cycle because it is to the same bank
n + 6  Macro read
n + 7  Bank select registered
n + 8  Frame CRC and rail output registers loaded with ``tail``, cycle 6
=====  ===========================================================================================

So the first replayed frame is in the survivor's output registers 6 cycles after the rail-down register in the worst
case, and 5 without the slip. Bohinj-LFS interface, section Failover and replay, bounds it at 8 cycles from the
rail-down register, or edge n + 10, with the far end sampling the pins at edge n + 11. That leaves two cycles of
margin. The two words in flight leave as new frames ahead of the replay.

Other cases:

- When the standby rail's ``tx_ok`` falls while the active one stays 1, frames on the standby stop and nothing is
  replayed.
- When both are 0, transmit stalls and keeps the store, the sequence numbers and the filter. The link stays
  ``ACTIVE``. A short outage of both rails would otherwise erase up to 2,048 accepted words without notice. When a
  rail's ``tx_ok`` rises again, a recovery replay sends everything from ``tail``.
- A down rail comes back once the far end's monitor has counted ``REQUALIFY`` good beats and reported it in
  ``rx_up``. If the other rail is up, it simply carries the mirrored frames again.
- The replay timer resends from ``tail`` when ``tail`` has not moved for ``REPLAY_TIMEOUT`` cycles with words
  outstanding. Without it a word lost on both rails, or on the only rail left, would stop the link once the store
  filled. It must exceed the slower round trip, or it fires in normal flow.

Receive
-------

Duplicate filter and merge order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The filter keeps ``cum``, ``hi`` and an ordered list of open gaps in ``(cum, hi]`` (first sequence and count, at least
four entries). ``cum`` is one below the oldest gap, or ``hi`` when no gap is open, so it moves on as soon as the
oldest gap is filled, whatever later gaps are still open. A head equal to the first sequence of any open gap shrinks
that gap, whether it is delivered or found seen, so a filled gap frees its entry at once. One gap shrinks a cycle: when
both heads would shrink one, the delivered head goes first, then the head of the oldest gap, then rail A, and the other
head waits a cycle. Every word delivered above ``cum`` sets its seen bit,
including a word above ``hi`` that opens a gap, so a later copy of it is found seen. Heads are compared with ``cum`` and
``hi`` as already updated by the word in its lookup's second cycle. With four gaps open, a new word that would open a
fifth is still delivered, and its gap is joined to the newest one. The words of the joined range that were already
delivered have their bits set, so they are skipped as seen. When a bank's read port is free, the filter also looks up
``cum + 1``, and if that word is already delivered the oldest gap shrinks. This moves ``cum`` on without waiting for
another copy. Dropping a word on a full gap list was rejected, because legal lossy traffic then counts protocol errors
(1,575 in 3,000 words at 5% loss in a unit run).

Merge order:

- At most one word is delivered a cycle.
- A gap fill goes before a new word, because it can be the only copy.
- When the same sequence heads both buffers, rail A's copy is taken and B's is discarded.
- Both heads can be discarded in one cycle, so a buffer of duplicates drains while traffic continues.
- When a buffer is full while both rails are up, the rail whose head is ahead drops its incoming word, because the
  other rail still carries that copy.
- Words leave in the order of their first arrival, so after a loss on one rail the other rail's copy can leave after
  later sequences. The decapsulator restores the order from ``tun_rx_seq``.

Bitmap read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap bank is ``seq[1:0]``, the row ``seq[13:8]`` and the bit ``seq[7:2]``, so one row across the four macros
covers 256 consecutive sequences and the 64 rows cover 16,384, a divisor of the 16-bit wrap. A lookup reads the row in
cycle 1 and tests the bit in cycle 2, with same-word forwarding from the sets of the two previous cycles, whose writes
the macro's read data may not show yet. The set is a masked write in cycle 2. The RTL never uses the macro's read of a
word written in the same cycle, for which the model returns X. The test cycle is about 670 ps (estimate).

A row is cleared by a masked write of zeros once ``cum`` has left it, in write cycles that no set uses. A bank takes at
most one set a cycle, and one in four while words arrive in order, so the clears find free cycles. The window spans
8 rows, so a row is cleared about 56 rows before it is used again. On entry to ``QUIET`` the whole bitmap is cleared,
64 cycles with the four banks in parallel, and ``bitmap_clear_done`` rises when it is finished.

Loss burst at full load
~~~~~~~~~~~~~~~~~~~~~~~

Take one word a cycle on both rails, rail B ``s`` cycles behind rail A, and a burst of ``L`` consecutive words lost on
A. For ``min(L, s)`` cycles A brings nothing new and B brings only duplicates, so the output idles. Then B's copies of
the lost words (the fills) arrive for ``L`` cycles, and A's new words arrive from the end of the burst on. The two
overlap for ``min(L, s)`` cycles, in which two words arrive and one leaves, and the fill goes first. A's buffer gains
one word in each, so the backlog is

.. math::

   b = \min(L, s)

It cannot grow past ``s``, because a word that has waited ``s`` cycles in A's buffer meets its copy at B's head, where
A's copy is taken and B's discarded. With one entry taken by the word that arrives in each cycle of the stream, the
burst is absorbed without a drop when

.. math::

   \min(L, s) \le \mathrm{EB\_DEPTH} - 2

For ``EB_DEPTH`` 6 that is any burst at a skew of up to 4 cycles, and a burst of up to 4 words at any skew. One more
entry is lost to the rule that a frame finding the buffer full is dropped even when the head leaves in the same cycle,
which keeps the filter's decision away from the buffer's write enables. A loss on
the rail that is behind costs nothing. A larger backlog fills A's buffer, and A, being ahead, drops its incoming words.
Their copies come from B ``s`` cycles later as fills, so no word is lost while B is up, but at full load the pattern
repeats every ``s`` cycles, counted in ``BUFFER_DROPS``. The backlog drains by one word in each cycle in which the far
end's encapsulator offers no word, because that cycle leaves the output slot free. The figure counts on the buffer
taking one entry for the word in flight and one for the full rule. Unit runs of the receive subsystem measured the
earlier rule (``EB_DEPTH`` - 1) at depths 2, 4 and 6. The bound with the full rule is derived and was not measured. The
burst bench run checks at depth 6 that bursts beyond it drop frames from a full buffer and still deliver every word.

Link start
----------

Both ends start at sequence 0 each time they become ``ACTIVE``, so a reset at one end restarts both directions. The
states ``QUIET``, ``WAIT`` and ``ACTIVE`` and their transitions are given in Bohinj-LFS interface, section Link start.
The design choices behind them are these:

- ``QUIET`` is entered only after a core reset or on a usable ``init`` with ``init_ack`` = 0 that arrives later than
  ``GUARD_TIME`` after entering ``ACTIVE``. A word with both set comes from a far end in ``WAIT`` that has heard this
  end already: a lost control word can delay the far end's ``ACTIVE`` past the guard time (the protocol model's
  counterexample P1). Losing both rails stalls transmit and keeps the state, as above.
- ``QUIET`` ignores every received frame, acknowledgment and link-start field for ``QUIET_TIME``. Frames and
  acknowledgments sent before a restart can still be in flight on the slower rail (750 cycles one way against 50 on a
  short rail), and taken as new they would mark later words with those numbers as seen.
- ``WAIT`` goes ``ACTIVE`` on a usable ``init_ack``, and an ``ACTIVE`` end answers ``init_ack`` in the cycle after each
  usable ``init``. ``tun_tx_ready`` stays low in ``ACTIVE`` until a usable word without ``init`` has arrived
  (``peer_active``). An end that accepted words on the peer's first answer could otherwise see the peer's ``init`` after
  the guard time, return to ``QUIET`` and erase them.
- ``tun_rx_active`` is 1 while the link is ``ACTIVE``. The decapsulator discards its ordering state when it falls and
  expects sequence 0 when it rises.

Timers
~~~~~~

With pin-to-pin one-way latencies ``t_f`` on the faster rail and ``t_s`` on the slower, and ``p`` the pipeline cycles
of both blocks (64 allowed, estimate):

- An end goes ``ACTIVE`` at ``t0`` and from then on answers each ``init`` with ``init_ack``. The peer sends ``init``
  until that answer reaches it, and its last ``init`` can still arrive on the slower rail. With both rails working in
  both directions that is at ``t0 + t_f + t_s + p``, a round trip plus the rail skew. When the faster rail is cut in
  one direction during link start it is ``t0 + 2 t_s + p``. The rule is therefore

  .. math::

     \mathrm{GUARD\_TIME} \ge 2\,t_s + p

  which covers both.
- An end that enters ``QUIET`` at ``t1`` reaches the peer with ``init`` by ``t1 + t_s``. A peer still inside its guard
  time stays ``ACTIVE`` for up to ``GUARD_TIME`` more, and its last frames and acknowledgments arrive one slow one-way
  later. So

  .. math::

     \mathrm{QUIET\_TIME} \ge \mathrm{GUARD\_TIME} + 2\,t_s + p

The defaults (``GUARD_TIME`` 2,048, ``QUIET_TIME`` 4,096) hold for a slower rail of up to 992 cycles one way, just
under 200 m of fiber. Bohinj-LFS integration notes give the values against fiber lengths.

Heartbeat
~~~~~~~~~

Both rails send a beat every ``BEAT_PERIOD`` cycles. The monitor counts ``d`` from its reference, the last beat in a
control word whose CRC passed. The window edges fall as follows:

==========================================  ==============================================================
Beat at                                     Outcome
==========================================  ==============================================================
``d < WINDOW_MIN``                          early, a miss, and the new reference
``d = WINDOW_MIN``                          good
``d = WINDOW_MAX``                          good
``d = WINDOW_MAX + 1``, or no beat by then  late, a miss, and that cycle is the new reference, beat or not
==========================================  ==============================================================

Three consecutive misses put an up rail down, so a rail that stops is declared down at most
3 x (``WINDOW_MAX`` + 1) cycles after its last good beat (201 with the defaults). The far end learns it from ``rx_up``
one slower one-way later, and starts its failover as above. ``REQUALIFY`` consecutive good beats put a down rail up,
about 4 x 64 = 256 cycles with the defaults.

Registers
---------

The register map is in Bohinj-LFS interface, section Register ring. Reads are answered from the shadows in the
``ring_clk`` cycle that the packet passes. A configuration write crosses to the core in a 4-phase handshake. In the
worst case it waits for a transfer in flight to finish, two synchronizer crossings each way, and then crosses itself,
which brings it to the core about 9 ``ring_clk`` cycles after the write, within the bound of 16. The status snapshot
needs about six ``ring_clk`` cycles a round, within its bound of 16. The address and data flops of each crossing are
outside both domain resets and load only while their handshake is idle, so a reset on one side can drop a transfer but
never changes the data under it.

Floorplan
---------

The core is about 264 x 220 um (estimate), north up::

                           rail A pins (M5)
        +---------+---------------------------+--------------+
        | tunnel  | rail A band: input        | hub: framer, |
        | receive | registers, CRC check,     | CRC, filter, |
        | egress  | buffer, output registers  | 4 bitmap     |
  west  +---------+-----------------+---------+ macros, ack  |  east
  pins  | ingress | store           | rail B  | generator    |  pins
  (M4)  | sequen- | 2 rows of 8     | band    +--------------+  (M4)
        | cer,    | fakeram_256x128 | input registers, CRC   |
        | write   | 4 vertical      | check, buffer, output  |
        | bus     | channels        | registers              |
        +---------+-----------------+------------------------+
        | clk,    south band: ring node, registers,          |
        | scan_clk  monitors, failover controller, test      |
        +----------------------------------------------------+
                      ring and test pins (M5)

- The store is a block of two rows of eight macros, R0 and MY only. The two halves of a bank face each other across a
  vertical channel, pin edge to pin edge. The four channels hold the bank write registers, the bank read select and
  their clock gates. The macros take 8 x 16.72 = 134 um of width and 2 x 84 = 168 um of height. The block sits against
  the south band, west of centre.
- The hub takes the north-east corner, where the rail A band and the rail B band meet. It holds the framer, the CRC
  generator, the duplicate filter with its four bitmap macros and the acknowledgment generator, close to the store's
  read side.
- Rail A's input registers, CRC check, elastic buffer and output registers lie along the north edge, and rail B's
  along the east edge.
- The west band holds the ingress, the sequencer and the root of the write bus (south part) and the tunnel receive
  egress (north part). The delivered word runs west along the north band.
- The south band holds the ring node, registers, crossings, monitors, failover controller and test logic. ``clk`` and
  ``scan_clk`` enter at the south-west corner beside the test clock mux.

Pins are placed by script per interface in bit order, on M5 on the north and south edges and on M4 on the west and east
edges.

==================================  =================  ===========  ====================
Edge                                Length (estimate)  Signal pins  Pitch per pin
==================================  =================  ===========  ====================
West (tunnel)                       220 um             532          0.41 um, 8 M4 tracks
North (rail A)                      264 um             718          0.37 um, 7 M5 tracks
East (rail B)                       220 um             718          0.31 um, 6 M4 tracks
South (ring, clocks, resets, test)  264 um             about 120    2.2 um
==================================  =================  ===========  ====================

Power grid and IR drop
----------------------

Signal routing uses M1 to M7 and the supply uses up to M9. The grid has M1 and M2 rails, M5 and M6 straps (M5 over
the macros, reaching their M4 supply pins), coarse vertical M7 straps, and M8 and M9 straps. M6 and M8 are both
horizontal, so the M7 straps are what joins the upper grid to the lower one.

The static drop limit is 3% of the supply on each of VDD and VSS. The macros are estimated at 4 mW per
``fakeram_256x128`` and 1 mW per ``fakeregfile_64x64``, 68 mW in all. The store alone draws 64 mW over about 0.03 mm2,
2.0 to 2.5 W/mm2, so the M8 and M9 straps are denser over it than over the logic. The logic's power comes from the
activity of the workload run, which has not yet been measured.

We model the chip's feed as 16 um bump pads at a 50 um pitch on each supply, each feeding the M9 straps under it at
several source points. With one point per bump the drop over the store is 3.4 to 4.2% (estimate). The signoff run's
ir check gives the figure, and until then the drop is an estimate resting on the macro power figures above.

Verification
------------

The reference model is SystemVerilog and serves as the scoreboard of the top-level testbench. The testbench joins the
block to a far end through one channel model per rail and direction, with latency, skew, loss, corruption of frame and
control fields, and cut. The far end is a behavioural peer built on the reference model, which can be reset on its own.
The scoreboard checks that each accepted tunnel word reaches the far end exactly once, and that each word the far end
sends leaves the tunnel receive port once, with its sequence.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Content
   * - workload
     - Sustained full load in both directions with the slower rail at 150 m. Prints ``FIGURE throughput_gbps`` from
       whole counts over a steady window (must be 256) and gives the activity for power. Error counters stay 0.
   * - loss
     - Single and recurring losses on either rail, skews 0 to 5 and 400, acknowledgment lag checked. A word lost on both
       rails whose replayed copy rail A loses again, at skews 4 to 7, must be filled from rail B with one timeout replay
   * - burst
     - Bursts at full load up to and beyond the absorbed burst, at ``EB_DEPTH`` 6
   * - failover
     - Cut of either rail in mid-traffic with ``(head - 1 - tail) mod 8 = 0``, latency checked against edge n + 10,
       standby loss, both rails down and recovery with the store kept, and outages of both rails of 3 to 100 cycles
       during a failover replay, after which the recovery replay starts at ``tail``
   * - oneway
     - One-way cuts, far to near on rail A and near to far on rail B, and the reverse
   * - noise
     - Corrupted frame and control fields, and random noise on a cut rail
   * - linkstart
     - Reset of the block alone and of the far end alone in mid-traffic, a late ``init``, old frames in flight on the
       slower rail, ``tun_rx_active`` and the restart at sequence 0, late ``WAIT`` words after the guard time (P1) and
       ``QUIET_TIME`` at its bound (P3)
   * - resets
     - Each reset alone in mid-traffic, both together, at the minimum lengths, from a random start state, in each cycle
       of a ring write and of a status snapshot, and an access in the first cycle after each reset ends
   * - registers
     - Register map, defaults, the pointers read in ``WAIT`` after the reset (``head`` and ``tail`` 0, ``cum`` and ``hi``
       65,535), the 16-cycle bounds, a core reset alone followed by reads that agree with behaviour, forged frames and
       acknowledgments on both sides of each window edge
   * - timeout
     - A word lost on both rails, recovered by the replay timer, and a replay on a full store that meets its
       acknowledgment at skews 2 to 16 (P2)
   * - bitmap
     - Same-word lookups in consecutive cycles, row clears against sets, the 16-bit wrap
   * - downrail
     - A rail whose monitor is down passes noise, and then corrupted copies of the other rail's frames, beside a rail
       that carries alone with losses and replays. The survivor's buffer must drop nothing

The sign-off's faults check plants five one-line RTL faults from tests/cases in a copy of the project, and each must
make the run named for it in the sign-off configuration fail. CI runs it with the bench.

The failover run also fails over with acknowledgments flowing, so that ``tail`` passes the replay pointer while the
last accepted words are written. It holds the first replayed frame to edge n + 7, or n + 8 when the word accepted at
edge n + 3 goes to the bank of the first read, since a replay read waits only for a write to its own bank. The
registers run ends in scan capture (``test_mode`` 1, ``scan_en`` 0), where both domains run on ``scan_clk`` and the
resets bypass their synchronizers, and the ring node must serve packets and take its ring reset there. The resets
run is also built with every subsystem reset watched for a change between clock edges (``make reset-structure``),
which needs the RTL's internal names and so runs outside the sign-off benches.

Two Murphi models run before the RTL of the protocol units, through ``make model``: the protocol model (link start,
two lossy rails with skew, store, acknowledgments, timeout, failover, replay, filter) and the filter model (two heads,
bitmap banks, two-cycle lookup, forwarding, gap list, row clear, merge order). Their findings, the decisions their
writer made and what they leave out are in Bohinj-LFS model checking. Each counterexample becomes a testbench case.

``signoff run`` checks the testbench on the RTL and the netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners, port budgets, the grid, IR drop, DRC and LVS. The
project's own scripts cover the rest:

- a scan shift simulation through each of the eight chains,
- a four-state simulation (Icarus) in which no control output is unknown after reset,
- the clock report (insertion and skew per flop group and per macro, macro offsets),
- hold buffer area (under 10% of cell area), SLVT share (at most 35% of cells) and utilization,
- a check in CI of the placed design against the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains, routing layers).

The block is flat, so no timing script across a hierarchy is needed.
