Release 1.5
===========

Release 1.5 mends one more fault of release 1.4's link adapter and lays the
top out again from the patched RTL with release 1.0's top flow, on release
1.0's tile. The RTL and bench changes are the fifth patch pair in ``eco/``,
applied after the first four to a copy in ``build/ising_core_eco5``.
``CORE_ID`` still reads ``0x1004_0103``. This record holds the tests of the
fault and what the builds gave.

The fault
---------

.. list-table::
   :header-rows: 1

   * - case
     - rule broken
     - cause
     - mend
   * - a link reset within a core reset, over its end or just after its
       release, raises the link fault after an odd number of beats without
       credit (R41)
     - *Ising core interface*, "Resets", the ``link_rst_n`` row: the fault is
       raised only when the reset finds the core side of the FIFOs running,
       and not by a link reset within a core reset
     - the link reset clears the overflow toggle, and the clear reached the
       core side's copy after the core reset had ended. The core side took
       any change of the copy for a beat without credit
     - ``link_core_control``
   * - with that mend alone, a link reset that outlasts the core side's
       acknowledge of its request still raises the fault (R42)
     - as above
     - the link side took an acknowledge that rose within its own reset for
       a stale one, withdrew its request and raised it again. The core side
       ran for a few cycles in between and then saw the new request, which
       raises the fault by its own term
     - ``link_core_control``, ``link_side_control``

The second case is new. The first form of the mend passed the new bench
part's first eight pairs in four seeds of five, and failed one pair of
seed 4 (the link reset from 0.715 ns before to 9.532 ns after the core
reset's release). Its trace showed the withdrawn request.

In release 1.5 the core side takes a change of the toggle's copy as a beat
without credit only while it runs, and its acknowledge of a link request
waits until the copy shows the link reset's clear, as it already waited for
the link pointers at zero. A reset marks a request as pending only while
the request is down, and the mark clears once the request is up with the
acknowledge seen low, within the reset or after it. The four pointer
comments of the FIFO units now say that the handshake completes from
whatever values its registers take.

Tests
-----

``make release-1.4-misses`` builds release 1.5's bench on release 1.4's
RTL and on release 1.5's, and needs the new part to fail on the first for
both kinds of pair and pass on the second. It builds the link skew bench on
release 1.4's RTL with the bound checks and needs ``toggle_late`` to fail
there. CI runs it. The link skew bench on release 1.5's RTL (``make
link-skew``) runs ``request_late``, ``pointer_late``, ``overlap`` and
``toggle_late`` with the bound checks.

