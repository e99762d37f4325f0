Bohinj-LFS integration notes
============================

The chip carries four Bohinj-LFS blocks, one per tunneled x8 link. Each block abuts the tunnel encapsulator and
decapsulator on its west edge, the rail A framer on its north edge, the rail B framer on its east edge and the register
ring on its south edge. The clock source sits at the south-west corner. Ports and registers are specified in
Bohinj-LFS interface, and the sizes, pin sides and budgets below are derived in Bohinj-LFS specification. These notes
list what the chip must provide for the block to work as specified.

Neighbours and ports
--------------------

- Every port except the clocks, the resets, ``ring_node_id`` and the test ports is registered inside the block at its
  own edge. The block is timed with each port driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 4 fF, which stands for
  a short abutted route into the neighbour's buffer. A neighbour that drives or loads a port harder must be checked
  against the port budgets of Bohinj-LFS specification, section Port budgets.
- The rails and the tunnel receive port have no ready. The framers must take a frame and a control word every cycle,
  and the decapsulator must take a word in any cycle where ``tun_rx_valid`` is 1.
- The framers must keep the pin-to-pin latency of each rail constant apart from the jitter that the heartbeat window
  allows (plus or minus 2 cycles with the defaults).
- The block uses the layers up to M9, signal routing up to M7 and the supply on M8 and M9, so chip routing cannot pass
  over it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Position
     - What the chip provides
   * - ``clk``
     - south-west corner
     - 1.0 GHz from the chip's clock source beside the corner. The tree inside the block has at most 350 ps of
       insertion from the pin. The clock report gives the measured insertion per flop group and per macro, against
       which the chip balances the neighbours.
   * - ``ring_clk``
     - south edge
     - 250 MHz, asynchronous to ``clk``
   * - ``scan_clk``
     - south-west corner
     - 100 MHz for scan shift

Every clock must run while its reset is asserted. ``ring_clk`` must run and the ring must be out of reset for the link
to start, because the core does not leave ``QUIET`` until its configuration has arrived from the ring.

Resets
------

``rst_n`` must be held for at least 8 cycles of ``clk`` and ``ring_rst_n`` for at least 4 cycles of ``ring_clk``. Both
are asserted asynchronously and released through synchronizers inside the block, so no chip-level release timing is
needed. Either reset may be applied alone, in mid-traffic, and both may be applied together in any order.

- A core reset alone loses every unacknowledged word in both directions and restarts the link at both ends. The block
  does not recover those words, so the tunnel layer above must. The far end's block sees a late ``init`` and restarts
  too. The register shadows keep their values and are sent to the core again.
- A ring reset alone restores the register defaults and sends them to the core, without restarting the link. Software
  must write the configuration again afterwards, since the core then runs on the defaults.
- After a core reset the link is active again after ``QUIET_TIME`` and a link-start handshake, about one slower round
  trip more.

Fiber lengths and timers
------------------------

The rules for the timers are derived in Bohinj-LFS specification, sections Timers and Transmit and failover. With
``t_s`` the pin-to-pin latency of the slower rail one way in cycles, including the framers, and the 64 cycles that the
specification allows for the pipelines of both blocks:

- ``GUARD_TIME`` >= 2 ``t_s`` + 64
- ``QUIET_TIME`` >= ``GUARD_TIME`` + 2 ``t_s`` + 64
- ``REPLAY_TIMEOUT`` >= 2 ``t_s`` + 64
- ``WINDOW_MIN`` <= ``BEAT_PERIOD`` <= ``WINDOW_MAX``, with the window wide enough for the rails' latency jitter

Both ends must be programmed alike. At about 5 ns/m of fiber and 1 ns a cycle:

