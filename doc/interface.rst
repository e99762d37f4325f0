Bohinj-LFS interface
====================

Bohinj-LFS carries one tunneled PCIe x8 link over two optical rails. Words from the encapsulator are numbered, protected
by a CRC-32 and sent on every rail that the far end reports as working, and kept in a replay store until the far end
acknowledges them. Frames from the far end are checked, stripped of duplicates and handed to the decapsulator with their
sequence numbers. This page gives what is seen at the ports and registers, fully enough to verify the block from. The
plan of the implementation is in the Bohinj-LFS specification.

All times are in cycles of ``clk`` unless a clock is named. A rising edge of ``clk`` is called an edge, and "the word at
edge n" means the values on the pins that are sampled by edge n. Inputs are sampled only at the rising edge of their
clock. Two modes are timed: functional (``test_mode`` and ``scan_en`` both 0) and scan shift (both 1). In scan capture
(``test_mode`` 1, ``scan_en`` 0) every flop and macro takes its functional input at each ``scan_clk`` edge, and each
reset bypasses its synchronizer, so that it takes effect at the third ``scan_clk`` edge after its pin falls and ends at
the second after it rises. This mode is simulated, not timed.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``clk``
     - Core clock, 1.0 GHz. Every port except the ring ports, the test ports and the resets is timed to it.
   * - ``ring_clk``
     - Register ring clock, 250 MHz, asynchronous to ``clk``.
   * - ``scan_clk``
     - Scan shift clock, 100 MHz, used only while ``test_mode`` is 1.
   * - ``rst_n``
     - Core reset, active low. Its assertion and its release are both synchronized to ``clk``.
   * - ``ring_rst_n``
     - Ring reset, active low. Its assertion and its release are both synchronized to ``ring_clk``.

