Model checking
==============

The link protocol and the duplicate filter's pipeline are checked with two Murphi models, written
from the Bohinj-LFS interface and the Bohinj-LFS specification before the RTL of those units. The
message model (``models/murphi/lfs_protocol.m``) holds two ends, X and Y, joined by two lossy rails
in each direction. The pipeline model (``models/murphi/lfs_filter.m``) holds the duplicate filter
cycle by cycle with its buffers, bitmap, gap list and forwarding. Both run at the smallest size at
which requests collide.

``make model`` generates each verifier with rumur (Debian package ``rumur``, two threads), compiles
it with ``-O2 -mcx16``, runs it and fails when a verifier reports an error, an assertion, a failed
invariant, a liveness failure or a state without a successor. Outputs go to ``build/model/``. The
target runs outside CI.

Message model
-------------

The model is synchronous. One rule is one cycle of ``clk`` at both ends, and every cycle each end
sends a control word on each rail, with a frame when it has one. A rail is a pipeline of control
words with a fixed latency. Rail A takes one cycle and rail B two, so B is the slower rail with one
cycle of skew.

Each end contains:

- the link state (``QUIET``, ``WAIT``, ``ACTIVE``) with the quiet timer and the guard timer, the
  ``init_ack`` flag of ``WAIT`` and the reply flag of ``ACTIVE``, and the flag that the far end has
  been seen ``ACTIVE``,
- the replay store as ``head`` and ``tail``, the replay pointer, and ``tx_ok`` per rail,
- the acknowledgment rules with the stale region and the error region,
- the receive filter as ``cum`` and a seen bit per window position, with the duplicate and
  out-of-window regions,
- a receive monitor per rail, reported in ``rx_up``.

Each cycle brings at most one event at one end. The events are a core reset, the end of the quiet
period (quiet time over, bitmap clear and configuration arrived, so a late configuration after both
resets at one end is covered), a replay timeout, a monitor going down or requalifying, a control word
and frame lost on one rail or both, a frame alone lost on one rail or both, and a noise word that
passes its CRC on a rail whose monitor is down. The tunnel may offer a word in any cycle. The replay
timeout may fire in any cycle with words outstanding, which covers every value of
``REPLAY_TIMEOUT``.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Real design
   * - Sequence space
     - 8
     - 65,536
   * - Store and receive window
     - 2
     - 2,048
   * - Duplicate region behind ``cum`` + 1
     - 4 (see counterexample P2)
     - 2,048 in the interface
   * - Stale region behind ``tail``
     - 2
     - 2,048
   * - Rail latency A, B
     - 1, 2 cycles
     - about 750 cycles on 150 m
   * - ``GUARD_TIME``
     - 4
     - 2,048
   * - ``QUIET_TIME``
     - 9 (see counterexample P3)
     - 4,096

Three start states select the scenario, because the full product of events is far past five
minutes:

- ``RESTARTS``: core resets at either end at any time, lost words. Monitors go down only with a
  reset.
- ``RAILS``: monitors going down and up at both ends, lost words and frames, noise. No reset after
  the first link start.
- ``ONE_WAY_CUTS``: Y to X is cut on rail A and X to Y on rail B for the whole run, with lost words
  and frames and noise on the remaining rails.

Ghost state
~~~~~~~~~~~

Every word on a rail carries its age, the number of times its sender has entered ``QUIET`` since it
was sent. An end that goes ``ACTIVE`` records the age of the word whose ``init_ack`` made it go, and
counts the far end's later restarts, so it knows which far session it is paired with. Each stored
word carries a ghost bit that is set when the far end delivers it. A frame is named by its session
and its sequence, which stands for its data. An invariant holds every frame in flight to at most
``WINDOW`` + 2 sequences behind its sender's ``head``, so a sequence cannot alias inside a session.

Checks
~~~~~~

- Ownership: a word is retired only if the far end delivered it, and a delivered word must still be
  held by its sender if the sender is in the same session.
- Data: a delivered frame comes from the far session that the receiver is paired with.
- Exactly once: no word of a session is delivered twice.
- Order: ``cum`` and the seen bits match the delivered bits of the paired sender's store, ``cum``
  lies in ``[tail - 1, head - 1]``, the replay pointer lies inside the store.
- Unexpected messages: an acknowledgment outside the stale region and a frame outside the duplicate
  region are errors, since both are counted in ``PROTOCOL_ERRORS`` on legal traffic.
- Link restarts: an end may restart on a received ``init`` only while the far end is not
  ``ACTIVE``. This covers a short outage of both rails erasing the store, old words taken after a
  restart, and a reset end going active with a far end that will restart.
