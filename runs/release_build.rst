Release build of commit e6f81c9 and release 1.0
===============================================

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

Release steps
-------------

We then checked out commit 61e4523 in the same clone and ran ``make
release`` on the same build folder. Between e6f81c9 and 61e4523 only the
documents, the records, ``signoff/pending`` and the Makefile's new
``release`` target changed, so no stage's inputs changed and make rebuilt
nothing that ``make signoff`` had built.

- Start 20:16:00, end 22:13:28 (wall time 7,051 s, 1 h 57 min), exit
  status 0. Nothing else ran on the machine.
- The tile's ``signoff run --release`` (``-j 4``) ran beside ``make -k
  handoff handoff-sdc-check view-check-tile view-check-top``, and the top's
  ``signoff run --release`` (``-j 12``) after them.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` ``--release``, ``-j 4``
     - ``SIGNOFF PASS spin_tile: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
     - 3,372
   * - ``ising_core`` ``--release``, ``-j 12``
     - ``SIGNOFF PASS ising_core: 30 passed; not applicable: frozen,
       antenna, rebuilt, faults``
     - 2,763
   * - ``make handoff``, the top's Liberty views (three corners side by
       side, 4 threads each)
     - every file of both levels written
     - 2,157
   * - ``make handoff-sdc-check``
     - all 8 rows within 0.001 ps of the project's SDC
     - not timed
   * - ``make view-check-tile``
     - ``VIEW CHECK PASS`` at SS, TT and FF (0 of 2,608 arcs beyond 5 ps)
     - 240
   * - ``make view-check-top``
     - ``VIEW CHECK PASS`` at SS, TT and FF (0 of 4,024 arcs beyond 5 ps)
     - 826

Both release runs passed their ``record`` check (18 of 18 items at the
tile, 19 of 19 at the top), which compares the run's figures with
``runs/signoff.csv``. Each release run has one check more than the level's
whole run, since ``record`` does not apply to a run that writes the record.
The view checks are in ``runs/views_check.rst`` and the SDC rows in *Ising
core integration*, section "Standalone SDC".

This is release 1.0: the finals of commit e6f81c9's ``make signoff`` with
the release steps of commit 61e4523, whose flow and constraints are the
same.

Hand-off files
--------------

The first 16 hex digits of each file's SHA-256, from ``sha256sum
build/handoff/*/*`` after the release steps.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 16 digits
   * - ``spin_tile/spin_tile.gds``
     - ``8efbe836739fcb8c``
   * - ``spin_tile/spin_tile.lef``
     - ``9a55b28fc06f98de``
   * - ``spin_tile/spin_tile.spef``
     - ``2caf8102520a8be6``
   * - ``spin_tile/spin_tile.v``
     - ``f98aeab992289283``
   * - ``spin_tile/spin_tile_fast.lib``
     - ``88b9cb30aafa3c3e``
   * - ``spin_tile/spin_tile_fast_early.lib``
     - ``7990c9209a7edb53``
   * - ``spin_tile/spin_tile_func_fast.sdc``
     - ``47d60bcd1ec9fc57``
   * - ``spin_tile/spin_tile_func_slow.sdc``
     - ``c08f4a7d7b82457b``
   * - ``spin_tile/spin_tile_shift_fast.sdc``
     - ``b8a64791523bdb81``
   * - ``spin_tile/spin_tile_shift_slow.sdc``
     - ``f35f1bb87f7a686b``
   * - ``spin_tile/spin_tile_slow.lib``
     - ``33722e516a54c7fe``
   * - ``spin_tile/spin_tile_slow_early.lib``
     - ``d75af23ddd9f18d4``
   * - ``spin_tile/spin_tile_supply.v``
     - ``69da85ce1ef2af80``
   * - ``spin_tile/spin_tile_typical.lib``
     - ``0730fe296b84ca08``
   * - ``spin_tile/spin_tile_typical_early.lib``
     - ``19b14a6c9dc167b7``
   * - ``ising_core/ising_core.gds``
     - ``263d1887a3ca0b1f``
   * - ``ising_core/ising_core.lef``
     - ``2e302293c4c658c1``
   * - ``ising_core/ising_core.spef``
     - ``50a58ea754416457``
   * - ``ising_core/ising_core.v``
     - ``d88733476068e41a``
   * - ``ising_core/ising_core_fast.lib``
     - ``94e2b91244bf5d03``
   * - ``ising_core/ising_core_fast_early.lib``
     - ``12f06414c8f3be63``
   * - ``ising_core/ising_core_func_fast.sdc``
     - ``2400e3268b5cb933``
   * - ``ising_core/ising_core_func_slow.sdc``
     - ``9d424767681cba01``
   * - ``ising_core/ising_core_shift_fast.sdc``
     - ``08ff0534f328c950``
   * - ``ising_core/ising_core_shift_slow.sdc``
     - ``4f4dc45e3ce05b57``
   * - ``ising_core/ising_core_slow.lib``
     - ``8532ff03e453df6e``
   * - ``ising_core/ising_core_slow_early.lib``
     - ``320808d7c20f8d55``
   * - ``ising_core/ising_core_supply.v``
     - ``d06d68c297078032``
   * - ``ising_core/ising_core_typical.lib``
     - ``c3057414d8010d8e``
   * - ``ising_core/ising_core_typical_early.lib``
     - ``72ad288bd539bd5f``

The SRAMs stay empty cells in both GDS files. Their layout comes with the
memory release (*Ising core integration*, section "Hand-over").

Release 1.1
-----------

Release 1.1 is the ECO top ``ising_core_eco1`` on release 1.0's tile. We
ran ``make signoff`` on an empty build folder twice on this machine.

- At commit 9d776af, in the project's own checkout (start 17:07, end 19:28,
  exit status 1). Every check passed but the frozen goal
  ``nets_rerouted``, whose limit of 57 counted only the reconnected nets.
  Commit f1c2e2a sets it to all 122 patch nets.
- At commit f1c2e2a, cloned into a fresh checkout with an empty build
  folder (start 19:40, end 22:05, wall time 2 h 25 min, exit status 0).
  The clone has no lock beside it, so ``lock`` did not apply there. It
  passed in the first build, in the project's own checkout.

CI (``.ci/run`` in another clone, 643 s) ran during the second build's
synthesis and placement. ``runs/signoff.csv``, rewritten by the second
build's ``--record`` runs, stayed byte-identical to the first build's.
The ECO top's finals and its synthesis equal the first build's by content
digest (``runs/release_1.1.digest``), and so do the tile's and release
1.0's top finals by the release record.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` whole run, ``-j 4 --record``
     - ``SIGNOFF PASS spin_tile: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
     - 1,551
   * - ``ising_core_eco1`` whole run, ``-j 12 --record``
     - ``SIGNOFF PASS ising_core_eco1: 29 passed; not applicable: lock,
       antenna, rebuilt, faults, record``
     - 1,399
   * - release record (``make release-record``)
     - ``RECORD PASS: 14 of 14 files equal the record``
     - not timed
   * - frozen goals (``make eco-frozen-check``)
     - ``FROZEN CONFIG PASS: 65 cells added, 122 nets routed``
     - not timed
   * - own checks
     - ``SCAN PASS`` (4 tile chains, 19 top chains), ``FOUR-STATE PASS``,
       ``FLAT TIMING PASS`` at SS and FF in both modes, SLVT share,
       withdrawn macro, IR sum 2.19%
     - 941

