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
  synchronizer delay is covered. Its unit reset is the one the RTL builds, two
  request and acknowledge pairs with the pointer rules below.
- The pipeline model is the core side cycle by cycle. It covers the RX FIFO
  read, the two boundary-map lookups of each beat, the correction queue, the
  drain into update-bus slots, the boundary state and the fields, with the host
  and the trials taking cycles at will.

Both run at the smallest size at which their requests collide. The messages
model has an RX FIFO of 2 words (so a credit limit of 2), a queue of 2 entries
and beats numbered modulo 4. It starts either after a completed unit reset with
the FIFO empty, or at power-on with both domains in reset, every pointer,
request, acknowledge and pending mark at any value, and every copy at its
source's value. The pipeline model has a queue of 3 entries, the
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

A reset of either domain resets the RX FIFO as one unit. Each side has a
request, raised after its own reset, and an acknowledge of the other side's
request, and each of the four signals crosses through its own synchronizer.
Resets of either domain begin and end at any time, also while a unit reset is
in progress.

- A side runs only while it sees no request or acknowledge, its own or the
  other side's, and it stops in the step in which it sees one. When the link
  side stops it owes one credit for every beat it holds (its write pointer less
  the read pointer it has credited). A stop caused by a link reset owes
  nothing, because the link reset has already set the credits owed to the full
  depth.
- A domain's reset stops its side and, while its request is down, marks a
  request as pending. The requests, the acknowledges and every synchronized
  copy hold through it, and the copies go on following their sources.
- A side raises a pending request only while it sees the acknowledge of its
  previous request low. The mark clears once the request is up with that
  acknowledge still seen low, within the reset or after it, and only a later
  acknowledge ends the request. A request that ends while still marked is
  raised again.
- A side's own pointer holds through its own domain's reset. The side clears
  it only while it sees the other side stopped, that is while it sees the
  other side's request or the acknowledge of its own request. After a stop it
  runs again only once it has cleared.
- A side acknowledges the other side's request once its own pointer is
  cleared. It drops its request, or its acknowledge of the other side's
  request, only when it has cleared its own pointer and sees the other side's
  pointer at zero through its synchronizer.

The pending mark matters because a copy can still show the acknowledge of an
earlier request. A side that took it as the answer to a new one would end its
request before the other side had stopped and cleared. The release rule
matters because the release and the cleared pointer cross on different
synchronizers. A release that overtook the cleared pointer would let
the other side start with an old copy and read, or credit, a word that holds no
beat. With it, each side has seen the other's pointer at zero while the other
side was still held, and the pointers stay at zero until that side runs.

While the link side is up (out of its own unit reset) but stopped, it drops
every arriving beat and owes a credit for each. While it is in its own unit
reset it ignores arriving beats, since the partner's link reset cleared its
credits too. Credits go out only while the link side runs.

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
     - each FIFO word records whether it holds an unread beat, and the core
       may read only such a word
   * - no beat lost, duplicated or reordered outside a reset
     - messages
     - the core must read beats in sending order, skipping only beats that a
       reset dropped or flushed
   * - pointers stay within the depth
     - messages
     - the link side never holds more than the depth, the core side never sees
       more at a read, and no advance of the read pointer frees more beats
       than the link side holds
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
     - 303,082
     - 1,708,228
     - 1 s
   * - pipeline
     - queue 3, one slot, two spins
     - 2,888
     - 26,846
     - 0.7 s

``make model`` takes about 7 s with generation and compilation. Idle fields
(empty FIFO words, wire places, queue entries and pipeline stages) are left
undefined, which keeps the counts down. We also ran the messages model at
depth 3 (804,750 states, 4 s on two threads), and it passes. The pipeline
model passed with the full queue of 8 (153,548 states, 34 s) in an earlier
run, and its text has not changed since.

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
- A synchronized copy takes the source's present value at any later time, and
  each copy moves on its own. A request can therefore be seen before or after a
  pointer that changed in the same cycle, which covers any skew between the two
  wires and a first stage that resolves an edge late.
- A Gray pointer moves one step at a time, so any value it passes through can
  be sampled. A cleared pointer jumps to zero, and a copy caught in the jump
  can hold a mix of old and new bits. Only a stopped side looks at such a copy,
  and only to compare it with zero, which a mix equals only once every bit is
  new. The model therefore takes the jump as one step.
- Credits owed are a counter, because the copy of the read pointer can move two
  steps in one ``link_clk`` cycle while one pulse goes out a cycle.
- A pointer holds through its own domain's reset and is cleared only while its
  side sees the other side stopped. Under the old rule, switched off, a pointer
  and the copy on its side are cleared by their domain's reset and whenever
  their side stops, and the link side clips a read pointer advance to what it
  holds, as the release 1.2 RTL did.
- A side releases its request or acknowledge only once its own pointer is
  cleared and it sees the other side's pointer at zero.
- No reset clears a request, an acknowledge or a synchronized copy. A
  domain's reset marks a request as pending. Under the old rule, switched
  off, it instead clears its side's acknowledge and its copies of the other
  side's request and acknowledge, and raises its request at once.
