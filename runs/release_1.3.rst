Release 1.3
===========

Release 1.3 mends five faults of release 1.2's top RTL and lays the top out
again from the patched RTL with release 1.0's top flow, on release 1.0's
tile. ``CORE_ID`` reads ``0x1004_0103``. The RTL and bench changes are the
third patch pair in ``eco/``, applied after releases 1.1's and 1.2's to a
copy in ``build/ising_core_eco3``. This record holds the tests of the five
faults and what the builds gave.

The faults
----------

.. list-table::
   :header-rows: 1

   * - case
     - rule broken
     - cause
     - mend
   * - stale FIFO word after a reset of one domain (R33)
     - *Ising core interface*, "Resets": pointers cleared by the unit
       reset, not by either domain's reset
     - each pointer was cleared by its own domain's reset, and could cross
       faster than the reset request
     - ``tx_packer``, ``link_transmitter``, ``link_receiver``,
       ``rx_lookup``, ``link_core_control``, ``link_side_control``
   * - flips lost when link enable is set again while trials run (R34)
     - "Link": each flip issued with the link enabled is sent once
     - the push read link enable at the flip's slot, the room rule at the
       trial's start
     - ``update_arbiter``
   * - first trial of a step at the previous step's temperature (R35)
     - "Trials and slots": trial n uses its own step's temperature
     - the temperature moved two cycles after the tiles' E2 of the fill
     - ``schedule``, ``update_arbiter``
   * - flip of the trial in flight lost at a stop (R36)
     - "Start and stop": a flip in flight completes
     - the sequencer went idle in the stop cycle, and the slot never came
     - ``update_arbiter``
   * - AXI ready high one AXI cycle into a core reset (R37)
     - requirements and "AXI4-Lite slave": ready low while the logic
       behind it is in reset
     - the ready registers followed ``core_up``, cleared one core edge after
       the pin
     - ``reset_control``, ``axi_slave``

Tests
-----

Each fault has a test of its own. ``make release-1.2-misses`` builds release
1.3's bench on release 1.2's RTL and on release 1.3's, and needs each new
part to fail on the first with its own message and pass on the second. It
runs the link skew bench on release 1.2's RTL the same way. CI runs it.

.. list-table::
   :header-rows: 1

   * - test
     - on release 1.2's RTL
     - on release 1.3's RTL
   * - link skew bench, ``+skew=request_late`` (request 0.9 ns, pointer
       0.1 ns, 40 resets of each domain)
     - 16 stale TX beats, the first ``0000c506`` after core reset 3 (die 5,
       row 6), and 28 stale corrections
     - none, ``BENCH PASS``
   * - link skew bench, ``+skew=pointer_late``
     - passes, since the pointer lands after the request
     - ``BENCH PASS``
   * - bench part ``link_reenable``
     - ``spins at the first stall: spin 49 is 0, the messages give 1``
     - ``BENCH PASS``
   * - bench part ``step_temperature``
     - ``flips of two trials at T = 0 and then one at T = 0xFFFF read
       00000000, expected 00000001``
     - ``BENCH PASS``
   * - bench part ``stop_phases``
     - nine failures, ``stop at phase 0: 9 trials gave 8 flips at T =
       0xFFFF`` to ``phase 8: 11 trials gave 10 flips``
     - ``BENCH PASS``
   * - bench part ``reset_core_ready``
     - ``AWREADY 1, WREADY 1, ARREADY 1 at axi_clk edge 2 after core_rst_n
       fell``, for a long reset and a pulse of 0.6 cycles
     - ``BENCH PASS``

The ``pointer_late`` run guards the second half of the link fix, that no
side releases the handshake before it sees the other side's pointers at
zero. With the core side's check taken out (``link_pointers_zero`` held at
1) it fails with 65 credits granted after a link reset. With the link
side's check alone taken out, or with either term of the core side's, it
passes (see mutant 110 below). The bound check ``pointer_copy_check`` also fires on release
1.2's RTL in the link skew bench, at the first copy that moves back while
its side runs. The messages model finds the stale read under the old rule
(*Link protocol model*).

