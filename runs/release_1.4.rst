Release 1.4
===========

Release 1.4 mends two faults of release 1.3's link adapter and lays the top
out again from the patched RTL with release 1.0's top flow, on release 1.0's
tile. The RTL and bench changes are the fourth patch pair in ``eco/``,
applied after the first three to a copy in ``build/ising_core_eco4``.
``CORE_ID`` still reads ``0x1004_0103``. This record holds the tests of the
two faults and what the builds gave.

The faults
----------

Both come from one cause. A reset of one domain cleared that domain's copies
of state that the other domain keeps.

.. list-table::
   :header-rows: 1

   * - case
     - rule broken
     - cause
     - mend
   * - a core reset alone raises the link fault (R38)
     - *Ising core interface*, "Resets": after a core reset every register
       of the core domain reads 0, and only a beat at a full FIFO outside a
       reset raises the fault
     - the core reset cleared the core side's copy of the link side's
       overflow toggle and its reference, so a toggle left at 1 by an odd
       number of beats without credit read as a new overflow
     - ``link_core_control``
   * - a core reset shortly after a link reset leaves the partner one credit
       short (R39)
     - "Resets": exactly 64 credits once both sides are out of reset, and
       each reset may come alone at any time
     - each side's reset cleared its acknowledge and its copies of the other
       side's request and acknowledge, so the link side took a cleared
       acknowledge as the end of its handshake, and the core side
       acknowledged a request that was already withdrawn
     - ``link_core_control``, ``link_side_control``
   * - two core resets a few ns apart read stale RX words (R40)
     - "Resets": no word older than the reset is read
     - the second request was raised at once and ended on the
       acknowledge of the first
     - as above

The third case is new. The link skew bench's new ``overlap`` run
found it on release 1.3's RTL, and the same mend covers it.

In release 1.4 no reset clears the handshake. A domain's reset stops its
side and marks a request as pending. The request rises once the previous
acknowledge is seen low, the mark clears once the request is up with that
acknowledge still low, and only a later acknowledge ends it. A side runs
again after a stop only once it has cleared its pointers. The overflow
toggle's synchronizer has no reset either, and its copy is the reference
on every cycle of a core reset.

Tests
-----

``make release-1.3-misses`` builds release 1.4's bench on release 1.3's RTL
and on release 1.4's, and needs the new part to fail on the first with its
own message and pass on the second. It runs the link skew bench's
``overlap`` run on release 1.3's RTL, without the bound checks, and needs
both the credit and the stale-word failure. CI runs it. The link skew bench
on release 1.4's RTL (``make link-skew``) runs ``request_late``,
``pointer_late`` and ``overlap`` with the bound checks.