- A side raises a pending request only while it sees the previous
  acknowledge low. Under the old rule, switched off, it raises the request at
  once and takes any acknowledge it sees as the answer.
- The acknowledges, the clearing and the taking up of a pending request go
  on during the side's own reset. A request can end, and a side can start,
  only outside its reset.
- At power-on both resets last longer than the synchronizer delay, so each
  copy starts at its source's value, of a pointer as of a request or an
  acknowledge. The pending marks start at any value, and the reset then
  marks a request as pending if it is down.
- A side stops in the step in which it sees a request or an acknowledge, since
  its run register falls with the register that sees it.
- A stop caused by a link reset returns no credit.
- Resets begin at any time, in either domain, also during a unit reset.
- The TX FIFO is not in the model. Its handshake is the same with the sides
  swapped, so a core reset against the TX FIFO is the case of a link reset
  against the RX FIFO.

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
     - one beat is written, a core reset stops the link side with the beat
       held, and its credit is never returned
     - core reset alone with beats in the RX FIFO, partner counts its credits
       back to 64
   * - beats held in reset credited
     - credits not conserved
     - a beat on the wire arrives after the link side saw the core request and
       is dropped without credit
     - core reset alone while the partner sends, partner counts its credits
       back to 64
   * - link reset restarts credits
     - more credits owed than the depth
     - a link reset stops the link side with one beat held and credits it on
       top of the new full grant
     - link reset with beats in the RX FIFO, partner never exceeds 64 credits
   * - pointers cleared by the handshake
     - core reads a word that holds no beat
     - one beat is written and read, a link reset clears the write pointer from
       1 to 0, the core sees the cleared pointer before the link request and
       reads word 1 again
     - ``link_adapter_tb +skew=request_late``, 40 core and 40 link resets with
       both FIFOs empty and the request 0.8 ns behind the pointer, fails on any
       stale beat or correction, and so does the bound check
       ``pointer_copy_check``
   * - release after the pointer is seen at zero
     - core reads a word that holds no beat
     - at power-on the core request and the link side's acknowledge start
       high with no pending mark and the link write pointer at 1. The core
       side ends its request on that acknowledge before the link side has
       cleared its pointer, starts, and reads word 0
     - ``link_adapter_tb +skew=pointer_late``, the pointer 0.8 ns behind the
       release and its bits an edge late at random, which fails with 65
       credits granted after a link reset when the core side's check is
       taken out of the RTL
   * - handshake held through resets
     - credits not conserved
     - a link reset is acknowledged, a core reset clears that acknowledge, and
       the link side drops its request on the acknowledge it saw before,
       starts and returns a credit. The core side, out of its reset,
       acknowledges the old request again, and the link side ignores the beat
       sent on that credit
     - ``link_adapter_tb +skew=overlap``, 12,800 pairs of overlapping resets
       in four orders with a drawn delay on every wire. On release 1.3's RTL 7
       of the 3,200 with a link reset first and a core reset second leave the
       partner at 63 credits
   * - a new request waits for the previous acknowledge to fall
     - no rule enabled
     - a second core reset comes while the core side still sees the link
       side's acknowledge of the first. The core side ends its new request on
       that old acknowledge, and the link side, stopped by the request but
       never cleared, cannot start again
     - as above. On release 1.3's RTL two core resets a few ns apart read 764
       stale corrections
   * - transmitter leaves reset first
     - credit to a transmitter in reset
     - the receiver finishes its unit reset and grants while the partner's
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

- The TX FIFO and its credit count. Its unit reset is covered by symmetry, as
  said under Decisions.
- Power-on in the pipeline model, which starts empty.
- Bounds on the synchronizer delay. Every copy can lag for any time, also
  across a whole reset of either domain, which is more than the 1.0 ns bound
  allows, so some traces need a longer lag than the constraints give. What the
  model then leaves out is a copy that takes a value its source never had. At
  power-on each copy starts at its source's value, since both synchronized
  resets last at least two cycles after their pins release. A copy that
  powered up at another value and was used before it first sampled its
  source is not in the model. With a pending mark that powers up clear, the
  model fails when a pointer copy starts at any value (power-on trace as in
  the row "release after the pointer is seen at zero", with the release rule
  in place, since the copy reads zero while the pointer is not).
- The overflow toggle and the link fault. The fault's rules rest on the
  bench parts ``reset_core_fault`` and ``reset_link_in_core_fault`` and the
  link skew bench's ``toggle_late`` run.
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
- The FIFO pointers hold through their own domain's reset. Each side clears
  its pointer only while it sees the other side stopped, and releases its
  request or acknowledge only once it sees the other side's pointer at zero. At
  power-on the same handshake gives every pointer its first value.
- A reset that begins before the unit reset of an earlier one has ended, in
  the same domain or the other, joins it or starts a new one that both sides
  see. *Ising core interface*, section "Resets", now states how.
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
switched off and keeps each trace in ``build/model``, in about 30 s.
Neither runs in CI.
