Runs
====

One row for each run that decided something. Setup is at the slow corner
(SS) and hold at the fast corner (FF), with 5% derates, 10% on the coupling
macros and the flow SDC. The macros have a typical view only, so every
figure here is an estimate. Overflow is the global router's total, and the
DRC count is the detailed router's last figure. Area is
``report_design_area``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - area (um2)
   * - spin_tile placement, buffer trees on high-fanout inputs
     - placement, ideal clocks
     - +3.0
     - 0
     - not run
     - not run
     - not run
     - 11,360
   * - spin_tile clock tree, before repair
     - clock tree, placement parasitics
     - -111.4
     - -5,917
     - -66.4
     - not run
     - not run
     - 11,360
   * - spin_tile clock tree, after repair
     - clock tree, placement parasitics
     - +1.6
     - 0
     - +10.0
     - not run
     - not run
     - 11,619
   * - spin_tile global route, before repair
     - global route
     - -47.1
     - -518
     - -7.5
     - 0
     - not run
     - 11,619
   * - spin_tile global route, after repair
     - global route
     - -17.2
     - -17
     - +10.0
     - 0
     - 0 (detailed route)
     - 11,628
   * - spin_tile final, from ``7_route.odb``
     - GDS, extracted
     - -14.6
     - -14.6
     - +5.1
     - 0
     - 0
     - 11,628
   * - spin_tile ECO, after repair
     - ECO repair, routed SPEF
     - +5.9
     - 0
     - +5.1
     - not run
     - not run
     - not measured
   * - spin_tile ECO, from ``8_eco.odb``
     - ECO detailed route, extracted
     - -9.7
     - -26.2
     - +5.1
     - not run
     - 0
     - 11,629
   * - spin_tile threshold swap, from ``8_vt.odb``
     - GDS, extracted
     - +12.5
     - 0
     - +5.1
     - not run
     - 0 (no wire changed)
     - 11,629
   * - spin_tile whole sign-off run on ``8_vt.odb``
     - sign-off, OPEN on clocks
     - +12.5
     - 0
     - +5.1
     - not run
     - 0 (sign-off DRC passed)
     - 11,629
   * - ising_core placement, placed tile views
     - placement, ideal clocks
     - -157.6
     - -2,963
     - not run
     - not run
     - not run
     - 98,494
   * - ising_core placement, energy select registered, tile reset staged
     - placement, ideal clocks
     - -0.1
     - -0.1
     - not run
     - not run
     - not run
     - not measured
   * - ising_core placement, routed tile views
     - placement, ideal clocks
     - -59.2
     - -117
     - not run
     - not run
     - not run
     - 98,502
   * - ising_core clock tree, stock builder, trial tile views (estimate)
     - clock tree, placement parasitics
     - -203.8
     - -70,778
     - -194.7
     - not run
     - not run
     - not measured
   * - ising_core clock tree, own tile trunk, before repair
     - clock tree, placement parasitics
     - -123.5
     - -27,663
     - -79.4
     - not run
     - not run
     - 98,502
   * - ising_core clock tree, own tile trunk, after repair
     - clock tree, placement parasitics
     - -96.5
     - -710
     - +14.7
     - not run
     - not run
     - 98,730
   * - ising_core global route, before repair
     - global route
     - -102.2
     - -2,425
     - -58.5
     - 0
     - not run
     - 98,730
   * - ising_core global route, hold repair only, stopped before detailed route
     - global route
     - -102.2
     - -2,393
     - +10.0
     - 0
     - not run
     - not measured
   * - ising_core placement, drain release registered, sweep off the slot decision, routed tile views
     - placement, ideal clocks
     - +15.6
     - 0
     - not run
     - not run
     - not run
     - not measured
   * - ising_core clock tree, scan enable timed at one core period, before repair
     - clock tree, placement parasitics
     - -174.4
     - -88,054
     - -86.3
     - not run
     - not run
     - not measured
   * - ising_core clock tree, scan enable bounded at three periods, before repair
     - clock tree, placement parasitics
     - -86.0
     - -801
     - -97.0
     - not run
     - not run
     - not measured
   * - ising_core clock tree, scan enable bounded at three periods, after repair
     - clock tree, placement parasitics
     - -0.4
     - -0.4
     - +14.9
     - not run
     - not run
     - 98,918
   * - ising_core global route, second pass, after hold repair
     - global route
     - -64.9
     - -807
     - +9.9
     - 0
     - not run
     - not measured
   * - ising_core routed, second pass, ``7_route.odb``
     - detailed route, extracted
     - -103.6
     - -239
     - +2.6
     - 0
     - 0
     - 98,997
   * - ising_core threshold swap, ``8_vt.odb``
     - GDS, extracted
     - -0.03
     - -0.0
     - +2.6
     - 0
     - 0 (no wire changed)
     - 98,997
   * - spin_tile rebuild, clock tree, after repair
     - clock tree, placement parasitics
     - +1.6
     - 0
     - +10.0
     - not run
     - not run
     - 11,619
   * - spin_tile rebuild, global route, after repair
     - global route
     - -17.2
     - -17
     - +15.0
     - 0
     - 0 (detailed route, 12 threads)
     - 11,646
   * - spin_tile rebuild, ``7_route.odb``, ECO check
     - detailed route, extracted
     - -15.8
     - -15.8
     - +7.6
     - 0
     - 0
     - 11,646
   * - spin_tile rebuild, threshold swap, ``8_vt.odb``
     - GDS, extracted
     - +1.3
     - 0
     - +7.6
     - 0
     - 0 (no wire changed)
     - 11,646
   * - ising_core rebuild, clock trim, before repair
     - clock tree, placement parasitics
     - -86.5
     - -2,052
     - -75.2
     - not run
     - not run
     - not measured
   * - ising_core rebuild, clock tree, after repair
     - clock tree, placement parasitics
     - -13.4
     - -49
     - +14.5
     - not run
     - not run
     - 98,920
   * - ising_core rebuild, global route, hold repair only, stopped
     - global route
     - -94.5
     - -1,512
     - +8.7
     - 0
     - not run
     - not measured
   * - ising_core rebuild, global route, setup repair after ``pin_access``
     - global route
     - stopped (DRT-9419)
     - not measured
     - not measured
     - 0
     - not run
     - not measured
   * - ising_core rebuild, global route without ``pin_access``, setup repair, stopped by hand
     - global route
     - -100.3, then -282.6 after ten passes
     - -1,348
     - -49.4 (before repair)
     - 0
     - not run
     - not measured
   * - ising_core shared clock trunk, clock tree, before repair
     - clock tree, placement parasitics
     - -90.5
     - -2,003
     - -104.2
     - not run
     - not run
     - not measured
   * - ising_core shared clock trunk, clock tree, after repair
     - clock tree, placement parasitics
     - -22.1
     - -78
     - +14.9
     - not run
     - not run
     - 98,881
   * - ising_core shared clock trunk, global route, before repair
     - global route
     - -80.4
     - -5,905
     - -15.9
     - 0
     - not run
     - 98,881
   * - ising_core shared clock trunk, global route, slew and hold repair
     - global route
     - -48.5
     - -2,745
     - +10.1
     - 0
     - 0 (detailed route, 12 threads)
     - 98,889
   * - ising_core shared clock trunk, ``7_route.odb``
     - detailed route, extracted
     - -48.4
     - -654
     - -1.7
     - 0
     - 0
     - 98,889
   * - ising_core shared clock trunk, threshold swap, ``8_vt.odb``
     - GDS, extracted
     - +5.1
     - 0
     - -1.7
     - 0
     - 0 (no wire changed)
     - 98,889
   * - ising_core ECO trial on ``7_route.odb`` (slew and hold repair, incremental route)
     - detailed route, stopped
     - -48.4
     - -646
     - +5.2 (after repair)
     - not measured
     - stopped by ``DRT-1231`` after 74 min
     - not measured
   * - spin_tile closure, clock tree, after repair (commit 738bbc1)
     - clock tree, placement parasitics
     - -4.6
     - -5
     - +10.0
     - not run
     - not run
     - 11,596
   * - spin_tile closure, global route, before repair
     - global route
     - -49.9
     - -1,008
     - -6.6
     - 0
     - not run
     - 11,596
   * - spin_tile closure, global route, after repair
     - global route
     - -18.8
     - -19
     - +15.0
     - 0
     - 0 (detailed route, 12 threads)
     - 11,626
   * - spin_tile closure, ``7_route.odb``, ECO check
     - ECO check, extracted
     - -7.6
     - -8
     - +7.3
     - not run
     - 0
     - 11,626
   * - ising_core closure trial on the earlier tile views, placement from the 88bd9c5 scan database
     - placement, ideal clocks
     - +2.9
     - 0
     - not run
     - not run
     - not run
     - not measured
   * - ising_core closure trial, clock tree, before repair
     - clock tree, placement parasitics
     - -101.2
     - -704
     - -68.6
     - not run
     - not run
     - not measured
   * - ising_core closure trial, clock tree, after repair
     - clock tree, placement parasitics
     - -48.8
     - -97
     - +14.6
     - not run
     - not run
     - not measured
   * - ising_core closure trial, global route, hold repair with 20 ps
     - global route, stopped before detailed route
     - -61.7
     - -1,154
     - +20.0
     - 0
     - not run
     - not measured
   * - spin_tile closure, ECO on ``7_route.odb``, four attempts
     - ECO detailed route, stopped by ``DRT-1231``
     - +7.2 (after repair)
     - 0
     - +10.2 (after repair)
     - not run
     - 308 after the second pass of the last attempt
     - not measured
   * - spin_tile closure, ECO, whole tile routed again from the guides (commit 3b34ea1)
     - ECO detailed route, then threshold swap (none needed) and finish
     - +8.6 (extracted)
     - 0
     - +10.5 (extracted)
     - not run
     - 0 (detailed route, 12 threads)
     - 11,627
   * - ising_core closure, clock tree after repair (flow of commit e2dc479)
     - clock tree, placement parasitics
     - -6.5
     - -11
     - +15.1
     - not run
     - not run
     - not measured
   * - ising_core closure, global route after hold repair
     - global route
     - -57.8
     - -1,859
     - +19.9
     - 0
     - 0 (detailed route, 12 threads)
     - 99,009
   * - ising_core closure, threshold swap of 78 cells
     - final, extracted
     - +10.3
     - 0
     - +2.2
     - 0
     - 0
     - 99,009
   * - spin_tile whole sign-off, closure pass (commit 369a9c0)
     - SIGNOFF PASS
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - 11,627
   * - ising_core whole sign-off, closure pass
     - SIGNOFF PASS
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - 99,009
   * - spin_tile whole sign-off, first run of the closure pass, stopped
     - FAIL on ``clocks`` only: three pending rows with nothing under them
     - not read
     - not read
     - not read
     - 0
     - not run
     - 11,627
   * - ising_core hand-off views, ``make view-check-top``
     - own check: FAIL at SS (482 of 4,024 arcs over 5 ps, worst 7.1 ps), PASS at TT and FF
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - not run
     - 99,009
   * - spin_tile ``signoff run --release`` on the closure pass's finals (flow of commit 8641b77)
     - SIGNOFF PASS, 29 checks passed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 11,627
   * - ising_core top views from the flat netlists (``flow/handoff/top_timing_model.tcl``, commit e6f81c9), view check at SS on the closure pass's finals
     - own check: PASS at SS (0 of 4,024 arcs over 5 ps, worst 0.5 ps); TT and FF not read
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - not run
     - 99,009
   * - spin_tile whole sign-off, release build of commit e6f81c9 (``make signoff``)
     - SIGNOFF PASS
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - 11,627
   * - spin_tile ``signoff run --release``, release build of commit e6f81c9
     - SIGNOFF PASS, 29 checks passed
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - 11,627
   * - ising_core whole sign-off, release build of commit e6f81c9 (``make signoff``)
     - SIGNOFF PASS
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - 99,009
   * - spin_tile ``signoff run --release``, release 1.0 (``make release`` at commit 61e4523 on the release build)
     - SIGNOFF PASS, 29 checks passed
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - 11,627
   * - ising_core ``signoff run --release``, release 1.0 (``make release`` at commit 61e4523 on the release build)
     - SIGNOFF PASS, 30 checks passed
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - 99,009
   * - both levels' hand-off views, release 1.0, ``make view-check-tile`` and ``make view-check-top``
     - own check: PASS at SS, TT and FF on both levels (tile 2,608 arcs within 2.3 ps, top 4,024 arcs within 0.5 ps)
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - not run
     - not an area run
   * - ising_core_eco1 window route of the 122 patch nets, trial on release 1.0's release build (``make eco-route``, commit fa57199's scripts before the report fix)
     - scratch route ended, 745 s, then the report step stopped on a script fault (*Release 1.1 ECO*)
     - not run
     - not run
     - not run
     - not reported
     - 0 (detailed route)
     - not an area run
   * - ising_core_eco1 window route of the 122 patch nets in ``make signoff`` at commit 9d776af (``make eco-route``)
     - routed and spliced in 322 s, every other net's wires and every object unchanged, one new router marker of 18 x 3 nm (*Release 1.1 ECO*)
     - not run
     - not run
     - not run
     - not reported
     - 0 (detailed route)
     - not an area run
   * - ising_core_eco1 whole run in ``make signoff`` at commit 9d776af
     - SIGNOFF FAIL, goals only (``nets_rerouted`` 122 against a limit of 57 that left out the new nets)
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco1 ``signoff run --release``, release 1.1 (``make release`` at commit f1c2e2a on the first build)
     - SIGNOFF PASS, 31 checks passed
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - both levels' hand-off views, release 1.1, ``make view-check-tile`` and ``make view-check-top``
     - own check: PASS at SS, TT and FF on both levels (tile 2,608 arcs within 2.3 ps, top 4,024 arcs within 0.5 ps)
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - not run
     - not an area run
   * - ising_core_eco1 whole run in ``make signoff`` at commit f1c2e2a, clean checkout, empty build folder
     - SIGNOFF PASS, 29 checks passed, lock not applicable in the clone
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco2 change and window route of the 2 changed nets, first build at commit f063a74 (``make eco2-finish``)
     - routed and spliced in 233 s, every other net's wires and every object unchanged, no router marker added (*Release 1.2 change*)
     - not run
     - not run
     - not run
     - 0
     - 0 (detailed route)
     - not an area run
   * - ising_core_eco2 ``--only frozen,goals`` on the first build
     - frozen 17 of 17; goals 2 added, 2 removed, 0 moved, 0 resized, 2 rerouted (the other goals need the whole run)
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - not run
     - not an area run
   * - ising_core_eco2 ``--only drc`` on the first build, no seed and seeds 2 and 6
     - pass in each, 0 markers; together they draw all 9 windows of both patches
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - 0 (drc)
     - not an area run
   * - ising_core_eco2 whole run in ``make signoff`` at commit 098ded9, clean checkout, empty build folder
     - SIGNOFF PASS, 29 checks passed, lock not applicable in the clone
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco2 ``signoff run --release``, release 1.2 (``make release`` at commit 098ded9, same build folder)
     - SIGNOFF PASS, 30 checks passed, lock not applicable in the clone
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - both levels' hand-off views, release 1.2, ``make view-check-tile`` and ``make view-check-top``
     - own check: PASS at SS, TT and FF on both levels (tile 2,608 arcs, top 4,024 arcs, none beyond 5 ps)
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - not run
     - not an area run
   * - ``make signoff`` at commit f063a74, clean checkout, empty build folder
     - stopped by us in the tile route, 12 min in, to rebuild with the fixed free-access check (commit 098ded9)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not an area run
   * - spin_tile whole run in ``make signoff`` at commit fa7ce96, new machine, clean checkout, empty build folder
     - SIGNOFF PASS, 27 checks passed, lock not applicable in the clone
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco2 whole run in ``make signoff`` at commit fa7ce96, same build
     - SIGNOFF PASS, 29 checks passed, finals equal the release build's by content digest
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco1 whole run, ``make signoff-release-1.1`` on the same build
     - SIGNOFF PASS, 30 checks passed, lock not applicable in the clone
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco1 ``--only drc`` with seeds 2 and 6 on the same build (``make eco-drc-seeds``)
     - pass in each, 0 markers; with the plain run they draw all 9 windows of release 1.1's patch
     - not a timing run
     - not a timing run
     - not a timing run
     - not run
     - 0 (drc)
     - not an area run
   * - ising_core_eco2 ``signoff run --release`` (``make release`` on the rebuild at commit fa7ce96's finals, checkout at 652d82e)
     - SIGNOFF PASS, 30 checks passed, record 19 of 19, hand-off equal to the release build's
     - +10.3
     - 0
     - +2.2
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco3 whole run, first build of release 1.3 in the project's checkout (layout of commit cf64216), ``-j 10``
     - SIGNOFF FAIL, 27 passed. ``crossings`` named the binary top bits that the new pointers no longer share (configuration fixed in 25a6f39, then 9 of 9), ``levels`` had no tile run in that folder, ``record`` had no row yet
     - +6.1
     - 0
     - +0.7
     - 0
     - 0 (drc)
     - not read
   * - spin_tile whole run, release 1.3's ``make signoff`` at commit 25a6f39 from an empty build folder
     - SIGNOFF PASS, 27 checks passed, lock not applicable in the clone
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco3 whole run with ``--record``, same build
     - SIGNOFF PASS, 28 checks passed, lock not applicable in the clone; finals equal the first build's
     - +6.1
     - 0
     - +0.7
     - 0
     - 0 (drc)
     - not read
   * - spin_tile ``signoff run --release`` on the first build's finals
     - SIGNOFF PASS, 29 checks passed, record 18 of 18
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco4 first layout in the project's checkout (commit 8862cd5), global route
     - stopped by the route stage's gate, register paths 93.3 ps short, worst ``u_reset/tile_reset_n`` into the tiles' ``core_rst_n`` (-99.4 ps), the register 155 um from the tiles' reset pins
     - -93.3
     - -1,912
     - +7.4
     - 0
     - not run
     - not read
   * - ising_core_eco4 second layout, tiles' reset register placed by the tiles' reset pins (commit c2c1204), global route
     - detailed route, 0 violations after the seventh pass
     - -36.7
     - -2,646
     - +9.0
     - 0
     - 0
     - not read
   * - ising_core_eco4 second layout, threshold swap (32 cells) and finish, flow SDC
     - final database and GDS; one hold miss of the flow SDC on the ``scan_en`` port path, which the sign-off's modes hold constant
     - +1.8
     - 0
     - -3.3
     - 0
     - 0
     - not read
   * - ising_core_eco4 whole run on the second layout in the project's checkout, ``-j 8``
     - SIGNOFF FAIL, 28 passed. ``levels`` had no tile run in that folder, ``record`` had no row yet
     - +1.8
     - 0
     - +7.1
     - 0
     - 0 (drc)
     - not read
   * - spin_tile whole run, release 1.4's ``make signoff`` at commit c2c1204 from an empty build folder
     - SIGNOFF PASS, 27 checks passed, lock not applicable in the clone
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco4 whole run with ``--record``, same build
     - SIGNOFF PASS, 28 checks passed, lock not applicable in the clone; finals equal the second build's in the project's checkout
     - +1.8
     - 0
     - +7.1
     - 0
     - 0 (drc)
     - not read
   * - spin_tile ``signoff run --release``, release 1.4's ``make release`` in the same folder
     - SIGNOFF PASS, 28 checks passed
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco4 ``signoff run --release``, same
     - SIGNOFF PASS, 29 checks passed, record 19 of 19
     - +1.8
     - 0
     - +7.1
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco5 layout in the project's checkout (commit a06f14e), global route
     - detailed route, 0 violations after the fifth pass
     - -36.2
     - -476
     - +9.8
     - 0
     - 0
     - 98,985
   * - ising_core_eco5, threshold swap (27 cells) and finish, flow SDC
     - final database and GDS
     - +0.1
     - 0
     - 0.0
     - 0
     - 0
     - 98,985
   * - ising_core_eco5 timing groups of the sign-off on the same finals, ``--only`` corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions
     - SIGNOFF PARTIAL, 8 of 8 groups passed
     - +0.06
     - 0
     - +0.03
     - not read
     - not run
     - not read
   * - ising_core_eco5 whole run on the layout in the project's checkout, ``-j 8``
     - SIGNOFF FAIL, 28 passed. ``levels`` had no tile run in that folder, ``record`` had no row yet
     - +0.06
     - 0
     - +0.03
     - 0
     - 0 (drc)
     - not read
   * - spin_tile whole run, release 1.5's ``make signoff`` at commit a06f14e from an empty build folder
     - SIGNOFF PASS, 27 checks passed, lock not applicable in the clone
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco5 whole run with ``--record``, same build
     - SIGNOFF PASS, 28 checks passed, lock not applicable in the clone; finals equal the build's in the project's checkout
     - +0.06
     - 0
     - +0.03
     - 0
     - 0 (drc)
     - not read
   * - spin_tile ``signoff run --release``, release 1.5's ``make release`` in the same folder
     - SIGNOFF PASS, 28 checks passed
     - +8.6
     - 0
     - +7.0
     - 0
     - 0 (drc)
     - not read
   * - ising_core_eco5 ``signoff run --release``, same
     - SIGNOFF PASS, 29 checks passed, record 19 of 19
     - +0.06
     - 0
     - +0.03
     - 0
     - 0 (drc)
     - not read
