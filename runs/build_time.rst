Build time
==========

Release build of commit a06f14e, release 1.5
---------------------------------------------

One ``make signoff`` on an empty build folder, from a clean checkout of
commit a06f14e, took 3 h 9 min (188.9 min) from the first start to the
last end (exit status 0). It built the tile, release 1.5's top and, at low
priority beside it, release 1.0's top for its record. Beside it ran the
layout of the top in the project's checkout and its own checks and
sign-off groups, and CI at nice 5, during the tile's route and ECO. The
top's clock tree stage took 25.6 min against 6.1 in release 1.4's build,
and its sign-off 27.7 min against 23.3, with the longer bench in the
mutants group. The table is ``make stage-times`` on that build, with stages
under 0.5 min folded into their neighbours. The release 1.0 top's stages
share the ``ising_core`` rows with release 1.5's.

.. list-table::
   :header-rows: 1

   * - stage
     - start (min)
     - time (min)
   * - three syntheses (tile, release 1.0 and 1.5 tops)
     - 0
     - 1.3
   * - tile floorplan, grid, scan, placement
     - 1.3
     - 2.9
   * - tile tree
     - 4.2
     - 2.9
   * - tile route
     - 7.1
     - 34.6
   * - tile ECO (extraction, repair, route from the guides)
     - 41.7
     - 32.9
   * - tile threshold swap, finish, GDS
     - 74.6
     - 2.9
   * - tile views, three corners side by side
     - 77.5
     - 5.5
   * - tile sign-off, beside the tops' flows
     - 83.0
     - 35.6
   * - tops' floorplan, grid, scan, placement
     - 83.0
     - 9.8
   * - tops' trees
     - 92.8
     - 25.6
   * - tops' routes
     - 118.4
     - 40.6
   * - release 1.5 top threshold swap, finish, GDS
     - 158.9
     - 2.1
   * - release 1.5 top sign-off, ``-j 12``
     - 161.2
     - 27.7
   * - own checks on release 1.5's top, beside it
     - 161.2
     - 15.9

Release build of commit c2c1204, release 1.4
---------------------------------------------

One ``make signoff`` on an empty build folder, from a clean checkout of
commit c2c1204, took 2 h 45 min (165.3 min) from the first start to the
last end (exit status 0). It built the tile, release 1.4's top and, at low
priority beside it, release 1.0's top for its record. CI ran beside the
tile's ECO at nice 5, and nothing else. Release 1.0's top reached its GDS
in the same minute as release 1.4's, so its record did not hold up release
1.4's sign-off this time. The table is ``make stage-times`` on that build, with
stages under 0.5 min folded into their neighbours.

.. list-table::
   :header-rows: 1

   * - stage
     - start (min)
     - time (min)
   * - three syntheses (tile, release 1.0 and 1.4 tops)
     - 0
     - 1.3
   * - tile floorplan, grid, scan, placement
     - 1.3
     - 2.3
   * - tile tree
     - 3.6
     - 3.0
   * - tile route
     - 6.6
     - 40.7
   * - tile ECO (extraction, repair, route from the guides)
     - 47.4
     - 35.3
   * - tile threshold swap, finish, GDS
     - 82.6
     - 2.3
   * - tile views, three corners side by side
     - 84.9
     - 4.7
   * - tile sign-off, beside the tops' flows
     - 89.6
     - 24.7
   * - release 1.4 top floorplan, grid, scan, placement
     - 89.6
     - 3.1
   * - release 1.4 top tree
     - 92.8
     - 6.1
   * - release 1.4 top route
     - 98.9
     - 41.3
   * - release 1.4 top threshold swap, finish, GDS
     - 140.1
     - 1.7
   * - release 1.0 top, beside it at low priority, and its record
     - 89.6
     - 52.2
   * - release 1.4 top sign-off, ``-j 12``
     - 142.0
     - 23.3
   * - own checks on release 1.4's top, beside it
     - 142.0
     - 13.2

Release build of commit 25a6f39, release 1.3
---------------------------------------------

One ``make signoff`` on an empty build folder, from a clean checkout of
commit 25a6f39, took 2 h 52 min (171.7 min) from the first start to the
last end
(exit status 0). It built the tile, release 1.3's top and, at low
priority beside it, release 1.0's top for its record. CI, the first
build's hand-off and the tile's release run ran beside the tile's route
and ECO, which took 45.3 and 29.1 min against 31.2 and 26.2 in the
rebuild of commit fa7ce96. Release 1.3's sign-off waited 13 min for
release 1.0's top after its own GDS, since the make target runs release
1.0's record first. The table is ``make stage-times`` on that build, with
stages under 0.5 min folded into their neighbours.

