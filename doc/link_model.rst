Link protocol model
===================

We model-checked the flip link's credit protocol, the RX FIFO reset and the
core-side pipeline behind the RX FIFO before writing their RTL. There are two
Murphi models, checked with Rumur.

- The messages model follows one direction of the link. A partner's
  transmitter with its credit counter sends beats over the wires into our RX
  FIFO, whose write side runs on ``link_clk`` and whose read side runs on
  ``core_clk``, each with its own reset. The core side reads beats while the
  correction queue has room. Each rule is one step of one side, and rules
  interleave freely, so every phase relation between the two clocks and every
  synchronizer delay is covered.
- The pipeline model is the core side cycle by cycle. It covers the RX FIFO
  read, the two boundary-map lookups of each beat, the correction queue, the
  drain into update-bus slots, the boundary state and the fields, with the host
  and the trials taking cycles at will.

Both run at the smallest size at which their requests collide. The messages
model has an RX FIFO of 2 words (so a credit limit of 2), a queue of 2 entries
and beats numbered modulo 4. The pipeline model has a queue of 3 entries, the
smallest at which a beat can be read while a message of the previous beat still
waits for its lookup.

Messages model
--------------

In normal operation the link side owes the transmitter credits and returns one
pulse per ``link_clk`` cycle while it owes any. After a link reset it owes the
full depth. The transmitter sends a beat for each credit. The link side writes
each arriving beat and advances its write pointer. The core side sees the write
pointer through a synchronizer, reads a beat when the queue has two free
entries after counting the lookups in flight, and advances its read pointer.
The link side sees the read pointer through a synchronizer and owes one credit
for each step it moves.

A reset of either domain resets the RX FIFO as one unit through a four-phase
handshake that the link side leads. Three signals cross, each through its own
synchronizer.

- Core reset request (core to link). Raised by a core reset and held until the
  core is out of reset and has acknowledged.
- Stop request (link to core). Raised by a link reset, or on seeing the core
  reset request, and only once the acknowledge of the previous FIFO reset has
  been seen low.
- Acknowledge (core to link). On seeing the stop request the core side stops
  reading, clears its read pointer and its copy of the write pointer, and
  raises the acknowledge. It drops the acknowledge on seeing the stop request
  low.

On seeing the acknowledge the link side flushes. It owes one credit for every
beat it holds (its write pointer less its copy of the read pointer), then clears
its write pointer and its copy of the read pointer. While its stop request is
high it drops every arriving beat and owes a credit for each. It releases the
stop request once the link is out of reset and the core reset request is seen
low, and only then returns the credits it owes. A flush that a link reset caused
returns nothing, because the link reset has already set the credits owed to the
full depth.

Pipeline model
--------------

A FIFO read takes one cycle, and the beat is used straight from the macro
output, which holds it until the next read. Message 0 is looked up in the next
cycle and message 1 in the cycle after. The map data comes one cycle after the
lookup, and a valid entry enters the queue at the end of that cycle. The next
read can go out in the cycle in which message 1 is looked up, so one lookup a
cycle is kept up. A host map access takes the map port first and the lookup
waits a cycle.

While the core runs after the sweep, the oldest correction drains in every cycle
with no trial slot and no coupling access. The top compares its value with the
boundary bit and writes the bit in the same cycle, and only a differing value
takes the update bus. While the core is stopped a correction drains into the
boundary bit alone, unless a host boundary write takes that cycle. During the
sweep the queue holds, and at the end of the sweep the fields hold the boundary
bit.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - model
     - how
   * - credits are conserved
     - messages
     - credits + beats on the wire + beats held + pulses on the wire + credits
       owed = depth, outside a link reset
   * - no message that a state does not expect
     - messages
     - a beat at a full FIFO, a credit over the limit or to a transmitter in
       reset, more credits owed than the depth are errors
   * - no beat overwritten or read twice
     - messages
     - each FIFO word records whether it holds an unread beat
   * - no beat lost, duplicated or reordered outside a reset
     - messages
     - the core must read beats in sending order, skipping only beats that a
       reset dropped or flushed
   * - pointers stay within the depth
     - messages
     - each side's pointer distance is at most the depth
   * - no deadlock
     - both
     - Rumur's deadlock detection, and in the messages model an invariant that
       some protocol rule is enabled unless a reset is held
   * - the queue never overflows
     - both
     - a correction written to a full queue is an error
   * - each correction applied exactly once
     - pipeline
     - corrections read equal those waiting, looked up, queued or drained
   * - fields follow the boundary state
     - pipeline
     - while running, the fields hold the boundary bit and no update is added
       twice
   * - the last correction wins
     - pipeline
     - with the pipeline empty, the boundary bit holds the value of the last
       message read or host write

