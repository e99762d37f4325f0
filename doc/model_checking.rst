Bohinj-LFS model checking
=========================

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
- the replay store as ``head`` and ``tail``, the replay pointer, and ``tx_ok`` per rail with rail A
  active while it is enabled, and the failover, recovery and timeout replays,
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
     - 4, half the space (see P2)
     - 2,048 in the interface
   * - Stale region behind ``tail``
     - 4, half the space
     - 32,768
   * - Rail latency A, B (``t_f``, ``t_s``)
     - 1, 2 cycles
     - about 750 cycles on 150 m
   * - Turnaround ``p`` from a received ``init`` to a sent ``init_ack``
     - 1 cycle
     - 64 cycles allowed (estimate)
   * - ``GUARD_TIME`` (2 ``t_s`` + ``p``)
     - 5
     - 2,048
   * - ``QUIET_TIME`` (``GUARD_TIME`` + 2 ``t_s`` + ``p``)
     - 10 (see P3)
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
  the link must be able to reach both ends ``ACTIVE``, Y seen ``ACTIVE`` by X, X's store empty and a
  rail enabled at X. In ``ONE_WAY_CUTS`` the cut rails stay cut after that event.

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
- The pipeline latency inside an end is one cycle. The words accepted during the failover latency
  that leave as new frames ahead of the replay are not modelled, nor is the store bank conflict.
- The filter inside the message model is the table of the interface, not the pipeline, which the
  second model covers.
- Session ages are exact up to two restarts in flight and pairings up to three restarts.

Pipeline model
--------------

The model is the filter of the Bohinj-LFS specification, section Duplicate filter and merge order,
cycle by cycle. A sender gives new words in order from ``head`` or replays from ``tail``, at most one
word a cycle. Rail A puts each copy into its elastic buffer in the same cycle, and rail B one or two
cycles later, chosen at the start. Either copy can be lost. A word that finds its buffer full is
dropped, even when the head leaves in the same cycle.

Both heads are decided together in each cycle, against ``cum`` and ``hi`` as left by the decision of
the cycle before:

- A head behind ``cum`` + 1 is discarded, on both rails in the same cycle.
- A head in ``(cum, hi]`` is tested against its bitmap word, read one or two cycles earlier, with
  forwarding from the writes of the two previous cycles. It is a fill if its bit is clear and is
  discarded if it is set. Without a read it waits, and it still counts as a fill.
- A head above ``hi`` is a new word and needs no read.
- Equal heads are one frame, and rail A's copy is taken.
- At most one word is delivered: a fill before a new word, the oldest gap's first sequence first,
  then rail A. New words go lower sequence first, and not while a head waits for its read.
- A head equal to the first sequence of any open gap shrinks it, delivered or found seen. One gap
  shrinks a cycle: the delivered head, then the oldest gap's, then rail A, and a discarded head that
  loses waits a cycle.
- A new word that jumps opens a gap at the tail of the list, and with the list full the gap is joined
  to the newest entry. ``cum`` is one below the oldest gap, or ``hi``.

After the decision each bank takes one read: a head in ``(cum, hi]`` without its word first, then
the word behind a head, rail A first. A read is good for the tests of the next two cycles and is made
again after that. A bank that no head reads looks up ``cum`` + 1 (the gap scan), and if that word is
already delivered the oldest gap shrinks in the next cycle, when no head shrinks one. The delivered
word sets its bit with a masked write in the decision cycle. A row that ``cum`` has left is cleared
bank by bank in cycles in which that bank takes no set.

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
     - 8 (half the space, see P2)
     - 2,048 in the interface
   * - Elastic buffer
     - 3 words
     - ``EB_DEPTH`` = 6
   * - Rail skew
     - 1 or 2 cycles
     - up to hundreds of cycles
   * - Bitmap
     - 2 banks, 4 rows, 2 bits a word (16 sequences)
     - 4 banks, 64 rows, 64 bits (16,384 sequences)
   * - Gap list
     - 1 entry (two gaps fit in the window)
     - 4 entries

The macro model writes at the edge that ends the write cycle. A read in the same cycle as a write to
the same word returns unknown bits, and the test asserts that forwarding has replaced the tested
bit. A gap scan read with an unknown bit is not used.

Checks:

- no word is delivered twice, and ``cum`` never passes a word that was not delivered (checked when
  the sender retires it),
- while rail B loses nothing, a full buffer never drops the only copy of an undelivered word (the
  claim of the specification, section Loss burst at full load),
- the bitmap matches the delivered words in ``(cum, hi]`` and is clear above ``hi`` in the window,
- the gap list is ordered inside ``(cum, hi]``, and ``cum`` is never ahead of the sender,
- no test depends on read-during-write data, and no head is out of window on legal traffic,
- progress: from every state the filter can deliver every word sent and drain its buffers.

What it leaves out:

- The acknowledgment reaches the sender in the same cycle, so replays start at ``cum`` + 1. A replay
  starts only when no copy of ``tail`` is left on its way, which stands for ``REPLAY_TIMEOUT``
  exceeding the round trip.
- Both rails are up and rail A always leads. The rail that is down and its requalification are in
  the message model.
- With one gap entry the ordering of several entries is not exercised. The list does fill, and the
  join is checked.
- Words lost on rail B switch the only-copy check off for the rest of the run, since the replay that
  brings such a word back can fill either buffer.
- The output register, counters, data and the bitmap clear on entry to ``QUIET`` are not modelled.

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
     - 1,158,523
     - 22,347,496
     - 238 s
     - 83 MB
   * - ``lfs_filter``
     - 1,300,648
     - 6,898,580
     - 179 s
     - 91 MB

To see that the checks can fail, we seeded faults into copies of the models.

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
   * - ``QUIET_TIME`` of 5
     - link restarted while the far end is active
   * - ``cum`` advanced past an undelivered word
     - ``cum`` and seen bits disagree with the sender
   * - No forwarding
     - test depends on read-during-write data
   * - Forwarding from the previous cycle only
     - test depends on read-during-write data (skew 1)
   * - A read used for more than two cycles
     - test depends on read-during-write data (skew 1)
   * - New word before a fill
     - full buffer dropped the only copy (skew 2, the failing case of DR-3)
   * - Equal heads not taken as one frame
     - full buffer dropped the only copy (skew 1)
   * - A row clear that takes a bank's write port from a set
     - bitmap disagrees with the delivered words
   * - No row clear
     - bitmap not clear above ``hi``
   * - Full gap list ignores the new gap
     - ``cum`` passed a word that was not delivered
   * - Neither a seen head nor the gap scan shrinks a gap
     - progress violated (found with skew 1 alone, since the run with both skews takes over five
       minutes)

Three faults were not found, and we keep them as notes. A new word delivered while a head still
waits for its read did no harm at this size. A seen head that does
not shrink its gap was not found because the gap scan shrinks it a cycle later, and the scan alone
was not found because the seen heads shrink the gaps. Together they stop ``cum``.

Counterexamples
---------------

P1: late ``init`` after the guard time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in ``RESTARTS`` with the interface's rule (an ``ACTIVE`` end returns to ``QUIET`` on any usable
``init`` later than ``GUARD_TIME``), at 381,855 states, with ``GUARD_TIME`` = 2 ``t_s`` + ``p``. The
model shows it again with ``FRESH_INIT_ONLY`` set to false.

#. Both ends leave ``QUIET``. X has received Y's ``init`` and sends ``init`` = 1, ``init_ack`` = 1.
   Y's monitor of rail B and X's monitor of rail B are down.
#. Y receives X's word on rail A and goes ``ACTIVE``. Its first two replies (``init`` = 0,
   ``init_ack`` = 1) on rail A are lost, so X goes ``ACTIVE`` two cycles later than without the
   losses.
#. Y's monitor of rail B comes up. X's last ``WAIT`` word, sent on rail B in the cycle X went
   ``ACTIVE``, reaches Y one cycle after Y's guard time.
#. Y goes to ``QUIET`` while X is ``ACTIVE`` and has seen Y ``ACTIVE``. No reset happened, and
   every word that X accepts from now on is erased.

The guard time of the specification (section Timers) covers the late ``init`` on the slower rail and
a cut faster rail, but not lost control words: each lost answer delays the far end's last ``init`` by
a cycle. Control errors on both rails for a stretch, or a monitor that goes down during link start,
do the same at full size.

Fix, checked in the model: an ``ACTIVE`` end returns to ``QUIET`` only on a usable word with
``init`` = 1 and ``init_ack`` = 0, received later than ``GUARD_TIME``. A word with both set only
makes it answer with ``init_ack``. A restarting end always sends ``init_ack`` = 0 in ``QUIET``, and in
``WAIT`` until it receives an ``init``, which an ``ACTIVE`` end never sends, so a real restart is still
seen. With the fix the guard time only has to cover the words with ``init_ack`` = 0 that the far end
sent before the word that completed the start, which is the rail skew.

Bench test: hold both ends in link start, let the far end go ``ACTIVE``, then corrupt the
``ctl_crc`` of every far-end control word on both rails towards the dut for ``GUARD_TIME`` cycles.
Expected: both ends stay ``ACTIVE`` once they get there, ``tun_rx_active`` never falls, and every
word accepted by either end is delivered once. The same test with the dut and the far end swapped.
It is in the linkstart run, and on the RTL from before the fix the dut restarted and the run failed.

P2: replayed copy counted as out of window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in ``RESTARTS`` with the duplicate region of the interface (2,048 behind ``cum`` + 1, here
2), at 649,061 states. The model shows it again with ``DUPLICATES`` set to 2.

#. X's store is full (sequences 0 and 1), and Y has delivered both. Y's acknowledgment of 1 is lost
   on rail A.
