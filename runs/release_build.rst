Release build of commit e6f81c9
===============================

We cloned commit e6f81c9 into a fresh checkout, linked an empty build
folder and ran ``make signoff`` once, with nothing else on the machine
except the runs named below. The flow and the constraints are those that
the closure pass signed off. Every stage ran at its pinned thread count.

- Start 14:13:32, end 19:32:55 (wall time 5 h 19 min), exit status 0.
- Beside the top's flow we also ran ``signoff run signoff/spin_tile.toml
  --release`` (``-j 3``) on the tile's finals of the same build folder.
- CI (``.ci/run`` in another clone, 1,090 s) ran during the tile's
  synthesis and placement.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` whole run, ``-j 4 --record``
     - ``SIGNOFF PASS spin_tile: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``
     - 3,168
   * - ``spin_tile`` ``--release``, ``-j 3``
     - ``SIGNOFF PASS spin_tile: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
     - 3,757
   * - ``ising_core`` whole run, ``-j 12 --record``
     - ``SIGNOFF PASS ising_core: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``
     - 3,170
   * - own checks
     - ``SCAN PASS`` (4 tile chains of 903 flops, 19 top chains of 1,899
       bits each), ``FOUR-STATE PASS``, ``FLAT TIMING PASS`` at SS and FF in
       both modes, SLVT share, withdrawn macro, IR sum 2.19%
     - 1,652

The release run of the tile also passed its ``record`` check (18 of 18
items), which compares the run's figures with ``runs/signoff.csv``.

``runs/signoff.csv``, rewritten by both ``--record`` runs, came out
byte-identical to the closure pass's. Every figure of the two levels is
therefore the same, among them setup +8.6 ps and hold +7.0 ps at the tile,
setup +10.3 ps and hold +2.2 ps at the top, and static drops of 0.62% and
1.57%. The own flat timing gave func setup +8.9 ps at SS and hold +2.2 ps
at FF, and shift setup +760.5 ps and hold +10.2 ps.

The stage times are in ``runs/build_time.rst``. The final layout pictures
that the build wrote, ``final.png`` of each level, are byte-identical to
``runs/spin_tile_final.png`` and ``runs/ising_core_final.png``.

Not run on this build
---------------------

- ``signoff run signoff/ising_core.toml --release``.
- ``make handoff``, ``make handoff-sdc-check``, ``make view-check-tile`` and
  ``make view-check-top``. The top's views from the flat netlists have been
  checked at SS on the closure finals only (``runs/views_check.rst``).

Release 1.0 needs these on this build folder or on a new release build of
a commit whose flow and constraints are the same.
