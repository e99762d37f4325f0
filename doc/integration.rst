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
to start, because the core does not leave ``QUIET`` until its configuration has arrived from the ring. Once the
configuration has arrived, ``ring_clk`` may stop. The link runs on, and the ring is served again when the clock returns.

Resets
------

``rst_n`` must be held for at least 16 cycles of ``clk`` and ``ring_rst_n`` for at least 4 cycles of ``ring_clk``.
Both are synchronized inside the block, for the assertion as well as the release, so no chip-level timing is needed.
Each takes effect at the third edge of its clock after the pin falls (the fourth if it falls within a flop's setup
time of the first) and acts until the fourth edge after it rises (the fifth if it rises within a flop's setup time of
the first). At power-on both must be asserted together. Either reset may be applied alone, in mid-traffic, and both
may be applied together in any order.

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
- The elastic buffers absorb a loss burst at full load only while the burst or the skew is at most ``EB_DEPTH`` - 2
  words, 4 in this design. At a larger skew a longer burst leads to buffer drops on the rail that is ahead, which repeat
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

Hand-off
--------

``make views`` builds the hand-off views from the routed database that ``make signoff`` judges. It takes the database
as it is and never starts the flow. ``VIEWS_ODB``, ``VIEWS_GDS`` and ``VIEWS_SPEF_SS``, ``_TT`` and ``_FF`` name
other inputs, for example a copy. The large views stay in the build folder. The small ones are copied into the
repository's ``views`` folder by ``make views-commit``, and the sign-off run holds each of them equal to the one just
built (Liberty figures within 1%), so they must be copied again after every change of the layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``build/views/bohinj_lfs.gds``
     - The flow's own GDS of the database, with fill
   * - Netlist
     - ``build/views/bohinj_lfs.v``
     - Verilog written from the database, after scan insertion, the clock tree and repair
   * - SPEF
     - ``build/views/spef/bohinj_lfs_SS.spef``, ``_TT``, ``_FF``
     - Parasitics of the routed block. Sign-off's own extraction is taken when it is newer than the database or is
       named on the command line. Otherwise OpenRCX extracts the database with the platform's rules. The rules have
       one process corner, so the three files are equal either way. A ``.source`` file beside each says which was used.
   * - LEF
     - ``views/bohinj_lfs.lef``
     - Abstract, 269.46 by 224.64 um. Signal pins on their layers and edges, M1 to M7 obstructed over the whole
       block, and the ``VDD`` and ``VSS`` straps on M8 and M9 as pins
   * - Liberty
     - ``views/bohinj_lfs_func_SS.lib``, ``_TT``, ``_FF``
     - Timing abstract of the ``func`` mode, one corner per file
   * - SDC
     - ``views/func.sdc``, ``views/shift.sdc``
     - Constraints of both modes, resolved for this database

The chip places the block from the LEF and plans its timing with the Liberty views. Timing at the chip's sign-off
should read the netlist and the SPEF of each instance flat, with the SDC views applied to each instance, because the
abstract leaves out what is listed below. The committed views come from the routed database of the sixth full
pass's ``macro`` variant (runs/sixth_full_pass.rst), the layout of the present RTL, which signs off with hold met in
both modes at every corner (worst +3.0 ps). The clock tree's insertion targets, which the sign-off command does not
judge, are still missed at SS and TT, and its skew target at SS; they stand in the sign-off pending list.

Pin groups
~~~~~~~~~~

Pins are spread evenly over their span, each on a track of its layer, and every bus runs from bit 0 at the start of
the span. The spans below are those of the present LEF, in um along the edge from its south or west end.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Pins
     - Span
   * - ``tun_tx_valid``, ``tun_tx_data``, ``tun_tx_ready``
     - west, south half
     - M4
     - 258
     - 4.2 to 111.1
   * - ``tun_rx_*``
     - west, north half
     - M4
     - 274
     - 113.5 to 220.4
   * - ``rail_a_rx_*``, then ``rail_a_tx_*``
     - north, from the west
     - M5
     - 359 and 359
     - 4.2 to 134.6 and 134.9 to 265.3
   * - ``rail_b_tx_*`` from the north-east corner, then ``rail_b_rx_*``
     - east
     - M4
     - 359 and 359
     - 220.5 to 112.5 and 112.2 to 4.1 (bit 0 at the north end)
   * - ``clk``, ``scan_clk``
     - south, at the south-west corner
     - M5
     - 2
     - 1.5 and 2.5
   * - test, resets, ``ring_clk``, ``ring_node_id``, ``ring_in_*``, ``ring_out_*``
     - south
     - M5
     - 119
     - 4.5 to 122.5, one micron apart