Results
-------

Both models pass. The checkers were built with ``-O2 -mcx16`` and run on two
threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - run time
   * - messages
     - depth 2, queue 2, beats modulo 4
     - 51,812
     - 227,732
     - 0.3 s
   * - pipeline
     - queue 3, one slot, two spins
     - 2,284
     - 23,032
     - 0.7 s

``make model`` takes about 8 s with generation and compilation. Idle fields
(empty FIFO words, wire places, queue entries and pipeline stages) are left
undefined, without which the counts grow to 691,792 and 19,818 states. We also
ran the messages model at depth 3 (278,382 states, 1.5 s) and the pipeline
model with the full queue of 8 (106,444 states, 40 s), and both pass.

Decisions
---------

Messages model:

- The partner's transmitter always has a beat to send.
- Every beat carries two mapped messages, the worst case for the queue.
- Beats are numbered, not messages, since the two messages of a beat travel
  together until the lookups.
- The wires keep order and have any delay.
- A link reset reaches both ends at once and empties the wires.
- The transmitter leaves link reset no later than the receiver.
- A synchronized copy takes the source's present value at any later time. A
  Gray pointer moves one step at a time, so any value it passes through can be
  sampled.
- Credits owed are a counter, because the copy of the read pointer can move two
  steps in one ``link_clk`` cycle while one pulse goes out a cycle.
- FIFO pointers are cleared only by the handshake, never by a domain reset.
- The handshake registers keep their state through their own domain's reset.
- A new FIFO reset waits until the previous acknowledge has been seen low.
- The link side keeps writing until its stop request rises, and drops beats
  only while it is high.
- No credit is returned while the core reset request is seen or the stop
  request is high. Credits owed meanwhile go out after the FIFO reset.
- A flush caused by a link reset returns no credit.
- The core side does not read while its own reset request is pending.
- A core reset that begins while the core still acknowledges the previous FIFO
  reset joins that reset.
- The model starts after a completed link reset, with the FIFO empty.

Pipeline model:

- The queue has 3 entries.
- One boundary slot, and a map with one valid entry (spin A) and one invalid
  entry (spin B). Map contents do not change, and host map accesses only take
  the map port.
- Every message position takes a lookup cycle, valid or not.
- Lookups in flight are the positions of the beat at the FIFO output not yet
  looked up, plus the one whose map read is under way.
- Room is counted against the queue's occupancy at the start of the cycle. A
  drain in the same cycle frees nothing for the read decision.
- A correction can drain at the earliest in the cycle after it enters the queue.
- A read waits while the beat at the FIFO output still has a message to look
  up, unless that message is looked up in the same cycle.
- The queue drains oldest first.
- The boundary bit is compared and written in the drain cycle.
- A correction that equals the boundary bit still waits for a free cycle, then
  leaves the queue and sends no update.
- The host makes at most one access a cycle, and trials may take any cycle,
  which covers their real spacing of 9.
- The sweep may end in any cycle.

Counterexamples
---------------

Each protocol choice in the models can be switched off, and
``make model-counterexamples`` checks that the checker then fails. The shortest
traces are below, with the test that each becomes.