Each reset acts on its own domain alone, and each clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``rst_n``
     - 16 cycles of ``clk``
     - The core returns to its reset state: the store and its pointers, the filter, the link state (``QUIET``), the
       counters and the core's copy of the configuration (defaults). All unacknowledged words are lost. The reset
       takes effect at the third ``clk`` edge after ``rst_n`` falls, or at the fourth if it falls within a flop's
       setup time of the first. From that edge until the link is active again, ``tun_tx_ready``, ``tun_rx_valid``,
       ``tun_rx_active`` and the rails' frame valids are 0. Each rail's valid, its control fields and ``ctl_crc``
       are 0 from the same edge until the fourth edge after ``rst_n`` rises (the fifth if it rises within a flop's
       setup time of the first), so the far end sees control words whose CRC fails, and no beats. The ring node keeps
       running and its shadows keep their values. When the core leaves reset it asks the ring for its configuration,
       and the link does not leave ``QUIET`` until that configuration has arrived.
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk``
     - The ring node and the shadows return to their reset state, so every writable register reads its default. From
       the third ``ring_clk`` edge after ``ring_rst_n`` falls (the fourth if it falls within a flop's setup time of the
       first) to the fourth edge after it rises (the fifth if it rises within a flop's setup time of the first), every
       ``ring_out_*`` field is 0 and packets that arrive are lost.
       After the reset the node sends the default configuration to the core, which takes it within the bound of the
       register section. The link is not otherwise disturbed.

A word accepted at the edge where a core reset takes effect is lost together with the other unacknowledged words. No
word is accepted after that edge until the link is active again.

Ports
-----

The direction is seen from the block. Every port except the clocks, the resets, ``ring_node_id`` and the test ports is
registered inside the block, on its own edge of the die.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tun_tx_valid``
     - in
     - 1
     - A word is offered.
   * - ``tun_tx_data``
     - in
     - 256
     - The offered word.
   * - ``tun_tx_ready``
     - out
     - 1
     - The block takes the offered word at this edge. Driven by a register.
   * - ``tun_rx_valid``
     - out
     - 1
     - A word from the far end is delivered in this cycle.
   * - ``tun_rx_seq``
     - out
     - 16
     - Its sequence number.
   * - ``tun_rx_data``
     - out
     - 256
     - Its data. ``tun_rx_seq`` and ``tun_rx_data`` are undefined while ``tun_rx_valid`` is 0.
   * - ``tun_rx_active``
     - out
     - 1
     - 1 while the link is ``ACTIVE``.
   * - ``rail_a_tx_valid``
     - out
     - 1
     - A frame is sent on rail A in this cycle.
   * - ``rail_a_tx_seq``, ``rail_a_tx_data``, ``rail_a_tx_crc``
     - out
     - 16, 256, 32
     - The frame: sequence number, data and frame CRC-32.
   * - ``rail_a_tx_beat``
     - out
     - 1
     - Heartbeat.
   * - ``rail_a_tx_ack_valid``, ``rail_a_tx_ack_seq``
     - out
     - 1, 16
     - Cumulative acknowledgment.
   * - ``rail_a_tx_init``, ``rail_a_tx_init_ack``
     - out
     - 1, 1
     - Link start.
   * - ``rail_a_tx_rx_up``
     - out
     - 2
     - This end's receive state of rail A (bit 0) and rail B (bit 1).
   * - ``rail_a_tx_ctl_crc``
     - out
     - 32
     - Control CRC-32 over the control fields of this cycle.
   * - ``rail_a_rx_*``
     - in
     - as above
     - The same fields, received from the far end on rail A.
   * - ``rail_b_tx_*``, ``rail_b_rx_*``
     - out, in
     - as above
     - Rail B.
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``, ``ring_in_done``
     - in
     - 1, 1, 4, 8, 32, 1
     - Register ring packet from the previous node, on ``ring_clk``.
   * - ``ring_out_*``
     - out
     - as above
     - Register ring packet to the next node, on ``ring_clk``.
   * - ``ring_node_id``
     - in
     - 4
     - This node's number on the ring. Static: it may change only while ``ring_rst_n`` is asserted.
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Both 0 in functional operation. Both 1 for scan shift on ``scan_clk``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chains. ``scan_out`` is 0 in functional operation.

Frames and control words
------------------------

Every cycle on each rail carries a control word, and some cycles carry a frame as well. The rails have no ready: the
framers and the decapsulator never stall.

The control word is the 22-bit vector ``{beat, ack_valid, ack_seq[15:0], init, init_ack, rx_up[1:0]}``, with ``beat``
as its bit 21. ``ctl_crc`` is its CRC-32. The frame CRC ``crc`` is the CRC-32 of the 272-bit vector ``{seq[15:0],
data[255:0]}``. Both use the IEEE 802.3 polynomial 0x04C11DB7, start from 0xFFFFFFFF, take the message from its most
significant bit down, and have no reflection and no final inversion. One step for message bit ``m`` is::

    feedback = crc[31] ^ m
    crc      = {crc[30:0], 1'b0} ^ (feedback ? 32'h04C11DB7 : 32'h0)

A control word whose ``ctl_crc`` fails is not used at all, and is counted in ``CONTROL_ERRORS``. A frame whose
``crc`` fails is dropped and counted in ``FRAME_ERRORS`` if its rail is up, in every link state. The fields of a frame are undefined while its
``valid`` is 0.

A received control word is *usable* when its CRC passes and the receive monitor of its rail is up. Everything that a
control word carries except the heartbeat is taken only from usable words, and frames are taken only from rails that
are up. This keeps noise from a cut fiber out of the link state, the acknowledgments and the data. A word's control
fields are judged with its rail's monitor state before the word's own beat, and its frame with the state after it.

Heartbeat
---------

Both rails send ``beat`` = 1 in the same cycle, once every ``BEAT_PERIOD`` cycles, in every link state.

Each rail has a receive monitor. It counts the cycles ``d`` since its reference cycle, which is the cycle of the last
beat received in a control word whose CRC passes (``d`` = 1 in the cycle after it). A beat with ``WINDOW_MIN`` <= ``d``
<= ``WINDOW_MAX`` is good. A beat with ``d`` < ``WINDOW_MIN`` is early, counts as a miss and becomes the new reference.
If no beat has arrived when ``d`` reaches ``WINDOW_MAX`` + 1, that cycle counts as a late miss and becomes the new
reference, whether or not it carries a beat. So a beat exactly on ``WINDOW_MIN`` or on ``WINDOW_MAX`` is good, and one
on ``WINDOW_MAX`` + 1 is late.

A monitor is down after reset. While it is up, three consecutive misses put it down, and a good beat clears the count.
While it is down, ``REQUALIFY`` consecutive good beats put it up, and a miss clears the count. The monitor states are
sent to the far end in ``rx_up`` on both rails in every cycle, and can be read in ``LINK_STATUS``.

After a reset the last reset cycle is the reference. A beat sampled at edge ``n`` is judged at edge ``n + 1``, and the
control words loaded into the output registers from edge ``n + 2`` carry the resulting state in ``rx_up``.

Link start
----------

The link has three states. Both ends start at sequence 0 every time they become ``ACTIVE``.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves when
   * - ``QUIET``
     - ``init`` = 1, ``init_ack`` = 0, no frames, no acknowledgments
     - ``QUIET_TIME`` cycles have passed since it was entered, the bitmap is clear and the configuration has arrived
       from the ring. Goes to ``WAIT``.
   * - ``WAIT``
     - ``init`` = 1, ``init_ack`` = 1 once a usable word with ``init`` = 1 has been received in this state
     - A usable word with ``init_ack`` = 1 is received. Goes to ``ACTIVE``.
   * - ``ACTIVE``
     - ``init`` = 0, ``init_ack`` = 1 in the cycle after a usable word with ``init`` = 1 is received, frames and
       acknowledgments
     - A usable word with ``init`` = 1 and ``init_ack`` = 0 is received later than ``GUARD_TIME`` cycles after the
       state was entered (at the pins, sampled ``GUARD_TIME`` + 2 or more edges after the word with ``init_ack`` = 1
       that made the state ``ACTIVE``). Goes to ``QUIET``.

``QUIET`` is entered after a core reset and on that late restart request alone. A usable word with ``init`` = 1 and
``init_ack`` = 1 comes from a far end in ``WAIT`` that has already received this end's ``init``, such as its last
``WAIT`` word arriving late on the slower rail: it is answered with ``init_ack`` but restarts nothing. Losing both rails does not restart the link.
In ``QUIET`` every received frame, acknowledgment and link-start field is ignored, so that frames and acknowledgments
sent before the far end restarted cannot be taken as new. ``QUIET_TIME`` must cover ``GUARD_TIME`` plus the round trip
on the slower rail plus the far end's turnaround from a received ``init`` to a sent ``init_ack`` (its receive pipeline
and output register, under 16 cycles). The store pointers (``head`` and ``tail`` to 0), the filter (``cum`` and ``hi``
to 65,535) and the bitmap are cleared on entry to ``QUIET``, and the heartbeat and the monitors keep running.

In ``ACTIVE`` the block accepts no tunnel word until it has received a usable control word with ``init`` = 0, which shows
that the far end is ``ACTIVE`` too. Frames received in ``QUIET`` and ``WAIT`` are ignored.

Transmit
--------

A word is accepted at an edge where ``tun_tx_valid`` and ``tun_tx_ready`` are both 1. ``tun_tx_ready`` is a register.
It is 1 in a cycle exactly when the link was ``ACTIVE`` and the far end had been seen ``ACTIVE`` in the cycle before,
and in this cycle no replay has a word left to read, fewer than 2,048 words are unacknowledged and at least one rail is enabled for
transmit. The block can accept one word every cycle without a gap. When the link leaves ``ACTIVE`` every
unacknowledged word is lost, and so is a word accepted at the end of the first cycle outside ``ACTIVE``.

Each accepted word gets the next sequence number, starting at 0 and wrapping at 65,535 to 0. It is sent as a frame on
every rail that is enabled for transmit, in the same cycle on both, and is kept until it is acknowledged.

The enable of rail ``r`` for transmit (``tx_ok[r]``) follows the far end's ``rx_up[r]``. It is cleared on entry to
``QUIET``. In ``WAIT`` and ``ACTIVE`` it falls in a cycle where any usable word reports ``rx_up[r]`` = 0, and rises
in a cycle where there is a usable word and every usable word reports ``rx_up[r]`` = 1. So a report on the faster rail
is not undone by an older one on the slower rail.

Acknowledgments
---------------

A usable word with ``ack_valid`` = 1 in ``ACTIVE`` acknowledges every word up to and including ``ack_seq``. With ``tail``
the oldest unacknowledged sequence and ``head`` the next one to be given:

.. list-table::
   :header-rows: 1

   * - ``ack_seq``
     - Outcome
   * - in ``[tail, head - 1]``
     - Words up to ``ack_seq`` are retired, and ``tail`` becomes ``ack_seq + 1``.
   * - in ``[tail - 32768, tail - 1]``
     - Stale, ignored and not counted.
   * - anything else
     - Protocol error, ignored and counted in ``PROTOCOL_ERRORS``.

All arithmetic is modulo 65,536. The stale range is the whole half of the sequence space behind ``tail``, because a
fill that retires 2,048 words at once can leave older acknowledgments on the slower rail just over 2,048 behind. When both rails bring a usable acknowledgment in one cycle, the one that retires more
wins, and the other is judged by the table against the same ``tail``. Two protocol errors in one cycle count once.

The receive side sends ``ack_valid`` = 1 with ``ack_seq`` = ``cum`` on both rails in every cycle where ``cum`` has
changed since it was last sent, and at least every ``ACK_INTERVAL`` cycles, in ``ACTIVE`` only.

Failover and replay
-------------------

A replay sends the words from ``tail`` to ``head`` - 1 again, in order, on every enabled rail. No new word is accepted
while it runs. An acknowledgment that arrives during a replay retires words as usual, and words that it retires are
skipped. Rail A is the active rail while its ``tx_ok`` is 1, otherwise rail B, and the other enabled rail is the
standby. A replay starts in these cases, each counted in ``EVENTS``:

- Failover: the active rail's ``tx_ok`` falls while the other rail's ``tx_ok`` is 1 after the same edge. Failovers are
  counted separately as well.
- Recovery: a rail's ``tx_ok`` rises while neither was 1. While neither is 1, the transmit side stalls and keeps the
  store, and a replay that is running reads nothing. A word whose frame falls in a cycle with neither rail enabled is
  sent on no rail and goes out with the recovery replay.
- Timeout: words are unacknowledged, a rail is enabled and ``tail`` has not moved for ``REPLAY_TIMEOUT`` cycles (0
  acts as 1). This recovers a frame lost on every rail. The timer restarts at the edge where ``tail`` moves (two edges
  after the acknowledgment is sampled), at the acceptance of a word with nothing outstanding, in the cycle a replay
  starts and in every cycle with no rail enabled. The replay's first frame is loaded into the output registers
  ``REPLAY_TIMEOUT`` + 5 edges after that restart.

Losing the standby rail only stops frames on it, and a rail that rises beside an enabled one starts to carry the next
frames without a replay. Replays start only in ``ACTIVE``. A new trigger during a replay restarts it from ``tail``.
Frames that a replay has already read when a new trigger restarts it, at most four, can still leave ahead of the
restarted replay.

Failover latency: if the usable control word that makes one rail's ``tx_ok`` fall while the other rail's stays 1 is
sampled from the input pins at edge ``n``, the first replayed frame, which carries ``tail``, is loaded into the other
rail's output registers at edge ``n + 10`` at the latest, so that the far end samples it from the pins at edge ``n + 11``.
The budget is two edges from the pins to the rail-down register (set at edge ``n + 2``) and at most eight from there to
the output registers. Words accepted up to and including edge ``n + 3`` can still leave as new frames ahead of the
replay. ``tun_tx_ready`` is 0 from the cycle after edge ``n + 3`` until the replay has read its last word, so a word can
be taken at the edge before the one that loads the replay's last frame, and its frame follows that frame.

Receive
-------

A frame is taken from a rail if its ``crc`` passes, the rail is up and the link is ``ACTIVE``. Each rail has an elastic
buffer of ``EB_DEPTH`` frames (6 in this design). A frame that finds its buffer full is dropped and counted in
``BUFFER_DROPS``.

The duplicate filter keeps ``cum``, the highest sequence below which every word has been delivered, and ``hi``, the
highest delivered. ``cum`` and ``hi`` start at 65,535 (nothing received). For a frame with sequence ``s``, with ``d = (s - cum - 1) mod 65536``:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``d >= 32768`` (the half of the sequence space behind ``cum`` + 1)
     - Duplicate, discarded and not counted.
   * - ``2048 <= d < 32768``
     - Out of window, dropped and counted in ``PROTOCOL_ERRORS``.
   * - ``d < 2048`` and ``s`` not yet delivered
     - Delivered on the tunnel receive port.
   * - ``d < 2048`` and ``s`` already delivered
     - Discarded and not counted.

Each sequence is delivered exactly once per link start, first copy wins. The filter keeps up to four open gaps below
``hi``. A jump that finds four gaps open is still delivered, and its gap is joined to the newest one, whose delivered
words are then skipped as already seen. Once such a gap fills, ``cum`` passes over the delivered words in it one a
cycle, so for that time ``ack_seq`` names a point below words that have already been delivered. Words leave in the order
in which their first copy left the buffers, so after a loss on one rail the other rail's copy can leave after later
sequences. The decapsulator must restore the order from ``tun_rx_seq``. When ``tun_rx_active`` falls it must discard its
ordering state, and when it rises the next link's words start at sequence 0. At most one word is delivered per cycle. A
frame that fills a gap leaves before a new frame. When the same sequence heads both buffers in one cycle, rail A's copy
is taken. A word that arrives intact on one rail only is delivered from that rail, so it needs no timeout replay at the
far end.

Register ring
-------------

A ring packet passes through the node in one ``ring_clk`` cycle: every ``ring_out_*`` field is the ``ring_in_*`` field
of the previous cycle, changed only as below. The node never holds a packet back.

A packet with ``valid`` = 1, ``done`` = 0 and ``node`` equal to ``ring_node_id`` is served. A write stores ``data`` in
the register at ``addr`` if it is writable, and passes ``data`` on. A read replaces ``data`` by the register's value,
or 0 at an address that is not in the map. Both set ``done``. Writes to a read-only or unmapped address are ignored
and still set ``done``. Reads are answered from the ring node's shadows.

A write to a configuration register reaches the core within 16 ``ring_clk`` cycles, unless the core is in reset, in
which case the core takes it with its configuration after the reset. The status registers hold a snapshot of the core
that is renewed at least every 16 ``ring_clk`` cycles while the core is out of reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (default)
   * - 0x00
     - ``BEAT_PERIOD``
     - RW
     - [15:0] cycles between transmitted beats (64); 0 acts as 1
   * - 0x01
     - ``BEAT_WINDOW``
     - RW
     - [15:0] ``WINDOW_MIN`` (62), [31:16] ``WINDOW_MAX`` (66)
   * - 0x02
     - ``REQUALIFY``
     - RW
     - [3:0] good beats that put a down rail up (4); 0 acts as 1
   * - 0x03
     - ``REPLAY_TIMEOUT``
     - RW
     - [15:0] cycles (4096)
   * - 0x04
     - ``GUARD_TIME``
     - RW
     - [15:0] cycles (2048)
   * - 0x05
     - ``QUIET_TIME``
     - RW
     - [15:0] cycles (4096)
   * - 0x06
     - ``ACK_INTERVAL``
     - RW
     - [15:0] cycles (32); 0 acts as 1
   * - 0x10
     - ``LINK_STATUS``
     - RO
     - [1:0] link state (0 ``QUIET``, 1 ``WAIT``, 2 ``ACTIVE``), [3:2] ``rx_up`` (B, A), [5:4] ``tx_ok`` (B, A),
       [6] replay running, [7] configuration received
   * - 0x11
     - ``TX_POINTERS``
     - RO
     - [15:0] ``head``, [31:16] ``tail``
   * - 0x12
     - ``RX_POINTERS``
     - RO
     - [15:0] ``cum``, [31:16] ``hi``
   * - 0x13
     - ``FRAME_ERRORS``
     - RO
     - [15:0] rail A, [31:16] rail B
   * - 0x14
     - ``CONTROL_ERRORS``
     - RO
     - [15:0] rail A, [31:16] rail B
   * - 0x15
     - ``BUFFER_DROPS``
     - RO
     - [15:0] rail A, [31:16] rail B
   * - 0x16
     - ``PROTOCOL_ERRORS``
     - RO
     - [15:0] acknowledgment errors, [31:16] out-of-window frames
   * - 0x17
     - ``EVENTS``
     - RO
     - [15:0] failovers, [31:16] replays of every kind
   * - 0x1F
     - ``ID``
     - RO
     - 0x4C465331

Counters are 16 bits, saturate at 65,535 and clear on a core reset. Writable bits outside the fields read 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Bitmap word
     - Two frames of one 64-bit bitmap word in consecutive cycles, or a lookup and a row clear
     - Same-word forwarding gives the second lookup the first one's set. A row is cleared only in cycles that no set
       uses. Not visible at the ports beyond exactly-once delivery.
   * - Both buffer heads
     - The same sequence on both rails in one cycle
     - Rail A's copy is taken, B's is discarded.
   * - Tunnel receive port
     - A gap fill and a new frame in one cycle
     - The fill leaves first, the new frame waits in its buffer.
   * - Store bank
     - A replay read and a write still in flight
     - The write completes first, the read waits a cycle. Not visible at the ports beyond the failover latency.
   * - Acknowledgment
     - Usable acknowledgments on both rails in one cycle
     - The one that retires more wins.
   * - ``tx_ok``
     - Reports of one rail that differ between the two rails
     - Down wins, up needs agreement.
   * - Configuration
     - A ring write while the core is in reset
     - The shadow takes it at once, the core with its configuration after the reset.
   * - Configuration
     - A ring write while a core reset ends
     - The core ends up with the shadow's value. Which value it uses in the first cycles is free.
   * - Ring node
     - A packet at the edges where the ring reset acts (``ring_rst_n`` row above)
     - Lost, and ``ring_out_*`` is 0.
   * - Configuration
     - A ring reset during a transfer of the configuration to the core
     - The core ends up with the defaults. Whether it uses the value in flight for a few cycles first is free.