.. list-table::
   :header-rows: 1

   * - Slower rail
     - ``t_s`` (fiber only)
     - ``GUARD_TIME`` at least
     - ``QUIET_TIME`` at least
     - Defaults (2,048 and 4,096) enough
   * - 50 m
     - 250
     - 564
     - 1,128
     - yes
   * - 150 m
     - 750
     - 1,564
     - 3,128
     - yes
   * - 200 m
     - 1,000
     - 2,064
     - 4,128
     - no
   * - 400 m
     - 2,000
     - 4,064
     - 8,128
     - no

The framers' own latency adds to ``t_s``. Beyond about 200 m on the slower rail the replay store fills before the first
acknowledgment returns whenever that rail carries the link alone, and throughput falls to 2,048 words per round trip.

Rail skew
---------

The two rails may differ in length. The supported skew is bounded in these ways:

- The duplicate range of the filter and the stale range of the acknowledgment tracker both reach 2,048 words behind
  the current point. A copy or an acknowledgment that arrives later than that on the slower rail is counted as a
  protocol error and ignored. At one word a cycle the skew must therefore stay below 2,048 cycles, about 400 m of length
  difference.
- The timers are 16 bits, so ``QUIET_TIME`` limits the slower rail to about 16,000 cycles one way. In practice the
  store bound above comes first.
- The elastic buffers absorb a loss burst at full load only while the burst or the skew is at most ``EB_DEPTH`` - 1
  words, 3 in this design. At a larger skew a longer burst leads to buffer drops on the rail that is ahead, which repeat
  every skew period until the encapsulator leaves idle cycles. No word is lost while the other rail is up, but the
  ``BUFFER_DROPS`` counters rise.

Decapsulator
------------

- Words are delivered once per link start, but not in order. A word can leave after later sequences when its first
  copy was lost on one rail or came by replay. Every delivered sequence lies within 2,048 of the next one that the
  decapsulator still expects, so a reorder window of 2,048 words is enough to restore the order from ``tun_rx_seq``.
- When ``tun_rx_active`` falls, the decapsulator must discard its ordering state, because the far end has restarted
  and the missing words will not come. When it rises, the next link's words start at sequence 0.

Register ring
-------------

- ``ring_node_id`` is static. It must be tied at the chip level, or changed only while ``ring_rst_n`` is asserted.
  Each of the four blocks on a ring needs its own number.
- The node passes every packet on in one ``ring_clk`` cycle and never holds it, so the ring's latency grows by one
  cycle per block.

Supply
------

The block's grid is designed for a feed of 16 um bump pads at a 50 um pitch on each supply, reaching the M9 straps.
The chip must place its bumps over the block at that density or closer. The block's static drop limit of 3% per supply
counts from the bump pads to the cells. The drop in the package and the bumps is outside that figure and must fit the
chip's own share of the supply budget. The block's power is estimated at 68 mW for the macros, and the logic's figure
will come from the workload run's activity.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional operation
     - Scan shift
   * - ``test_mode``
     - 0
     - 1, selects ``scan_clk`` in both clock domains and takes the resets straight from the pins
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_in[7:0]``
     - don't care
     - eight chains, timed against ``scan_clk``
   * - ``scan_out[7:0]``
     - 0
     - eight chains

The reset synchronizers are the only flops outside the chains. In scan shift the chip's tester drives ``rst_n`` and
``ring_rst_n`` directly. ``scan_in`` and ``scan_out`` are timed with the external delay of Bohinj-LFS specification,
section Port budgets. The chain lengths come from the scan insertion report.

Hand-off views
--------------

The Makefile builds these from the final routed database:

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the block with the macros
   * - LEF
     - Abstract with pins, obstructions and supply pins
   * - Liberty
     - Timing abstract of the ports at the sign-off corners
   * - Netlist
     - Verilog after scan insertion and routing repair
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The kit has only a typical Liberty view of the SRAM macros, applied with a 10% derate, and the project supplies its own
model of ``fakeregfile_64x64``. Every timing figure in the hand-off that involves a macro, including the block's Liberty
arcs and the clock report's macro offsets, is therefore an estimate.