SDC views
~~~~~~~~~

The project's constraints place each port budget at the clock tree's mean arrival. They do so with a Tcl library that is
part of the sign-off installation (``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival``), which the chip does not
have. The chip therefore gets the constraints resolved. The line that sources it is removed, and each ``at_mean_arrival``
call is replaced by the register clock pin that it chose, as ``-clock clk -reference_pin [get_pins {...}]``. The pin
is chosen with SS, TT and FF loaded together, and a comment above it gives its distance from the mean at each corner
(at most 0.2 ps on the present database). Sign-off resolves each corner alone and can choose another register near
the mean. The pin names are those of the netlist view, so at the chip they take the instance's path. The tree is
built, so the clocks must be propagated after the SDC is read. The reference registers change with every layout.

Timing abstract
~~~~~~~~~~~~~~~

Each Liberty view was written with only its own corner loaded, from the ``func`` constraints without
``set_driving_cell``, because the abstract would otherwise count the clock port's driving cell into every arc. The
chip adds its own drivers. Its limits:

- It covers the ``func`` mode alone. Scan shift is timed flat.
- Each arc has one delay table. A clock-to-output arc carries the longest path to the port, so hold at the outputs read
  from the abstract is optimistic, by up to 223 ps in the check below. Hold at the block's edge must be timed flat.
- The setup and hold arcs at the inputs came out 15 to 56 ps optimistic against flat timing with the sign-off
  derates, and a derate on the block's cell does not change them (the latter read on the first full pass).
- There are no combinational paths from an input to an output, flat or in the abstract.
- Every arc that passes a macro rests on the typical-only views of ``fakeram_256x128`` and ``fakeregfile_64x64`` and
  is an estimate.

We timed a few port paths on the fifth full pass's database (run B) flat, with the views' OpenRCX extraction and the
sign-off derates, and through the committed abstract alone, with the ``func`` budgets counted from the clock at the
``clk`` and ``ring_clk`` pins (the abstract has no register inside to refer to) and no derate on the abstract. ``make views-compare`` repeats it. The difference is
the abstract's slack less the flat slack, in ps, so a positive figure means the abstract is optimistic.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``tun_tx_data[0]`` to register
     - +22.9
     - +17.6
     - +14.8
     - +23.7
     - +18.2
     - +15.3
   * - ``tun_tx_valid`` to register
     - +35.3
     - +23.6
     - +20.5
     - +25.6
     - +20.4
     - +17.5
   * - ``rail_a_rx_data[128]`` to register
     - +24.0
     - +18.3
     - +15.4
     - +24.7
     - +19.0
     - +15.9
   * - ``rail_b_rx_seq[0]`` to register
     - +24.1
     - +18.3
     - +15.4
     - +24.2
     - +18.9
     - +15.8
   * - ``ring_in_addr[0]`` to register
     - +56.3
     - +40.6
     - +31.8
     - +26.3
     - +19.1
     - +14.9
   * - register to ``tun_rx_data[255]``
     - +26.7
     - +21.1
     - +18.2
     - +223.0
     - +162.4
     - +129.9
   * - register to ``tun_tx_ready``
     - +32.4
     - +25.1
     - +21.1
     - +68.0
     - +49.9
     - +39.5
   * - register to ``rail_a_tx_data[0]``
     - +13.9
     - +12.0
     - +11.1
     - +53.4
     - +39.0
     - +31.6
   * - register to ``rail_b_tx_crc[31]``
     - +14.8
     - +12.6
     - +11.5
     - +53.5
     - +39.1
     - +31.4
   * - register to ``ring_out_data[0]``
     - +14.5
     - +11.3
     - +9.4
     - +51.3
     - +35.8
     - +26.9

On the first full pass's database, at TT, we also read the abstract with the sign-off derates applied to its arcs. The output setup figures then came
within 8 ps of flat timing, on the pessimistic side, and the input figures did not change. The chip's own derate on
the block's cell therefore covers the outputs' setup but not the inputs.