#. X's replay timeout fires and sends sequence 0 on both rails. In the same cycle the acknowledgment
   of 1 arrives on rail B, retires both words and ends the replay.
#. X accepts sequence 2 in the next cycle and sends it on both rails.
#. Y receives 2 on rail A and sets ``cum`` to 2. The replayed 0 arrives on rail B in the same cycle,
   three behind ``cum`` + 1, and is counted in ``PROTOCOL_ERRORS``.

A replayed copy can lag ``cum`` by the window plus the words sent during the rail skew. The
specification (section Sequence windows across the 16-bit wrap) accepts such counts after a loss,
but then ``PROTOCOL_ERRORS`` counts legal traffic, and a frame behind ``cum`` is never new.

Fix, checked in both models: as for acknowledgments, the duplicate region is the whole half of the
sequence space behind ``cum`` + 1 (``d >= 32768``), and ``2048 <= d < 32768`` is out of window.

Bench test: at 2 or more cycles of rail skew, fill the store (2,048 words), drop the far end's
acknowledgments for ``REPLAY_TIMEOUT`` cycles, then let one through in the cycle after the replay
starts, and keep offering words. Expected: every word delivered once and ``PROTOCOL_ERRORS`` stays 0.
It is in the timeout run at skews 2, 3, 4, 8 and 16. On the RTL from before the fix it counted one
frame at each skew from 3 up. At skew 2 the bench's far end, whose ready is registered, sends its
first new word two cycles after the acknowledgment, so the copy is judged against the old ``cum``.

P3: the turnaround in ``QUIET_TIME``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found in ``RESTARTS`` with ``QUIET_TIME`` = ``GUARD_TIME`` + 2 ``t_s`` (9), at 670,909 states. The
specification's bound (section Timers) has the extra ``p`` and passes.

#. X is in ``WAIT`` and sends ``init_ack`` = 1. X is reset while that word is on rail B.
#. Y goes ``ACTIVE`` on the word after X's reset, and answers X's ``QUIET`` words with
   ``init_ack`` = 1 until its guard time ends. X's words sent after that are lost on rail B, and Y's
   monitor of rail A is down, so Y does not restart yet.
#. Y's last answer reaches X in the cycle in which X enters ``WAIT``. X goes ``ACTIVE`` and sees Y
   ``ACTIVE``.
#. Y then receives X's ``WAIT`` word with ``init_ack`` = 0 and restarts while X is ``ACTIVE``.

Y's guard time starts up to one slow latency after X's reset, and its last answer leaves one
turnaround after its last ``init``, so the turnaround must be in the bound.

Bench test: program ``QUIET_TIME`` to ``GUARD_TIME`` plus the bench's slow round trip plus the
far end's turnaround. Reset the dut in ``WAIT`` in the cycle after it first sends ``init_ack``, with
the far end's fast rail down, so that the far end goes ``ACTIVE`` on the word on the slow rail after
the reset. Drop the dut's control words to the far end from the end of the far end's guard time
until the dut leaves ``QUIET``. Expected: the link comes up once, and neither end restarts while the
other is ``ACTIVE``. It is in the linkstart run. The bench's far end turns round in one cycle, and the
last stale answer reaches the dut 15 cycles before its ``QUIET`` ends, so the case catches a bound
that is short by that much, not a missing turnaround of 16 cycles alone.

The pipeline model found no counterexample against the rules of the specification with the
decisions below, once its only-copy check was limited to runs in which rail B loses nothing.

Decisions
---------

These rules are not stated in the interface or the specification, and the models use them.

- An ``ACTIVE`` end sends ``init_ack`` = 1 in the cycle after any usable ``init``, also when that
  ``init`` arrived in the cycle that made it ``ACTIVE``. The word that completes ``WAIT`` counts as
  seeing the far end ``ACTIVE`` when it carries ``init`` = 0.
- "Later than ``GUARD_TIME`` cycles after the state was entered" means at least ``GUARD_TIME`` + 1
  cycles later. A restart takes effect before the other fields of that cycle are used.
- A monitor is down after a core reset.
- A replay does not advance while neither rail is enabled, and a new replay trigger during a replay
  restarts it from ``tail``. Acknowledgments that retire words during a replay move the replay
  pointer to ``tail``.
- The filter decides both heads in the cycle after their reads. A read is used for two cycles at most,
  because forwarding covers two cycles, and a head that waits longer reads again.
- Among the reads of one bank, a head without its word goes first, then the word behind a head, then
  rail A. The gap scan uses only a bank that no head reads, and a scan read with an unknown bit is
  dropped.
- A head that waits for its read blocks new words, as a fill does. Among new words the lower
  sequence goes first.
- A row is due for clearing once ``cum`` + 1 is in a later row, and each bank clears its word of that
  row in the first cycle in which it takes no set.
- The filter treats the macro's read-during-write data as unknown.