Release steps
~~~~~~~~~~~~~

``make release`` ran on the build folder of the first build, with the
checkout at commit f1c2e2a and the frozen goal corrected (start 19:59, wall
time 4,080 s, exit status 0). The checkout also held the picture target of
the next commit, which no release step reads. Its finals equal the second build's by content digest
(``runs/release_1.1.digest``), so the release runs judged the same files.
The second build ran beside it.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` ``--release``, ``-j 4``
     - ``SIGNOFF PASS spin_tile: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``
     - 1,796
   * - ``ising_core_eco1`` ``--release``, ``-j 12``
     - ``SIGNOFF PASS ising_core_eco1: 31 passed; not applicable: antenna,
       rebuilt, faults``
     - 1,749
   * - ``make handoff``, the ECO top's Liberty views (three corners side by
       side, 4 threads each)
     - every file of both levels written
     - 1,242
   * - ``make handoff-sdc-check``
     - all 8 rows within 0.001 ps of the project's SDC
     - not timed
   * - ``make handoff-unchanged-check``
     - ``RECORD PASS: 16 of 16 files equal the record`` (the tile's 15
       files and the top's LEF against release 1.0's)
     - not timed
   * - ``make view-check-tile``, ``make view-check-top``
     - ``VIEW CHECK PASS`` at SS, TT and FF (0 of 2,608 and 0 of 4,024 arcs
       beyond 5 ps)
     - not timed

Both release runs passed their ``record`` check (18 of 18 items at the
tile, 19 of 19 at the ECO top). The ECO top's release run also passed
``frozen`` (6 of 6) and ``goals`` (9 of 9).

The content digests of the ECO top's hand-off files are in
``runs/release_1.1_handoff.digest``. The layout pictures are
``runs/ising_core_eco1_final.png`` (the whole top, from the finish stage)
and ``runs/ising_core_eco1_patch.png`` (the patch's cells in green and its
nets in yellow, ``make eco-picture``), both from the first build.

Release 1.2
-----------

Release 1.2 is ``ising_core_eco2``, release 1.1's top with release bits 0
and 1 moved to their spare ties, on release 1.0's tile. We ran ``make
signoff`` at commit 098ded9 in a fresh clone with an empty build folder
(start 23:32, end 02:12, wall time 2 h 40 min, exit status 0), and then
``make release`` in the same build folder. A first clean build at commit
f063a74 was stopped by us in its tile route, 12 minutes in, once the
change stage's free-access check was found to match no shape, so that the
release build would carry the fixed check. The first build of the change,
at commit f063a74 in the project's checkout, gave the same finals by
content digest (``runs/release_1.2.digest``). The verdicts of ``make
signoff`` are in *Release 1.2 change*, section "Sign-off of release 1.2's
top". The clone has no lock beside it, so ``lock`` did not apply there. It
passes in the project's checkout.

Release steps
~~~~~~~~~~~~~

``make release`` ran in the build folder of ``make signoff`` at commit
098ded9 (start 02:57, wall time 55 min, exit status 0).

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` ``--release``, ``-j 4``
     - ``SIGNOFF PASS spin_tile: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
     - 1,430
   * - ``ising_core_eco2`` ``--release``, ``-j 12``
     - ``SIGNOFF PASS ising_core_eco2: 30 passed; not applicable: lock,
       antenna, rebuilt, faults``
     - 1,322
   * - ``make handoff``, release 1.2's Liberty views (three corners side by
       side, 4 threads each)
     - every file of both levels written
     - 1,036
   * - ``make handoff-sdc-check``
     - all 8 rows within 0.001 ps of the project's SDC
     - not timed
   * - ``make handoff-unchanged-check``
     - ``RECORD PASS: 16 of 16 files equal the record`` (the tile's 15
       files and the top's LEF against release 1.0's)
     - not timed
   * - ``make view-check-tile``, ``make view-check-top``
     - ``VIEW CHECK PASS`` at SS, TT and FF (0 of 2,608 and 0 of 4,024 arcs
       beyond 5 ps)
     - not timed