.. list-table::
   :header-rows: 1

   * - test
     - on release 1.4's RTL
     - on release 1.5's RTL
   * - bench part ``reset_link_in_core_fault``: one beat without credit
       before each of 32 pairs, a core reset of 6 to 12 ns, and a link reset
       either from 0.1 to 1 ns before its release to 2 to 10 ns after, or
       from 0.05 to 0.95 ns after its release for 0.6 to 8.6 ns, the link
       reset's end spread in steps of 0.5 ns, ``STATUS`` read 150 cycles
       later
     - ``STATUS 00000008`` after each of the 32 pairs
     - ``BENCH PASS``, and in seeds 1 to 8
   * - link skew bench, ``+skew=toggle_late``: the toggle's wire at 40 ns,
       every other wire at its usual delay, 34 rounds of a full RX FIFO, one
       beat without credit and a link reset over or just after the end of a
       6-cycle core reset
     - a fault after the resets in each of the 34 rounds
     - ``BENCH PASS``, 35 faults, one for each beat without credit and one
       at the start, from the random values that the bench gives every
       register before the resets take hold
   * - ``request_late``, ``pointer_late`` and ``overlap``
     - ``BENCH PASS`` (release 1.4's mend)
     - ``BENCH PASS``, 0 short and 0 stale in 12,800 overlaps

On the first form of the mend, without the new pending rule, the bench
part failed in seeds 1, 4, 5 and 6 of six (one to three pairs each) and
``toggle_late`` in seven of its 34 rounds. Without the acknowledge's wait
for the toggle's clear, ``toggle_late`` failed in every round and the bench
part passed.

The link messages model takes the new pending rule and passes (303,082
states at depth 2, 804,750 at depth 3). Every counterexample still fails.
Its power-on start now takes every copy at its source's value, pointer
copies included. With pointer copies at any value, a pending mark that
powers up clear lets the core side end its request on an acknowledge that
also powered up high, before the link side has cleared, and the model
fails. Both power-on resets last at least two cycles of their clocks after
their pins release, and the copies sample their sources on every cycle, so
the start holds on silicon (*Link protocol model*).

The four-state check now draws the two pending marks and the FIFO pointers
with their synchronizers as well, once both clocks have run two edges into
the resets. A pending mark takes the acknowledge's copy during a reset, and
before the draw waited, the first edges wrote unknowns into the pointers
that reached it (seeds 1 and 22 of 28 failed). With the wait, seeds 1 to 32
pass.

Function checks
---------------

``signoff run signoff/ising_core_eco5.toml --only
lock,design,bench,coverage,mutants`` on the checkout of commit a06f14e passed
every group. The bench ran 9 of 9 items. Coverage reached 100% of lines and
99.6% of branches. Mutants reached 96.7% of the draw (29 of 30, one more
proved equivalent) and 100% in control (20 of 20, four more proved
equivalent), and 95% in control by the design's own bench alone.

- Survivor 0 is release 1.0's mutant 0 in ``tile_noise.v``.
- Mutant 108 in control, ``tx_read_pointer_zero`` stuck at 1 in
  ``link_pointers_zero``, was release 1.4's one survivor in control. The
  sign-off's proof now shows it equivalent from a start of zeros.

Layout
------

The top is built by release 1.0's stages from release 1.5's synthesized
netlist on the routed tile's views, in ``build/ising_core_eco5``, with the
tiles' reset register placed at the channel crossing as in release 1.4. The
figures are the flow's own, from the build in the project's checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - ``core_clk`` setup at SS
     - hold at FF
     - notes
   * - placement
     - +4.0 ps
     - not timed
     - ideal clocks, utilization 69.1%
   * - clock tree, before repair
     - -123.4 ps (32 endpoints)
     - -75.6 ps
     - port registers at 591.1 ps against the tiles' 539.4 ps
   * - clock tree, after repair
     - +0.4 ps
     - +15.0 ps
     -
   * - global route, after repair
     - -36.2 ps (32 endpoints, TNS -476 ps)
     - +19.4 ps
     - 4.22% of resources, no overflow, 466 hold buffers
   * - detailed route, threshold swap (27 cells)
     - +0.1 ps
     - 0.0 ps
     - 0 router violations after the fifth pass
   * - final database and GDS
     - +0.1 ps
     - 0.0 ps
     -

The sign-off's timing groups on these finals gave setup +0.06 ps at SS and
hold +0.03 ps at FF, and the own flat timing +0.1 ps and 0.0 ps. Both
margins are the thinnest of any release. The thinnest hold paths run from
``u_arbiter/cand_spin_held`` into ``u_host``'s response registers.

The release build of commit a06f14e from an empty build folder gave the
same finals by content digest (``runs/release_1.5.digest``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``ising_core_eco5``, whole run on the build in the project's checkout,
       ``-j 8``
     - SIGNOFF FAIL, 28 passed; ``levels`` (no tile run in that folder) and
       ``record`` (no row yet) failed
   * - own checks on the same build (flat timing, top scan shift,
       four-state, SLVT share, withdrawn macro)
     - all passing
   * - ``spin_tile``, release build
     - SIGNOFF PASS, 27 passed
   * - ``ising_core_eco5``, release build, ``--record``
     - SIGNOFF PASS, 28 passed; setup +0.06 ps at SS, hold +0.03 ps at FF,
       211.9 mW, drop 1.57%, mutants 29 of 30 and 20 of 20, coverage 100%
       of lines and 99.6% of branches
   * - own checks, release build
     - all passing, IR sum 2.19%
   * - ``spin_tile`` ``--release``, ``make release`` in the same folder
     - SIGNOFF PASS, 28 passed
   * - ``ising_core_eco5`` ``--release``, same
     - SIGNOFF PASS, 29 passed, record 19 of 19
   * - hand-off views and their checks, same
     - view checks 0 of 2,608 and 0 of 4,048 arcs beyond 5 ps, SDC check
       within 0.001 ps, 16 of 16 unchanged files

``runs/release_build.rst``, section "Release 1.5", gives the verdict lines
and times.