Clock insertion
~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the block's registers, so the neighbours' port registers must
be balanced to that arrival. On the sixth full pass's database (``macro`` variant), with sign-off's extraction and
the late derate, the mean arrival at the registers is (runs/clock_report.rst):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 400.9 ps
     - 322.0 ps
     - 280.2 ps
   * - ``ring_clk``
     - 427.2 ps
     - 313.3 ps
     - 246.8 ps
   * - ``scan_clk`` (``shift``)
     - 453.9 ps
     - 357.7 ps
     - 305.6 ps

These are that database's figures. The resolved SDC views name the mean arrival that their budgets refer to in a
comment, on the views' own extraction. The tree does not meet its targets at SS and TT yet (430.4 ps of insertion and
86.4 ps of skew at SS against 350 and 80, 355.3 ps of insertion at TT; both met at FF), so they can change. The
``ring_clk`` tree is delayed to the core tree's arrival, so that both trees take ``scan_clk`` together in shift.
The clock report gives insertion and skew per flop group and per macro.

Supply connection
~~~~~~~~~~~~~~~~~

The chip connects ``VDD`` and ``VSS`` from above, on the M9 straps, which run north to south at a 10.8 um pitch with
added straps over the store. M8 carries the straps that join M9 to M7 and is given as pins too, but no connection is
expected there. The IR-drop figure of the sign-off run rests on the bump model of the sign-off configuration, which
feeds each supply at points on the M9 straps under 16 um bump pads at a 50 um pitch (section Supply above). On the
sixth full pass (``macro`` variant) it read 2.37% on ``VDD`` and 2.84% on ``VSS`` against the 3% limit (3.95% and 4.34% in
the first, before the bitmap macros got a grid of their own), with the macro power estimated. A chip with sparser bumps over the block will see more drop.

Resets, rail skew and guard time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are as given in the sections above. Each reset must be held for its minimum length (16 cycles of ``clk`` for
``rst_n``, 4 cycles of ``ring_clk`` for ``ring_rst_n``) with its clock running, and needs no timing at the chip. The
rails' skew must stay below 2,048 cycles. ``GUARD_TIME`` and ``QUIET_TIME`` are set from the slower rail's latency by
the rules in section Fiber lengths and timers, and both ends are programmed alike.

What was run
~~~~~~~~~~~~

On the first full pass's database (a copy of the base variant's ``6_final.odb``) with that pass's sign-off SPEF:
``make views``, ``make views-compare`` and a sign-off run of the ``rebuilt`` check alone, which passed. The resolved
``func`` SDC, read back at SS in a session of its own, gave a setup WNS of -85.4 ps and a worst hold slack of
-35.5 ps, equal to the sign-off run's ``func`` figures at SS; the abstract comparison above is from that database.
On the second full pass's database: ``make views`` with OpenRCX's extraction (the default now, so that the views do
not depend on an earlier sign-off run), ``make views-commit``, and the ``rebuilt`` check, which passed.
``make views-compare`` has not been run on it, and the chip has not read the views. On release 1.0's database, which
repeats the second pass's design: ``make views-commit`` and the full sign-off run, whose ``rebuilt`` check passed; the
committed views differ from the second pass's only in the database hash in their headers. The views now name the
layout by the hash of its DEF, which two builds of one layout share, where the database file's own hash differed.
On the fifth full pass's database (run B, hold variant): ``make views-commit`` and the full sign-off run, whose
``rebuilt`` check passed on the views with the database hash; then ``make views`` again with the DEF hash,
``make views-commit`` and ``make views-compare``, whose figures are in the table above. Release 2.0
(runs/release_2_0.rst), built from a clean checkout, gave the same layout, and its sign-off run's ``rebuilt`` check
passed on those views. On the sixth full pass's database (``macro`` variant): ``make views-commit`` and the full sign-off
run of that variant, whose ``rebuilt`` check passed on the views committed now;
``make views-compare`` was not run on it.

The kit has only a typical Liberty view of the SRAM macros, applied with a 10% derate, and the project supplies its own
model of ``fakeregfile_64x64``. Every timing figure in the hand-off that involves a macro, including the block's Liberty
arcs and the clock report's macro offsets, is therefore an estimate.
