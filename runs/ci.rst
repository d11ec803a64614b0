CI time
=======

We measured a clean ``make ci`` of commit bf817a2, started by ``.ci/run`` in
a fresh clone with an empty ``HOME`` and ``SIGNOFF_JOBS=12``. Its parts ran
one after another and took 31 min 19 s. The CI log has no clock, so the
times come from the check times in each ``report.json`` and from the file
times in the build folder.

.. list-table:: Serial run, commit bf817a2
   :header-rows: 1

   * - part
     - time (s)
     - needs
   * - platform copy
     - 1
     - nothing
   * - function, ``spin_tile``, ``-j 12``
     - 467
     - platform
   * - function, ``ising_core``, ``-j 12``
     - 491
     - platform
   * - tile synthesis (ABC on one core)
     - 179
     - platform
   * - tile floorplan, grid and scan
     - 10
     - tile synthesis
   * - tile global placement, 4 threads
     - 315
     - tile scan
   * - placed checks (``ci-flow``)
     - 82
     - tile placement
   * - top synthesis
     - 52
     - platform
   * - early sign-off, ``spin_tile``
     - 61
     - tile placement
   * - early sign-off, ``ising_core``
     - 41
     - top synthesis
   * - netlist and floorplan checks
     - 20
     - both syntheses, tile placement
   * - bad cases and four-state
     - 155
     - tile placement for the floorplan and flow cases
   * - whole run
     - 1879
     -

In each function run the four checks start together, so a run lasts as long
as mutants (465 s for the tile, 488 s for the top). Mutants first builds its
own bench and repeats the clean runs, then runs the draws. At ``-j 12`` the
tile's draws kept about seven cores busy and the top's about four, since
most of the top's mutants are caught within seconds and the draws wait on
proofs.

Parallel parts
--------------

``make ci`` now starts its nine parts at once with ``make -k -j 9``. Each
part writes its own log under ``build/logs/ci`` and a PASS or FAIL line with
its time, and the logs are printed in a fixed order at the end. A part that
fails or does not run fails CI. The tile flow keeps its 4 threads and the
function runs get ``-j 7`` and ``-j 4``, so the shares add up to 15 cores.
The critical path on an idle machine is the tile's synthesis, floorplan and
placement and the placed checks, about 590 s, with both function runs
expected within 40 s of it.

.. list-table:: Parallel run, commit 97dc085, clean clone, empty HOME
   :header-rows: 1

   * - part
     - time (s)
   * - function, ``spin_tile``, ``-j 7``
     - 816
   * - function, ``ising_core``, ``-j 4``
     - 1,225
   * - tile synthesis to placement
     - 701
   * - placed checks
     - 120
   * - top synthesis
     - 82
   * - early sign-off, ``spin_tile`` and ``ising_core``
     - 204 and 102
   * - netlist and floorplan checks
     - 35
   * - bad cases and four-state
     - 111
   * - whole run (``.ci/run``)
     - 1,226

That run shared the machine with a 12-thread detailed route of the tile and
sign-off runs beside it, so every part ran slower than on an idle machine,
and the top's mutants set the length. We have not timed the parallel CI on
an idle machine. Later commits add extra benches to both function runs,
which lengthen mutants.

Later runs on clean clones with an empty ``HOME``, each beside flow or
sign-off runs:

.. list-table::
   :header-rows: 1

   * - commit
     - whole run (s)
     - longest part
   * - d4f914d
     - 1,549
     - function, ``ising_core``
   * - 809fec8
     - 1,218
     - function, ``ising_core``
   * - 369a9c0
     - 1,188
     - function, ``ising_core`` (1,187 s)
   * - 9e78104
     - 1,076
     - function, ``ising_core`` (1,075 s)
   * - e6f81c9, beside the release build's tile synthesis and placement
     - 1,090
     - function, ``ising_core`` (1,089 s)
   * - 1328b27, machine otherwise idle
     - 1,071
     - function, ``ising_core`` (1,070 s)
   * - 38c03c7, release 1.0 recorded, machine otherwise idle
     - 1,085
     - function, ``ising_core`` (1,083 s)
   * - d7cad10, ``make release`` brings the tile's finals up to date first, machine otherwise idle
     - 1,145
     - function, ``ising_core`` (1,144 s)
   * - b72bc05, release 1.1 function checks on the ECO's configuration,
       beside the tile's flow at 4 and 12 threads
     - 830
     - function, ``ising_core_eco1`` (784 s)
   * - f1c2e2a, frozen goal corrected, beside the release 1.1 build's
       synthesis and tile placement
     - 643
     - function, ``ising_core_eco1`` (620 s)
   * - 9c611ee, release 1.1 records and the patch picture target, machine
       otherwise idle
     - 671
     - function, ``ising_core_eco1`` (644 s)
   * - 1a88904, release 1.2 function checks on its configuration and
       release 1.1's top at lock and design, beside the release 1.2
       build's tile route and two seeded DRC runs (load about 25 on 15
       cores)
     - 990
     - function, ``ising_core_eco2`` (950 s)
   * - a66cf70, release 1.2 records, beside the release run's DRC at 12
       jobs
     - 555
     - function, ``ising_core_eco2`` (526 s)
   * - fa7ce96, on a new machine, beside the first 13 minutes of a
       clean ``make signoff``
     - 781
     - function, ``ising_core_eco2`` (752 s)
   * - f49e299, rebuild and release records on the new machine, machine
       otherwise idle
     - 595
     - function, ``ising_core_eco2`` (573 s)
   * - 25a6f39, release 1.3 function checks, link skew bench and the new
       tests on release 1.2's RTL, beside the release 1.3 build's tile
       route and the hand-off of the first build (load about 20 on 15
       cores)
     - 1,120
     - function, ``ising_core_eco3`` (1,079 s)
   * - 66869b1, release 1.3 records, machine otherwise idle
     - 842
     - function, ``ising_core_eco3`` (808 s)
   * - 8862cd5, release 1.4 RTL and bench, beside release 1.4's first
       layout
     - 1,063
     - function, ``ising_core_eco4`` (1,031 s)
   * - 63f2ef0, release 1.4 with the placement of the tiles' reset
       register, at nice 5 beside the release build's tile ECO
     - 953
     - function, ``ising_core_eco4`` (919 s)
   * - e047964, release 1.4 records, machine otherwise idle
     - 857
     - function, ``ising_core_eco4`` (831 s)
   * - a06f14e, release 1.5 RTL and bench, at nice 5 beside the release
       build's tile route and the own checks on the first layout
     - 1,129
     - function, ``ising_core_eco5`` (1,082 s)
   * - b4a220f, release 1.5 records, at nice 5 beside the release steps
     - 1,042
     - function, ``ising_core_eco5`` (1,015 s)
   * - e2a918d, release 1.5 records, machine otherwise idle
     - 860
     - function, ``ising_core_eco5`` (831 s)

Every part passed in each. The run of commit fa57199 before it failed
``ci-function-top``, whose ``--only`` list a comma had cut to ``lock``.