- Noise from a rail that is down is never used.
- Progress: after an event ``FAULTS_OVER``, which stops resets, monitor losses, lost words and noise,
  the link must be able to reach both ends ``ACTIVE``, X seen ``ACTIVE`` by Y, X's store empty and a
  rail enabled. In ``ONE_WAY_CUTS`` the cut rails stay cut after that event.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Words flow from X to Y only. Y acknowledges and runs its own link start, but never sends frames,
  and X's ``rx_up`` reports are not used. The two directions share only the link state and the
  control words.
- One event a cycle. Two faults in one cycle are covered only where one event names both (a word or
  a frame lost on both rails).
- A monitor changes only when its previous report has reached the far end. Two report changes in
  flight on one rail are not covered.
- Heartbeats, the window and the count of the monitors are abstracted to a monitor that goes down or
  up in any cycle, and up only while its rail is not cut.
- Acknowledgments are sent every cycle in ``ACTIVE`` (``ACK_INTERVAL`` = 1). Noise words are
  consumed in the cycle they arrive.
- Resets and faults do not combine with monitor losses: ``RESTARTS`` has no monitor loss without a
  reset and ``RAILS`` has no reset.
- The pipeline latency inside an end is one cycle, the two words that can leave after a failover as
  new frames are not modelled, and the store bank conflict is left to the pipeline budget.
- The filter inside the message model is the table of the interface, not the pipeline, which the
  second model covers.
- Session ages are exact up to two restarts in flight and pairings up to three restarts.

Pipeline model
--------------

The model is the filter of the specification, section Receive path, cycle by cycle. A sender gives
new words in order from ``head`` or replays from ``tail``, at most one word a cycle. Rail A puts each
copy into its elastic buffer in the same cycle, and rail B one cycle later (skew 1). Either copy can
be lost. Buffers hold two words, and a word that finds its buffer full is dropped.

The first cycle looks at both buffer heads against ``cum`` and ``hi`` as already updated by the word
in its second cycle. Duplicates are discarded on both heads in the same cycle. When both heads carry
the same sequence, rail A's copy is taken. Of the remaining heads one is chosen, a fill (in
``(cum, hi]``) before a new word (above ``hi``), then the lower sequence. A fill reads its bitmap
word. The second cycle tests the bit with forwarding from the writes of the previous two cycles,
delivers or discards, and sets the bit with a masked write. A new word skips the read and sets its
bit. A head equal to the first sequence of the oldest gap shrinks it, delivered or found seen, and
``cum`` is one below the oldest gap or ``hi``. Each bank clears the oldest row that ``cum`` has
left, with a masked write of zeros in a cycle that no set uses in that bank.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Real design
   * - Sequence space
     - 16
     - 65,536
   * - Window
     - 4
     - 2,048
   * - Duplicate region behind ``cum`` + 1
     - 8
     - 4,096 after counterexample P2
   * - Elastic buffer
     - 2 words
     - ``EB_DEPTH`` = 4
   * - Bitmap
     - 2 banks, 4 rows, 2 bits a word (16 sequences)
     - 4 banks, 64 rows, 64 bits (16,384 sequences)
   * - Gap list
     - 1 entry (two gaps fit in the window)
     - at least 4 entries

The macro model writes at the edge that ends the write cycle. A read in the same cycle as a write to
the same word returns unknown bits, and the test asserts that forwarding has replaced the tested
bit.

Checks:

- no word is delivered twice, and ``cum`` never passes a word that was not delivered (checked when
  the sender retires it),
- a full buffer never drops the only copy of an undelivered word,
- the bitmap matches the delivered words in ``(cum, hi]`` and is clear above ``hi`` in the window,
- the gap list is ordered inside ``(cum, hi]``, ``cum`` is never ahead of the sender,
- no lookup depends on read-during-write data, no out-of-window head on legal traffic,
- progress: from every state the filter can deliver every word sent and drain its buffers.

What it leaves out:

- The acknowledgment reaches the sender in the same cycle, so replays start at ``cum`` + 1 and never
  resend words behind ``cum``. Rail B's late copies cover the duplicates behind ``cum``.
- Both rails are up. The rail that is down and the requalification are in the message model.
- With one gap entry the ordering of several entries is not exercised. The list does fill, and the
  overflow rule below is checked.
- Rail A always leads. Buffer depth, counters and the output register are not modelled.

Results
-------