.. list-table::
   :header-rows: 1

   * - choice switched off
     - first error
     - trace
     - test
   * - flushed beats credited
     - credits not conserved
     - one beat is written, a core reset flushes it, and its credit is never
       returned
     - core reset alone with beats in the RX FIFO, partner counts its credits
       back to 64
   * - beats held in reset credited
     - credits not conserved
     - a beat on the wire arrives after the stop request rose and is dropped
       without credit
     - core reset alone while the partner sends, partner counts its credits
       back to 64
   * - link reset restarts credits
     - more credits owed than the depth
     - a link reset flushes one held beat and credits it on top of the new full
       grant
     - link reset with beats in the RX FIFO, partner never exceeds 64 credits
   * - pointers cleared by the handshake
     - core sees more beats than the depth
     - one beat is written and read, a link reset clears the write pointer from
       1 to 0, and the core counts 3 beats
     - each reset alone in mid-traffic after beats were read, partner fails on
       a duplicated message or more than 64 credits
   * - wait for the acknowledge low
     - core sees more beats than the depth
     - a second link reset comes while the link side still sees the first
       acknowledge, so it flushes while the core reads
     - two link resets with one beat between, the second a few cycles after
       the first FIFO reset ends
   * - handshake kept through reset
     - core reads an empty word
     - a second link reset clears the stop request before the flush, so the
       core resumes and reads an abandoned word
     - two link resets, the second during the first FIFO reset, with a beat in
       the RX FIFO
   * - transmitter leaves reset first
     - credit to a transmitter in reset
     - the receiver finishes its FIFO reset and grants while the partner's
       transmitter is still in reset
     - partner leaves link reset after us, and fails on a credit pulse while
       in reset
   * - lookups in flight counted
     - queue overflows
     - two beats are read back to back with the queue empty, and the fourth
       correction finds the queue full
     - the queue held by a sweep while the partner sends two mapped messages a
       beat, fields checked against the model
   * - waiting messages counted
     - queue overflows
     - a beat is read while message 1 of the previous beat still waits at the
       FIFO output, and the drain is blocked
     - as above
   * - two free entries
     - queue overflows
     - as above, with one free entry
     - as above
   * - read waits for the last lookup
     - a correction lost
     - host map accesses delay the lookup of message 1, and the next read
       replaces the beat at the FIFO output
     - host map writes while the partner streams beats with a mapped message
       in position 1, boundary state checked
   * - oldest drains first
     - last correction does not win
     - one beat carries a flip and the flip back of spin A, and drained newest
       first the slot ends at the old value
     - a remote spin flips and flips back within one beat, boundary state and
       fields checked
   * - boundary bit written in the drain cycle
     - last correction does not win
     - the bit is written a cycle late and overwrites a host boundary write,
       and two corrections of one slot in consecutive cycles add an update twice
     - as above, drained while running in consecutive cycles

The design review's failing cases for one-domain resets and for a beat read
with one free entry are among these. Its case of corrections that drain only
inside trials is a loss of progress, which the models do not check. The
pipeline model drains while the core is stopped and passes.

What the models leave out
-------------------------

- The TX FIFO. It needs the same handshake with the roles of the two sides
  swapped.
- Power-on. Both models start consistent and empty.
- Liveness under fairness. We check that some rule is always enabled, not that
  the transmitter sends again in bounded time.
- The AXI path, field arithmetic, more than one boundary slot and map contents
  that change while beats are looked up.
- A core reset in the pipeline model. The messages model covers it.

For the specification
---------------------

The Ising core interface (sections Link and Resets) should state these points,
which the models needed and the text does not settle.

- Credits for flushed beats and for beats that arrive while the RX FIFO is held
  in reset are returned after the FIFO reset ends. This joins the rule that no
  RX credit is returned while either side is in reset.
- A beat that arrives during a FIFO reset is dropped and credited and raises no
  link fault. Only a beat at a full FIFO outside a reset raises it.
- After a link reset the receiver grants exactly 64 credits, and the beats that
  reset flushed are not credited again.
- The transmitter must leave link reset no later than the receiver, or a credit
  pulse reaches a transmitter in reset and is lost.
- The FIFO pointers and the handshake registers are cleared only through the
  FIFO reset, not by their own domain's reset. How they get their first values
  at power-on has to be stated.
- A FIFO reset requested while the previous one is still ending waits for its
  acknowledge to be seen low. A core reset that begins in that window joins the
  previous FIFO reset, so beats that arrived just after it ended survive.
- The lookups in flight include the messages of the beat at the FIFO output not
  yet looked up, and an invalid message counts.
- A host map access that delays the lookup of a beat's last message also delays
  the next FIFO read, and the RX FIFO's read data must hold until the next read.
- Corrections of one slot do not commute, because a correction sets the bit to
  its value. The queue must drain in arrival order, message 0 of a beat is the
  older flip, and the boundary bit is compared and written in the drain cycle.
- Whether a correction that equals the boundary bit counts in
  ``CORRECTION_COUNT``.

Running
-------

``make model`` builds and runs both checkers and fails on the first error, with
its trace. ``make model-counterexamples`` rebuilds each model with one choice
switched off and keeps each trace in ``build/model``, in about a minute.
Neither runs in CI.
