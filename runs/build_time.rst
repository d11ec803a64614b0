Build time
==========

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