.. list-table::
   :header-rows: 1

   * - stage
     - start (min)
     - time (min)
   * - three syntheses (tile, release 1.0 and 1.3 tops)
     - 0
     - 1.4
   * - tile floorplan, grid, scan, placement
     - 1.4
     - 2.6
   * - tile tree
     - 4.0
     - 2.9
   * - tile route
     - 6.9
     - 45.3
   * - tile ECO (extraction, repair, route from the guides)
     - 52.2
     - 29.4
   * - tile threshold swap, finish, GDS
     - 81.6
     - 2.4
   * - tile views, three corners side by side
     - 84.0
     - 4.1
   * - tile sign-off, beside the tops' flows
     - 88.1
     - 26.6
   * - release 1.3 top floorplan, grid, scan, placement
     - 88.1
     - 3.3
   * - release 1.3 top tree
     - 91.4
     - 7.5
   * - release 1.3 top route
     - 98.9
     - 33.0
   * - release 1.3 top threshold swap, finish, GDS
     - 131.9
     - 1.9
   * - release 1.0 top, beside it at low priority, to its GDS
     - 88.1
     - 58.8
   * - record of release 1.0
     - 146.7
     - under 0.5
   * - release 1.3 top sign-off, ``-j 12``
     - 147.1
     - 24.6
   * - own checks on release 1.3's top, beside it
     - 147.1
     - 14.1

Rebuild of commit fa7ce96 on a new machine
-------------------------------------------

One ``make signoff`` on an empty build folder, from a clean checkout of
commit fa7ce96, took 2 h 39 min (159.1 min from the first start to the
last end, exit status 0) on the 15 cores of a newly started machine. CI
ran beside its first 13 minutes, and nothing else. Its finals equal the
release build's by content digest (``runs/release_1.2.digest``,
``runs/release_1.1.digest`` and ``runs/release_1.0.digest``). The table
is ``make stage-times`` on that build, with stages under 0.5 min folded
into their neighbours.

.. list-table::
   :header-rows: 1

   * - stage
     - start (min)
     - time (min)
   * - four syntheses (tile, release 1.0, 1.1 and 1.2 tops)
     - 0
     - 1.4
   * - tile floorplan, grid, scan, placement
     - 1.3
     - 2.6
   * - tile tree
     - 3.9
     - 3.0
   * - tile route
     - 7.0
     - 31.2
   * - tile ECO (extraction, repair, route from the guides)
     - 38.2
     - 26.2
   * - tile threshold swap, finish, GDS
     - 64.4
     - 2.3
   * - tile views, three corners side by side
     - 66.7
     - 4.4
   * - tile sign-off, beside the tops' flows
     - 71.1
     - 27.5
   * - release 1.0 top floorplan, grid, scan, placement
     - 71.1
     - 3.3
   * - release 1.0 top tree
     - 74.4
     - 7.0
   * - release 1.0 top route
     - 81.4
     - 35.6
   * - release 1.0 top threshold swap, finish, GDS
     - 117.0
     - 2.1
   * - release 1.1 patch, route, finish, GDS
     - 119.0
     - 7.0
   * - release 1.2 change, route, finish, GDS
     - 126.0
     - 6.0
   * - records of releases 1.0 and 1.1, frozen goals, masks
     - 132.0
     - under 0.5
   * - release 1.2 top sign-off, ``-j 12``
     - 132.6
     - 26.5
   * - own checks on release 1.2's top, beside it
     - 132.6
     - 18.4

Release build of commit 098ded9, release 1.2
--------------------------------------------

One ``make signoff`` on an empty build folder, from a clean checkout, took
2 h 40 min (159.6 min from the first start to the last end) on the 15
cores of this machine, against the aim of 3 hours. It built the tile,
release 1.0's top, release 1.1's ECO and release 1.2's change. CI and two
seeded DRC runs ran beside its tile route, whose 43.7 min against 31.4 in
the release 1.1 build come from that load. The table is ``make
stage-times`` on that build, with stages under 0.5 min folded into their
neighbours.