Both release runs passed their ``record`` check (18 of 18 items at the
tile, 19 of 19 at the top). The top's release run also passed ``frozen``
(17 of 17), ``goals`` (11 of 11) and ``equiv`` (6 of 6).

Of the top's hand-off files, 14 differ from release 1.1's and the LEF is
the same.

The content digests of release 1.2's hand-off files of the top are in
``runs/release_1.2_handoff.digest``. The layout pictures are
``runs/ising_core_eco2_final.png`` (the whole top, from the finish stage)
and ``runs/ising_core_eco2_change.png`` (the two spare ties in green and
their nets in yellow, ``make eco2-picture``), both from the first build.

Rebuild on a new machine
~~~~~~~~~~~~~~~~~~~~~~~~

The machine of the release build was replaced, and the build folder went
with it. We ran ``make signoff`` at commit fa7ce96 in a fresh clone with an
empty build folder on the new machine (start 04:18, end 06:57, wall time
2 h 39 min, exit status 0). Commits after 098ded9 change records and
documents only. CI ran beside its first 13 minutes. The runs after ``make
signoff`` ran with the clone moved on to commit 652d82e, which adds the
targets ``eco-drc-seeds`` and ``eco-drc-windows`` and changes no input of
any stage.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` whole run, ``-j 4 --record``
     - ``SIGNOFF PASS spin_tile: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
     - 1,649
   * - ``ising_core_eco2`` whole run, ``-j 12 --record``
     - ``SIGNOFF PASS ising_core_eco2: 29 passed; not applicable: lock,
       antenna, rebuilt, faults, record``
     - 1,589
   * - records of releases 1.0 and 1.1, frozen goals, masks
     - ``RECORD PASS`` 14 of 14 and 5 of 5, ``FROZEN CONFIG PASS``,
       ``FROZEN GOALS PASS``, ``VERDICT PASS 7 layers differ``
     - not timed
   * - own checks on release 1.2's top
     - ``SCAN PASS`` (4 tile chains, 19 top chains), ``FOUR-STATE PASS``,
       ``FLAT TIMING PASS`` at SS and FF in both modes, SLVT share,
       withdrawn macro, IR sum 2.19%
     - 1,102
   * - ``make signoff-release-1.1``, ``-j 6``
     - ``SIGNOFF PASS ising_core_eco1: 30 passed; not applicable: lock,
       antenna, rebuilt, faults``
     - 2,855
   * - ``make eco-drc-seeds``, seeds 2 and 6 side by side, ``-j 4`` each
     - ``SIGNOFF PARTIAL`` with drc passing (3 of 3) in each, and ``make
       eco-drc-windows``: ``VERDICT PASS: 2249 of 2249 boxes drawn in
       full``
     - 3,112

``python3 scripts/content_digest.py --check`` on the rebuild gives
``RECORD PASS`` for ``runs/release_1.2.digest`` (5 of 5),
``runs/release_1.1.digest`` (5 of 5) and ``runs/release_1.0.digest`` (14
of 14). The ``--record`` runs left ``runs/signoff.csv`` byte-identical.

``make release`` then ran in the same build folder (start 07:54, wall time
56 min, exit status 0), after the runs above.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` ``--release``, ``-j 4``
     - ``SIGNOFF PASS spin_tile: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
     - 1,493
   * - ``ising_core_eco2`` ``--release``, ``-j 12``
     - ``SIGNOFF PASS ising_core_eco2: 30 passed; not applicable: lock,
       antenna, rebuilt, faults``
     - 1,292
   * - ``make handoff``, release 1.2's Liberty views (three corners side by
       side, 4 threads each)
     - every file of both levels written
     - 1,058
   * - ``make handoff-sdc-check``
     - all 8 rows within 0.001 ps of the project's SDC
     - not timed
   * - ``make handoff-unchanged-check``
     - ``RECORD PASS: 16 of 16 files equal the record``
     - not timed
   * - ``make view-check-tile``, ``make view-check-top``
     - ``VIEW CHECK PASS`` at SS, TT and FF on both levels
     - not timed