.. list-table::
   :header-rows: 1

   * - test
     - on release 1.3's RTL
     - on release 1.4's RTL
   * - bench part ``reset_core_fault``: after one beat without credit,
       cleared from ``STATUS``, core resets of 2 to 11 cycles with the link
       up and the partner silent, ``STATUS`` read 100 cycles after each
     - ``STATUS 00000008`` after each of the ten resets
     - ``BENCH PASS``
   * - link skew bench, ``+skew=overlap``: 12,800 trials in four orders
       (link then core, core then link, core then core, link then link),
       the first reset about 2 ns, the second about 1 ns and 0 to 24 ns
       after the first's release, every wire its own delay drawn between 0
       and 1.0 ns for each trial, the partner sending on every credit
     - 7 trials left the partner at 63 credits, each with a link reset first
       and a core reset second, the first ``overlap 72``, 5.715 ns apart.
       764 stale corrections after two core resets (``overlap 714``)
     - ``BENCH PASS``, 0 short, 0 stale
   * - the same run with the bound checks
     - stops at ``pointer copy moves from 1 to 0 while running`` in the
       receiver's read pointer check
     - ``BENCH PASS``
   * - ``request_late`` and ``pointer_late``
     - ``BENCH PASS`` (release 1.3's mend)
     - ``BENCH PASS``

An earlier form of the ``overlap`` run, with 6,400 trials of the two orders
across domains only, left the partner at 63 credits in 15 trials on release
1.3's RTL, all with the link reset first, and in none on release 1.4's.

The link messages model now lets resets of either domain begin at any time
and passes (288,430 states at depth 2, 946,937 at depth 3). Its two new
choices each fail when switched off: with the handshake cleared by its own
domain's reset, credits are not conserved along the trace of R39, and with
a new request that takes any acknowledge, a second core reset leaves the
link side stopped and uncleared for ever (*Link protocol model*).

The four-state check starts the handshake's 14 registers without a reset
from a seeded draw, since an unknown there would never resolve. It passed
for seeds 1 to 16. Before the mend of the first cycle's unknown reset, the
draw left ``link_rx_credit`` unknown in four of eight seeds.

Function checks
---------------

``signoff run signoff/ising_core_eco4.toml --only
lock,design,bench,coverage,mutants`` in CI on commit 8862cd5 passed every
group. The bench ran 9 of 9 items, with 9 cycles a trial and 8 corrections
a trial in ``workload``. Coverage reached 100% of lines (1,038) and 99.6%
of branches (450 of 452). Mutants reached 96.7% of the draw (29 of 30, one
more proved equivalent) and 95% in control (19 of 20, three more proved
equivalent), and 85% in control by the design's own bench alone.

- Survivor 0 is release 1.0's mutant 0 in ``tile_noise.v``.
- Survivor 108 in control is release 1.3's mutant 110 under a new number,
  ``tx_read_pointer_zero`` stuck at 1 in ``link_pointers_zero``. We ran the
  link skew bench's three runs on the mutated RTL of release 1.4, the
  ``overlap`` run with its drawn delay on every pointer wire included, and
  all passed. It stays a survivor.

The ``overlap`` run pushes no flips, so it checks the receive FIFO and its
credits only. The transmit FIFO under overlapping resets rests on the
messages model's symmetry argument (*Link protocol model*, Decisions) and
on ``request_late`` and ``pointer_late``, which reset one domain at a time.

Layout
------

The top is built by release 1.0's stages from release 1.4's synthesized
netlist (18,322 cells, 0% SLVT) on the routed tile's views, in
``build/ising_core_eco4``. The figures are the flow's own, from the builds
in the project's checkout.

The first layout, of commit 8862cd5, stopped at the route stage's gate, with
register paths 93.3 ps short at SS after global routing (116 endpoints). The
worst were the four paths from ``u_reset/tile_reset_n`` into the tiles'
``core_rst_n`` (-99.4 ps). The placer had left that register at the die's
left edge beside the core reset synchronizer, 155 um from the tiles' reset
pins in the channel crossing, and the clock tree's repair had put a third
buffer on the wire. Release 1.3's layout had the register in the same corner
and the path at -5.1 ps at the same point. The other misses were the core
reset synchronizer's wide fan-out, up to -31 ps.

Since commit c2c1204, release 1.4's placement moves the register and the
cells between it and the tiles to the middle of the four reset pins
(235.8, 174.4 um) before legalization, when ``TOP_TILE_RESET_AT_PINS`` is
1. *Ising core plan*, section "Resets", puts that register at the channel
crossing, which no earlier placement did. Only release 1.4's make sets the
variable, and release 1.0's top takes the code path it always took.

.. list-table::
   :header-rows: 1

   * - stage
     - ``core_clk`` setup at SS
     - hold at FF
     - notes
   * - placement
     - +9.2 ps
     - not timed
     - ideal clocks, utilization 69.1%
   * - clock tree, before repair
     - -203.7 ps (112 endpoints)
     - -86.2 ps
     - port registers at 588.4 ps against the tiles' 618.2 ps
   * - clock tree, after repair
     - +3.0 ps
     - +14.8 ps
     -
   * - global route, after repair
     - -36.8 ps (144 endpoints, TNS -2,648 ps)
     - +19.7 ps
     - 4.23% of resources, no overflow
   * - detailed route, threshold swap (32 cells)
     - +1.8 ps
     - -3.3 ps
     - 0 router violations after the seventh pass
   * - final database and GDS
     - +1.8 ps
     - -3.3 ps
     -

The flow's one hold miss at FF is the ``scan_en`` port into the scan enable
of ``u_host/cfg_valid``, which the flow SDC leaves free so that hold is
repaired on the shift paths too. Sign-off holds ``scan_en`` at 0 in the
functional mode and at 1 in shift, and the tester changes it only between
shift and capture. ``axi_clk`` and ``link_clk`` keep over 190 ps of setup
and 16 ps of hold.

The release build of commit c2c1204 from an empty build folder gave the
same finals by content digest (``runs/release_1.4.digest``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``ising_core_eco4``, second build in the project's checkout
     - SIGNOFF FAIL, 28 passed; ``levels`` (no tile run in that folder) and
       ``record`` (no row yet) failed
   * - ``spin_tile``, release build
     - SIGNOFF PASS, 27 passed
   * - ``ising_core_eco4``, release build, ``--record``
     - SIGNOFF PASS, 28 passed; setup +1.8 ps at SS, hold +7.1 ps at FF,
       212.0 mW, drop 1.57%, mutants 29 of 30 and 19 of 20, coverage 100%
       of lines and 99.6% of branches
   * - own checks, release build
     - all passing, IR sum 2.19%
   * - ``spin_tile`` ``--release``, ``make release`` in the same folder
     - SIGNOFF PASS, 28 passed
   * - ``ising_core_eco4`` ``--release``, same
     - SIGNOFF PASS, 29 passed, record 19 of 19
   * - hand-off views and their checks, same
     - view checks 0 of 2,608 and 0 of 4,048 arcs beyond 5 ps, SDC check
       within 0.001 ps, 16 of 16 unchanged files

``runs/release_build.rst``, section "Release 1.4", gives the verdict lines
and times.