.. list-table::
   :header-rows: 1

   * - stage
     - start (min)
     - time (min)
   * - four syntheses (tile, release 1.0, 1.1 and 1.2 tops)
     - 0
     - 1.5
   * - tile floorplan, grid, scan, placement
     - 1.4
     - 3.0
   * - tile tree
     - 4.4
     - 3.5
   * - tile route
     - 7.8
     - 43.7
   * - tile ECO (extraction, repair, route from the guides)
     - 51.6
     - 27.0
   * - tile threshold swap, finish, GDS
     - 78.5
     - 2.3
   * - tile views, three corners side by side
     - 80.8
     - 4.4
   * - tile sign-off, beside the tops' flows
     - 85.2
     - 25.3
   * - release 1.0 top floorplan, grid, scan, placement
     - 85.2
     - 3.7
   * - release 1.0 top tree
     - 88.9
     - 6.9
   * - release 1.0 top route
     - 95.8
     - 29.5
   * - release 1.0 top threshold swap, finish, GDS
     - 125.3
     - 1.6
   * - release 1.1 patch, route, finish, GDS
     - 126.9
     - 6.1
   * - release 1.2 change, route, finish, GDS
     - 133.0
     - 5.2
   * - records of releases 1.0 and 1.1, frozen goals, masks
     - 138.2
     - under 0.5
   * - release 1.2 top sign-off, ``-j 12``
     - 138.6
     - 21.1
   * - own checks on release 1.2's top, beside it
     - 138.6
     - 14.2

Release build of commit f1c2e2a, release 1.1
--------------------------------------------

One ``make signoff`` on an empty build folder, from a clean checkout, took
2 h 25 min (145.3 min from the first start to the last end) on the 15
cores of this machine, against the aim of 5.5 hours. CI ran beside the
first 11 minutes, and ``make release`` on the other build folder beside
the rest. The stages ran at their pinned thread counts. The table is
``make stage-times`` on that build, with stages under 0.5 min folded into
their neighbours.

.. list-table::
   :header-rows: 1

   * - stage
     - start (min)
     - time (min)
   * - tile synthesis, beside both top syntheses
     - 0
     - 1.1
   * - tile floorplan, grid, scan, placement
     - 1.1
     - 2.2
   * - tile tree
     - 3.3
     - 2.4
   * - tile route
     - 5.8
     - 31.4
   * - tile ECO (extraction, repair, route from the guides)
     - 37.1
     - 27.5
   * - tile threshold swap, finish, GDS
     - 64.6
     - 2.3
   * - tile views, three corners side by side
     - 66.9
     - 4.9
   * - tile sign-off, beside the top's flow
     - 71.8
     - 25.8
   * - top floorplan, grid, scan, placement
     - 71.9
     - 3.6
   * - top tree
     - 75.5
     - 8.4
   * - top route
     - 83.8
     - 29.6
   * - top threshold swap, finish, GDS
     - 113.5
     - 1.8
   * - release record and frozen check
     - 115.3
     - under 0.1
   * - ECO patch
     - 115.3
     - 0.1
   * - ECO route of the patch nets
     - 115.4
     - 5.4
   * - ECO finish and GDS
     - 120.7
     - 1.1
   * - ECO top sign-off, ``-j 12``
     - 122.0
     - 23.3
   * - own checks but the IR sum, beside the ECO top's sign-off
     - 122.0
     - 15.7

The first release 1.1 build, at commit 9d776af in the project's own
checkout, took 2 h 21 min with the machine otherwise idle but for one
mutant run. Release 1.0's build below ran the same tile and top stages
at the same thread counts on an earlier machine and took 5 h 19 min. Its
tile route took 4,687 s against 1,884 s here.

Release build of commit e6f81c9
-------------------------------

One ``make signoff`` on an empty build folder, from a clean checkout, took
5 h 19 min on the 15 cores of this machine. The stages ran at their pinned
thread counts. The times are the ``Elapsed`` lines of the stage logs
(``make stage-times`` tables them with their start).

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - start (min)
     - time (s)
     - beside it
   * - tile synthesis
     - 4 (ABC on one core)
     - 0
     - 162
     - top synthesis (48 s), CI
   * - tile floorplan, grid, scan, placement
     - 4
     - 3
     - 346
     - CI
   * - tile tree
     - 4
     - 9
     - 391
     - CI
   * - tile route
     - 4, 12 in detailed route
     - 15
     - 4,687
     - nothing
   * - tile ECO (extraction, repair, route from the guides)
     - 4, 12 in detailed route
     - 93
     - 3,772
     - nothing
   * - tile threshold swap, finish, GDS
     - 4
     - 156
     - 280
     - nothing
   * - tile views, three corners side by side
     - 4 each
     - 161
     - 495
     - nothing
   * - tile sign-off
     - ``-j 4``
     - 169
     - 3,168
     - top flow, tile release run
   * - top floorplan, grid, scan, placement
     - 4
     - 169
     - 397
     - tile sign-off and release run
   * - top tree
     - 4
     - 176
     - 817
     - tile sign-off and release run
   * - top route
     - 4, 12 in detailed route
     - 189
     - 4,383
     - tile runs until minute 233
   * - top threshold swap, finish, GDS
     - 4
     - 262
     - 242
     - nothing
   * - top sign-off
     - ``-j 12``
     - 267
     - 3,170
     - own checks
   * - own checks but the IR sum
     - 4
     - 267
     - 1,652
     - top sign-off