The bench's ready monitor now checks from the first ``axi_clk`` edge after
either reset falls, where it started at the third. The extra bench's
``tx_stall`` run takes ``link_reenable`` too, under the transmit stage
check, which fires on release 1.2's RTL.

Function checks
---------------

``signoff run signoff/ising_core_eco3.toml --only
lock,design,bench,coverage,mutants`` on the patched sources passed every
group. The bench ran 9 of 9 items (4 runs), with 9 cycles a trial and 8
corrections a trial in ``workload``. Coverage reached 100% of lines and
99.6% of branches. Mutants reached 96.7% of the draw (29 of 30, one more
proved equivalent) and 95% in control (19 of 20, three more proved
equivalent), and 90% in control by the design's own bench alone.

- Survivor 0 is release 1.0's mutant 0 in ``tile_noise.v``, equivalent by
  our reasoning and undecided by the proof.
- Survivor 110 in control holds the core side's view of the link's TX read
  pointer at zero in the handshake (``tx_read_pointer_zero`` stuck at 1 in
  ``link_pointers_zero``). No bench of ours catches it. We ran the link
  skew bench on the mutated RTL with both of its skews, and with a trial
  skew that delays one pointer copy by 0.95 ns while the requests take
  0.05 ns, for each of the four copies in turn. All passed, and so did the
  same runs with the other term of ``link_pointers_zero`` held at 1
  instead. Only with both terms held at 1 does ``pointer_late`` fail (65
  credits granted after a link reset). Within the crossing bound, either
  copy reaches zero while the handshake still has some six core cycles to
  run, so by our reasoning one term alone changes no output. The proof
  leaves mutant 110 undecided, and we list it as a survivor.

Layout
------

The top is built by release 1.0's stages from release 1.3's synthesized
netlist (18,079 cells, 0% SLVT) on the routed tile's views, in
``build/ising_core_eco3``. Placement adds the 16 spare ties, each within
0.66 um of its bit's tie, centre to centre, in the final database. The
figures are the flow's own, from the build of commit cf64216 in the
project's checkout.

.. list-table::
   :header-rows: 1

   * - stage
     - ``core_clk`` setup at SS
     - hold at FF
     - notes
   * - placement
     - +0.1 ps
     - not timed
     - ideal clocks, utilization 69.1%
   * - clock tree, before repair
     - -88.2 ps (60 endpoints)
     -
     - port registers within 31.9 ps of the mean
   * - clock tree, after repair
     - -16.0 ps (3 endpoints)
     - +14.9 ps
     -
   * - global route, after repair
     - -33.4 ps (64 endpoints, TNS -759 ps)
     - +19.3 ps
     - 4.26% of resources, no overflow
   * - detailed route, threshold swap (117 cells)
     - +6.1 ps
     - +0.7 ps
     - 0 router violations after the fifth pass
   * - final database and GDS
     - +6.1 ps
     - +0.7 ps
     - 20,882 cells

``axi_clk`` and ``link_clk`` keep over 200 ps of setup and 14 ps of hold.

The release build of commit 25a6f39 from an empty build folder gave the
same finals by content digest (``runs/release_1.3.digest``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``spin_tile``, release build
     - SIGNOFF PASS, 27 passed
   * - ``ising_core_eco3``, release build, ``--record``
     - SIGNOFF PASS, 28 passed; setup +6.1 ps at SS, hold +0.7 ps at FF,
       211.9 mW, drop 1.57%, mutants 29 of 30 and 19 of 20, coverage 100%
       of lines and 99.6% of branches
   * - own checks, release build
     - all passing, IR sum 2.19%
   * - ``spin_tile`` ``--release``, first build's finals
     - SIGNOFF PASS, 29 passed
   * - ``ising_core_eco3`` ``--release``
     - not run

``runs/release_build.rst``, section "Release 1.3", gives the verdict lines
and times.