The release runs passed ``record`` (18 of 18 at the tile, 19 of 19 at the
top), and the top's passed ``frozen`` (17 of 17), ``goals`` (11 of 11) and
``equiv`` (6 of 6). The top's hand-off files equal the release build's
(``runs/release_1.2_handoff.digest``, ``RECORD PASS: 15 of 15``).

Release 1.3
-----------

Release 1.3 is ``ising_core_eco3``, a new layout of the top from release
1.2's RTL with the third patch pair, on release 1.0's tile. We ran ``make
signoff`` at commit 25a6f39 in a fresh clone with an empty build folder
(start 00:07, end 02:59, wall time 2 h 52 min, exit status 0). Two earlier clean builds, at commits 8f08ac5 and cf64216,
were stopped by us in their tile stages, once the first build showed that
the top's placement needed the spare ties and that the crossing entry
named registers that the new RTL no longer has. Neither change touches an
input of the tile. CI ran beside the tile route, and the hand-off of the
first build and the tile's release run ran beside the tile's ECO and route
at low priority. The clone has no lock beside it, so ``lock`` did not
apply there. It passes in the project's checkout.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` whole run, ``-j 4``, beside the tops' flows
     - ``SIGNOFF PASS spin_tile: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
     - 1,599
   * - ``make release-record``
     - ``RECORD PASS: 14 of 14 files equal the record`` (the rebuilt tile
       and release 1.0's top)
     - not timed
   * - ``ising_core_eco3`` whole run, ``-j 12``, with ``--record``
     - ``SIGNOFF PASS ising_core_eco3: 28 passed; not applicable: lock,
       frozen, antenna, rebuilt, faults, record``
     - 1,476
   * - own checks on release 1.3's top, beside it
     - scan shift on all 4 tile chains and all 19 top chains, four-state,
       flat timing in both modes at SS and FF, SLVT share 0.0% and 0.6%,
       withdrawn macro, all passing
     - 846
   * - ``make ir-sum``
     - ``PASS static IR drop 0.62% tile + 1.57% top = 2.19%, limit 3.0%``
     - not timed

``runs/signoff.csv`` gained the rows of ``ising_core_eco3`` from this run,
and the tile's rows came out unchanged. The finals of release 1.3's top
equal those of the first build in the project's checkout by content
digest (``runs/release_1.3.digest``), and so does the layout picture.
The top's setup is +6.1 ps at SS, from
``u_arbiter/cand_valid_held[2]`` to ``u_arbiter/upd_row[0]``, the slot
decision, and its hold +0.7 ps at FF. The drop is 1.57% and the power on
the workload 211.9 mW, with each tile at its own run's 48.25 mW.

Release steps
~~~~~~~~~~~~~

``make release`` has not run on release 1.3. On the finals of the first
build, which equal the release build's by content digest, we ran the
release steps that do not need the release build's record.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` ``--release``, ``-j 4``, at low priority
     - ``SIGNOFF PASS spin_tile: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - 1,549
   * - ``make handoff``, release 1.3's Liberty views (three corners side by
       side, 4 threads each, at low priority)
     - every file of both levels written
     - not timed
   * - ``make handoff-sdc-check``
     - all 8 rows within 0.001 ps of the project's SDC
     - not timed
   * - ``make handoff-unchanged-check``
     - ``RECORD PASS: 16 of 16 files equal the record`` (the tile's 15
       files and the top's LEF against release 1.0's)
     - not timed
   * - ``make view-check-tile``, ``make view-check-top``
     - ``VIEW CHECK PASS`` at SS, TT and FF (0 of 2,608 and 0 of 4,048 arcs
       beyond 5 ps)
     - not timed