Both models pass with the rules below. The runs used two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Peak memory
   * - ``lfs_protocol``
     - 922,499
     - 17,811,843
     - 174 s
     - 71 MB
   * - ``lfs_filter``
     - 877,704
     - 10,384,560
     - 141 s
     - 65 MB

To see that every check can fail, we seeded faults into copies of the models. Each was found.

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Found as
   * - Control words used without the monitor check
     - noise from a rail that is down was used
   * - Filter delivers a head whose seen bit is set
     - word delivered twice
   * - Acknowledgment sends ``cum`` + 1
     - acknowledgment outside the stale region
   * - No replay timeout
     - progress violated
   * - ``QUIET_TIME`` of 4
     - link restarted while the far end is active
   * - ``cum`` advanced past an undelivered word
     - ``cum`` and seen bits disagree with the sender
   * - Pipeline heads compared with ``cum`` and ``hi`` before the second-cycle update
     - word delivered twice (the failing case of DR-1)
   * - New word before a fill
     - full buffer dropped the only copy (DR-3)
   * - Equal heads not taken as one frame
     - full buffer dropped the only copy
   * - Gap shrinks only when the head is delivered
     - full buffer dropped the only copy
   * - No row clear
     - bitmap not clear above ``hi``
   * - No forwarding
     - lookup depends on read-during-write data
   * - Full gap list ignores the new gap
     - ``cum`` passed a word that was not delivered

Two faults were not found, and we keep them as notes. Forwarding from the previous cycle alone is
enough with the macro model above, because a write two cycles back is already visible to the read.
The second cycle of forwarding covers a write that reaches the macro a cycle later. A row clear that
takes a bank's write port from a set was not found either, because the clear of a row starts when
``cum`` leaves it and finishes in one cycle at this size, while sets go to the rows in the window.

Counterexamples
---------------

P1: late ``init`` after the guard time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in ``RESTARTS`` with the interface's rule (an ``ACTIVE`` end returns to ``QUIET`` on any usable
``init`` later than ``GUARD_TIME``), at 209,841 states. The model shows it again with
``FRESH_INIT_ONLY`` set to false.

#. Both ends leave ``QUIET``. X has received Y's ``init`` and sends ``init`` = 1, ``init_ack`` = 1.
#. Y receives it on rail A and goes ``ACTIVE``. Its first reply (``init`` = 0, ``init_ack`` = 1) on
   rail A is lost, so X goes ``ACTIVE`` one cycle later than without the loss.
#. X's last ``WAIT`` word travels on rail B and reaches Y one cycle after Y's guard time.
#. Y goes to ``QUIET`` while X is ``ACTIVE`` and has seen Y ``ACTIVE``. No reset happened, and
   every word that X accepts from now on is erased.

The guard time covers the late ``init`` only when no control word is lost, and a lost word makes the
late ``init`` arrive later. Any outage of the reverse rails during link start has the same effect.

Fix, checked in the model: an ``ACTIVE`` end returns to ``QUIET`` only on a usable word with
``init`` = 1 and ``init_ack`` = 0, received later than ``GUARD_TIME``. A word with both set only
makes it answer with ``init_ack``. A restarting end always sends ``init_ack`` = 0 in ``QUIET``, and in
``WAIT`` until it receives an ``init``, which an ``ACTIVE`` end never sends, so a real restart is still
seen. With the fix the guard time needs to cover only the rail skew, since the words with
``init_ack`` = 0 were all sent before the word that completed the start. The model passes with
``GUARD_TIME`` of 0, 1, 2 and 4 at a skew of one cycle (``QUIET_TIME`` five cycles longer).

Bench test: hold both ends in link start, let the far end go ``ACTIVE``, then corrupt the
``ctl_crc`` of every far-end control word on both rails towards the dut for ``GUARD_TIME`` cycles.
Expected: both ends stay ``ACTIVE`` once they get there, ``tun_rx_active`` never falls, and every
word accepted by either end is delivered once. The same test with the dut and the far end swapped.

P2: replayed copy counted as out of window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in ``RESTARTS`` with the duplicate region of the interface (2,048 behind ``cum`` + 1, here
2), at 447,943 states. The model shows it again with ``DUPLICATES`` set to 2.

#. X's store is full (sequences 0 and 1), and Y has delivered both. Y's acknowledgment of 1 is lost
   on rail A.
#. X's replay timeout fires and sends sequence 0 on both rails. In the same cycle the acknowledgment
   of 1 arrives on rail B, retires both words and ends the replay.