Detailed routing and the tile's ECO are most of the time. The top's
synthesis beside the tile and the own checks beside the top's sign-off
saved about half an hour against the order of the closure pass (the
checks took 1,652 s, the top's synthesis 48 s). The build missed the aim of
five hours by 19 minutes. The tile's
release run (``-j 3``, 3,757 s) went beside the top's flow.

Release steps of release 1.0
----------------------------

``make release`` at commit 61e4523 on the same build folder took 7,051 s
(1 h 57 min). Start times are minutes from 20:16:00, read from the files'
times and the logs.

.. list-table::
   :header-rows: 1

   * - step
     - threads
     - start (min)
     - time (s)
     - beside
   * - tile ``signoff run --release``
     - ``-j 4``
     - 0
     - 3,372
     - the hand-off steps
   * - tile hand-off copies and standalone SDCs
     - 4
     - 0
     - 162
     - tile release run
   * - top LEF and clock insertion, three corners side by side
     - 4 each
     - 3
     - 40
     - tile release run
   * - top Liberty views, three corners side by side
     - 4 each
     - 3
     - 2,157
     - tile release run
   * - top standalone SDCs
     - 4
     - 39
     - 148
     - tile release run
   * - standalone SDC check, 16 timing sessions one after another
     - 4
     - 42
     - 707
     - tile release run
   * - view checks, six sessions one after another
     - 4
     - 54
     - 1,066
     - tile release run, to minute 56
   * - top ``signoff run --release``
     - ``-j 12``
     - 71
     - 2,763
     - nothing

The top's Liberty views are the longest hand-off step. DRC is 46 of the
top release run's minutes. The machine ran below its 15 cores from minute
56 to 71, with only the top's view checks at 4 threads.


Closure pass
------------

The closure pass reran the stages below on a build folder that already held
the tile's placement, tree and route, with other runs beside each stage as
noted.

.. list-table::
   :header-rows: 1

   * - stage
     - threads
     - time (s)
     - beside it
   * - tile ECO (repair, route from the guides)
     - 4, 12 in detailed route
     - 4,031
     - a views trial on 3 threads
   * - tile threshold swap, finish, GDS
     - 4
     - 165 and the GDS
     - nothing
   * - tile views, three corners side by side
     - 4 each
     - 482
     - top floorplan and grid
   * - tile sign-off
     - ``-j 4``
     - 4,052
     - top tree and route
   * - top floorplan, grid, scan, placement
     - 4
     - 468
     - tile sign-off
   * - top tree
     - 4
     - 1,015
     - tile sign-off
   * - top route
     - 4, 12 in detailed route
     - 5,917
     - tile sign-off, CI
   * - top threshold swap, finish, GDS
     - 4
     - 251
     - nothing
   * - top sign-off
     - ``-j 12``
     - 3,798
     - own checks (``make checks``, 32 min)

From the start of the tile's threshold swap to the end of the top's
sign-off the pass took 3 h 22 min (06:58 to 10:21 by the logs). Detailed
routing is the longest step at both levels, and DRC takes about an hour of
the top's sign-off. A build from an empty folder adds synthesis and the
tile's placement, tree, route and ECO (176, 288, 330, 6,299 and 4,031 s at
their last runs, 3 h 5 min), and ``make signoff`` runs the own checks after
the top's sign-off (32 min in this pass). That put the release build near
seven hours, against the aim of five. An earlier estimate of five and a
half hours left out the tile's ECO and the checks. ``make signoff`` now runs
the top's synthesis beside the tile's stages and the own checks beside the
top's sign-off, which changes no stage's inputs or thread counts. The stages
are pinned at their thread counts, so a run repeats exactly.