The top's ``--release`` run needs the row that the release build's
``--record`` writes, and it has not run. The content digests of release
1.3's hand-off files of the top are in ``runs/release_1.3_handoff.digest``.
The handoff target took the first build's ``final.v`` and ``final.gds`` as
intermediate files and deleted them at its end, since we had passed them as
old with ``-o``. The finish stage and the stream wrote them again with the
same content digests as the hand-off copies.


Release 1.4
-----------

Release 1.4 is ``ising_core_eco4``, a new layout of the top from release
1.3's RTL with the fourth patch pair, on release 1.0's tile. We ran ``make
signoff`` at commit c2c1204 in a fresh clone with an empty build folder
(start 06:06, end 08:52, wall time 2 h 45 min, exit status 0). An earlier
clean build, at commit 72614d6, was stopped by us in its tile ECO once the
first build in the project's checkout had stopped at global route on the
tiles' reset register. The placement change touches no input of the tile.
CI ran beside the tile ECO at nice 5. The clone has no lock beside it, so
``lock`` did not apply there.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` whole run, ``-j 4``, beside the tops' flows
     - ``SIGNOFF PASS spin_tile: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
     - 1,482
   * - ``make release-record``
     - ``RECORD PASS: 14 of 14 files equal the record`` (the rebuilt tile
       and release 1.0's top)
     - not timed
   * - ``ising_core_eco4`` whole run, ``-j 12``, with ``--record``
     - ``SIGNOFF PASS ising_core_eco4: 28 passed; not applicable: lock,
       frozen, antenna, rebuilt, faults, record``
     - 1,396
   * - own checks on release 1.4's top, beside it
     - scan shift on all 4 tile chains and all 19 top chains, four-state,
       flat timing in both modes at SS and FF, SLVT share 0.0% and 0.2%,
       withdrawn macro, all passing
     - 792
   * - ``make ir-sum``
     - ``PASS static IR drop 0.62% tile + 1.57% top = 2.19%, limit 3.0%``
     - not timed

``runs/signoff.csv`` gained the rows of ``ising_core_eco4`` from this run,
and the tile's rows came out unchanged. The finals of release 1.4's top
equal those of the second build in the project's checkout by content
digest (``runs/release_1.4.digest``), and so does the layout picture. The
top's setup is +1.8 ps at SS, from ``u_arbiter/upd_row[4]`` to
``u_spin_state/g_word[7].image_word[2]``, and its hold +7.1 ps at FF, from
``u_arbiter/done_event`` to the scan input of
``u_host/initial_energy[30]``. The drop is 1.57% and the power on the
workload 212.0 mW, with each tile at its own run's 48.25 mW.

Release steps
~~~~~~~~~~~~~

``make release`` ran in the same build folder of the same clone right after
``make signoff`` (start 08:52, end 09:53, wall time 1 h 1 min, exit status
0), with nothing else on the machine.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` ``--release``, ``-j 4``, beside the hand-off
     - ``SIGNOFF PASS spin_tile: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
     - 1,481
   * - ``make handoff``, release 1.4's Liberty views (three corners side by
       side, 4 threads each)
     - every file of both levels written
     - about 990 for the views
   * - ``make handoff-sdc-check``
     - all 8 rows within 0.001 ps of the project's SDC
     - not timed
   * - ``make handoff-unchanged-check``
     - ``RECORD PASS: 16 of 16 files equal the record`` (the tile's 15
       files and the top's LEF against release 1.0's)
     - not timed
   * - ``make view-check-tile``, ``make view-check-top``
     - ``VIEW CHECK PASS`` at SS, TT and FF (0 of 2,608 and 0 of 4,048 arcs
       beyond 5 ps)
     - not timed
   * - ``ising_core_eco4`` ``--release``, ``-j 12``, after them
     - ``SIGNOFF PASS ising_core_eco4: 29 passed; not applicable: lock,
       frozen, antenna, rebuilt, faults``, record 19 of 19
     - 1,570