#. X accepts sequence 2 in the next cycle and sends it on both rails.
#. Y receives 2 on rail A and sets ``cum`` to 2. The replayed 0 arrives on rail B in the same cycle,
   three behind ``cum`` + 1, and is counted in ``PROTOCOL_ERRORS``.

A replayed copy can lag ``cum`` by the window plus the words sent during the rail skew. At full size
the error counter can count legal traffic when a replay starts on a full store just before its
acknowledgment arrives, with two cycles of skew or more.

Fix, checked in the model: a frame up to 4,096 behind ``cum`` + 1 is a duplicate (``d`` >= 61,440),
and ``2048 <= d < 61440`` is out of window. This holds while the rail skew is below 2,048 cycles. The
stale region of acknowledgments (2,048 behind ``tail``) passed at this size.

Bench test: at 2 or more cycles of rail skew, fill the store (2,048 words), drop the far end's
acknowledgments for ``REPLAY_TIMEOUT`` cycles, then let one through in the cycle after the replay
starts, and keep offering words. Expected: every word delivered once and ``PROTOCOL_ERRORS`` stays 0.

P3: ``QUIET_TIME`` short by the turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in ``RESTARTS`` with ``QUIET_TIME`` = ``GUARD_TIME`` plus the slow round trip (8), at 434,422
states. The model shows it again with ``QUIET_TIME`` set to 8.

#. X is in ``WAIT`` and sends ``init_ack`` = 1. X is reset while that word is on rail B.
#. Y goes ``ACTIVE`` on the word after X's reset, and answers X's ``QUIET`` words with
   ``init_ack`` = 1 until its guard time ends. X's words sent after that are lost on rail B, and Y's
   monitor of rail A is down, so Y does not restart yet.
#. Y's last answer reaches X in the cycle in which X enters ``WAIT``. X goes ``ACTIVE`` and sees Y
   ``ACTIVE``.
#. Y then receives X's ``WAIT`` word with ``init_ack`` = 0 and restarts while X is ``ACTIVE``.

Y's guard time starts up to one slow latency after X's reset, and its last answer leaves one cycle
after its last ``init``. ``QUIET_TIME`` must therefore exceed ``GUARD_TIME`` plus the round trip on
the slower rail plus the far end's time from a received ``init`` to a sent ``init_ack`` (its receive
pipeline and output register). The model needs one cycle more than the interface's bound. The
defaults (4,096 against 2,048 plus about 1,500) have the margin.

Bench test: program ``QUIET_TIME`` to ``GUARD_TIME`` plus the bench's slow round trip plus the
far end's turnaround. Reset the dut in ``WAIT`` in the cycle after it first sends ``init_ack``, with
the far end's fast rail down, so that the far end goes ``ACTIVE`` on the word on the slow rail after
the reset. Drop the dut's control words to the far end from the end of the far end's guard time
until the dut leaves ``QUIET``. Expected: the link comes up once, and neither end
restarts while the other is ``ACTIVE``. The same test at one cycle less must show the restart, so that
the bound is the one stated.

The pipeline model found no counterexample against the rules of the specification with the
decisions below.

Decisions
---------

These rules are not stated in the interface or the specification, and the models use them.

- An ``ACTIVE`` end sends ``init_ack`` = 1 in the cycle after any usable ``init``, also when that
  ``init`` arrived in the cycle that made it ``ACTIVE``. The word that completes ``WAIT`` counts as
  seeing the far end ``ACTIVE`` when it carries ``init`` = 0.
- "Later than ``GUARD_TIME`` cycles after the state was entered" means at least ``GUARD_TIME`` + 1
  cycles later. A restart takes effect before the other fields of that cycle are used.
- A monitor is down after a core reset.
- Every fall of ``tx_ok`` while the other rail's is 1 starts a replay. The interface also says that
  losing the standby rail only stops frames on it, but frames go on every enabled rail, so no rail is
  the standby.
- A replay does not advance while neither rail is enabled, and a new replay trigger during a replay
  restarts it from ``tail``. Acknowledgments that retire words during a replay move the replay
  pointer to ``tail``.
- One word a cycle enters the filter's second cycle. A new word skips the bitmap read. Fills go before
  new words, then the lower sequence. Rail A's copy is taken when both heads are equal.
- A buffer that pops in a cycle can take a word in the same cycle.
- A row is due for clearing once ``cum`` + 1 is in a later row, and each bank clears its word of that
  row in the first cycle in which no set uses its write port.
- When the gap list is full, the newest entry grows to end just below the new word. Words delivered
  inside it are found seen when their copies or replays arrive, and ``cum`` stays below them.
- The filter treats the macro's read-during-write data as unknown.