The content digests of release 1.4's hand-off files of the top are in
``runs/release_1.4_handoff.digest``. Its GDS equals the final one of the
release build.

Release 1.5
-----------

Release 1.5 is ``ising_core_eco5``, a new layout of the top from release
1.4's RTL with the fifth patch pair, on release 1.0's tile. We ran ``make
signoff`` at commit a06f14e in a fresh clone with an empty build folder
(start 16:09, end 19:18, wall time 3 h 9 min, exit status 0). The layout
of the top in the project's checkout, its own checks and sign-off runs, and
CI at nice 5 ran beside the tile's stages. The clone has no lock beside it,
so ``lock`` did not apply there.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` whole run, ``-j 4``, beside the tops' flows
     - ``SIGNOFF PASS spin_tile: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
     - 2,138
   * - ``make release-record``
     - ``RECORD PASS: 14 of 14 files equal the record`` (the rebuilt tile
       and release 1.0's top)
     - not timed
   * - ``ising_core_eco5`` whole run, ``-j 12``, with ``--record``
     - ``SIGNOFF PASS ising_core_eco5: 28 passed; not applicable: lock,
       frozen, antenna, rebuilt, faults, record``
     - 1,664
   * - own checks on release 1.5's top, beside it
     - scan shift on all 4 tile chains and all 19 top chains, four-state,
       flat timing in both modes at SS and FF, SLVT share 0.0% and 0.1%,
       withdrawn macro, all passing
     - 955
   * - ``make ir-sum``
     - ``PASS static IR drop 0.62% tile + 1.57% top = 2.19%, limit 3.0%``
     - not timed

``runs/signoff.csv`` gained the rows of ``ising_core_eco5`` from this run,
and the tile's rows came out unchanged. The finals of release 1.5's top
equal those of the build in the project's checkout by content digest
(``runs/release_1.5.digest``), and so does the layout picture. The top's
setup is +0.06 ps at SS, from ``u_schedule/g_step[11].entry[31]`` to
``u_schedule/temperature[10]``, and its hold +0.03 ps at FF, from
``u_arbiter/cand_spin_held[7]`` to ``u_host/rsp_valid_held[0]``. The drop
is 1.57% and the power on the workload 211.9 mW, with each tile at its own
run's 48.25 mW.

Release steps
~~~~~~~~~~~~~

``make release`` ran in the same build folder of the same clone right after
``make signoff`` (start 19:18, end 20:26, wall time 1 h 8 min, exit status
0), with CI at nice 5 beside it.

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` ``--release``, ``-j 4``, beside the hand-off
     - ``SIGNOFF PASS spin_tile: 28 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults``
     - 1,668
   * - ``make handoff``, ``make handoff-sdc-check``
     - every file of both levels written, all 8 rows within 0.001 ps of the
       project's SDC
     - not timed
   * - ``make handoff-unchanged-check``
     - ``RECORD PASS: 16 of 16 files equal the record`` (the tile's files
       and the top's LEF, against release 1.0's)
     - not timed
   * - ``make view-check-tile``, ``make view-check-top``
     - 0 of 2,608 and 0 of 4,048 arcs beyond 5 ps at SS, TT and FF
     - not timed
   * - ``ising_core_eco5`` ``--release``, ``-j 12``
     - ``SIGNOFF PASS ising_core_eco5: 29 passed; not applicable: lock,
       frozen, antenna, rebuilt, faults``, record 19 of 19
     - 1,774

``runs/release_1.5_handoff.digest`` gives the top's hand-off files.
