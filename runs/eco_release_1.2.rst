Release 1.2 change
==================

Release 1.2 is a metal-only change of release 1.1's final top. Release bits
0 and 1 take the spare ties beside them, so that ``CORE_ID`` reads
``0x1004_0102``, and only the wires and vias of the two nets that those bits
drive move. No cell or fill cell is placed, removed, moved or resized. Before
the change we read release 1.1's Min Width marker as geometry, the DRC
windows that release 1.1's runs drew and the loss at the response
registers. This record holds those readings and what ``make signoff`` gave
on an empty build folder from a clean checkout of commit 098ded9. Our
first build of the change, at commit f063a74 in the project's checkout,
gave the same finals by content digest (``runs/release_1.2.digest``).

The change
----------

``flow/eco/release_change.py`` reads release 1.1's final database. For
each of the 16 release bits it takes the net on pin ``B1`` of the bit's
AO22 ``u_axi/core_id_rdata_N_gate``, finds the tie that drives that net,
and reads the bit's value from the tie and the inverters between the
register's QN and its port. The tie in use is never taken from its
instance name. A bit whose value must change moves its net's driver to the
nearest open tie of the other value, so the net keeps its name. The stage
reads the whole release field before and after, and stops unless it reads
the release asked for.

.. list-table::
   :header-rows: 1

   * - bit
     - net
     - tie in use in release 1.1
     - tie in use in release 1.2
     - distance
   * - 0 (1 to 0)
     - ``u_axi/release_value_0``
     - ``release_bits[0].u_bit/high.u_tie``
     - ``release_bits[0].u_bit/spare_low.u_tie``
     - 1.728 um
   * - 1 (0 to 1)
     - ``u_axi/release_value_1``
     - ``release_bits[1].u_bit/low.u_tie``
     - ``release_bits[1].u_bit/spare_high.u_tie``
     - 0.972 um

The log reads ``release field before the change: 0x0101`` and ``after the
change: 0x0102``. The stage took 16 s.

Before it moves a driver, the stage checks that the spare's output pin can
be reached under release 1.1's wiring. It looks for an M2 track over the
pin's M1 shape where a VIA12 keeps its M2 and V1 spacing to every other
net's wires and to the rails. Each spare had 3 free tracks. This is our own
estimate. The router's pin access in the route stage decides. The first
version of the check compared layers as objects, matched no shape and would
have passed any pin. Our first build, at commit f063a74, ran that version.
We found the fault when its bad case did not fail, fixed it
and saw it fail (``make release-change-cases``, which lays an M2 wire of
another net along every track over each spare's pin, and also asks for
release 1.1 again, which must stop with ``no bit changes``).

After the change the ties drive the 16 bits as below, so that a later
change finds its spares. The tie that a bit left is open again and is that
bit's spare now.

.. list-table::
   :header-rows: 1

   * - bits
     - value
     - tie in use (``u_axi/release_bits[N].u_bit/...``)
     - open spare beside it
   * - 0
     - 0
     - ``spare_low.u_tie`` (TIELO)
     - ``high.u_tie``
   * - 1
     - 1
     - ``spare_high.u_tie`` (TIEHI)
     - ``low.u_tie``
   * - 2 to 7, 9 to 15
     - 0
     - ``low.u_tie`` (TIELO)
     - ``spare_high.u_tie``
   * - 8
     - 1
     - ``high.u_tie`` (TIEHI)
     - ``spare_low.u_tie``

Route
-----

``flow/eco/change_route.tcl`` runs release 1.1's route script unchanged on
the two changed nets and then stops on any router marker that they add.
Release 1.1's script stays as it is, since make stamps it by content and an
edit would rebuild release 1.1. It holds every net within 5 um of the
changed pins as FIXED ordinary wiring in a scratch session, routes the
changed nets there and splices their wiring back.

- The window held 732 nets, 734 with the two changed ones. The detailed
  route ended with 0 violations, and the stage took 233 s.
- The router's check over the changed wiring's extent, (80.77, 9.73) to
  (88.37, 16.51) um, found 0 markers without the new wires and 0 with them.
  No marker was added, so none needed a reading.
- All 21,445 other nets kept their wires exactly, against the changed
  database and against release 1.1's final one, and all 197,720 objects
  equalled the changed database's.
- The new wires use M2 to M4, with VIA12, VIA23 and VIA34. Bit 0's net runs
  from the spare at (82.85, 13.61) um up on M3 and across on M4 to the
  AO22. Bit 1's runs from (86.36, 12.58) um the same way.

The picture ``runs/ising_core_eco2_change.png`` shows the two spares
(green) and the two nets (yellow) over the placement, from
``make eco2-picture``.

Frozen check and goals
----------------------

``signoff/ising_core_eco2.toml`` starts ``[frozen]`` from release 1.1's
final database and keeps ports, pins, pin order, outline, clock tree,
placement and ``base_layers``, and the wiring of M5 to M9 and V4 to V8,
which the change does not use. The frozen check counts only cells with a
connected signal pin, so each spare that takes over a bit counts as added,
and the tie that it leaves as removed. ``make eco2-frozen-check`` holds the
goals against the change record.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - ``--only frozen`` on the first database
     - release build
   * - cells added
     - exactly 2
     - 2
     - 2
   * - cells removed
     - exactly 2
     - 2
     - 2
   * - cells moved, cells resized
     - 0
     - 0, 0
     - 0, 0
   * - nets rerouted
     - exactly 2
     - 2
     - 2

The first run passed all 17 items of ``frozen``: ports, pins, pin order,
outline, clock tree, placement, base layers and each of the ten kept
layers with 0 changes.

Masks
-----

``scripts/compare_gds_layers.py`` (``make eco2-masks``) compares the final
GDS files of releases 1.1 and 1.2 cell by cell and XORs the top's own
shapes and vias layer by layer where they differ. Every cell below the top
and every cell placement is the same in both. Seven layers differ, all
within the allowed list of the change's wiring.

.. list-table::
   :header-rows: 1

   * - layer
     - XOR area (um2)
     - extent (um)
     - what differs
   * - M1
     - 0.000072
     - (82.80, 13.68) to (82.82, 13.68)
     - 4 VIA12 enclosures
   * - V1
     - 0.001296
     - (82.80, 12.60) to (86.38, 15.05)
     - 4 VIA12
   * - M2
     - 0.017568
     - (82.76, 11.72) to (86.39, 15.05)
     - 8 shapes, 12 via enclosures
   * - V2
     - 0.002592
     - (82.76, 11.72) to (86.31, 15.05)
     - 8 VIA23
   * - M3
     - 0.069894
     - (82.76, 11.71) to (86.31, 15.05)
     - 11 shapes, 20 via enclosures
   * - V3
     - 0.005184
     - (82.76, 11.76) to (86.31, 14.95)
     - 12 VIA34
   * - M4
     - 0.107712
     - (82.75, 11.76) to (86.32, 14.95)
     - 6 shapes, 12 via enclosures

Every base layer, V4 to V8 and M5 to M9 are equal. The M1 mask changes only
by the VIA12 landings on the tie pins. The same script on release 1.0
against 1.1 lists 26 layers, base layers among them, as a patch that places
cells must.

Release 1.1's marker
--------------------

Release 1.1's route reported one new Min Width marker, 18 x 3 nm on M3 at
(79.02, 11.98) um on the patch net ``u_axi/_0060_``. ``flow/eco/shapes_at.tcl``
read the net's M3 shapes there in release 1.1's final database.

.. list-table::
   :header-rows: 1

   * - shape
     - box (um)
     - width
   * - wire segment from (79.029, 11.997) to (79.029, 12.537)
     - 79.020 11.988 79.038 12.546
     - 18 nm
   * - VIA23 at (79.029, 11.997), its M3 enclosure
     - 79.020 11.983 79.038 12.011
     - 18 nm
   * - router patch rectangle
     - 79.020 11.980 79.038 11.983
     - 3 nm alone

- The marker's box is exactly the router's patch rectangle. It abuts the
  via enclosure's bottom edge, and the three shapes merge into one
  rectangle 18 nm wide, the M3 minimum width of the technology LEF.
- In the GDS, flattened with the via cells, the merged M3 polygon is one
  box, (79.020, 11.980) to (79.038, 12.551) um. Within 1 um of the marker
  all 102 merged M3 polygons are 18 or 34 nm wide.
- The flow's KLayout deck on a 10 um clip of whole shapes round the marker
  gave 0 M3 width and 0 M3 area markers. The sign-off's own window there
  (column 8, row 1) was drawn by all three runs of release 1.1 and has no
  M3 marker.
- The nearest other M3 wire on the track, ``u_axi/_0063_``, ends 95 nm
  below.

No polygon narrower than the M3 rule is drawn at the marker. Release 1.1's
GDS carries no DRC error there, and release 1.2 leaves ``u_axi/_0060_`` as
it is. The picture ``runs/eco_release_1.1_marker.png`` shows M2, V2 and M3
over a 2 um box with the marker outlined, from
``scripts/layout_clip_picture.py``.

DRC windows
-----------

The sign-off's drc check on this die runs the deck on 305 of 1,521 windows,
a grid of 39 by 39 squares of 9.803 um, and ``--seed`` draws others.
``scripts/drc_windows.py`` finds the square that each drawn window file
covers from the via cuts in it, and lists for each box of interest the
drawn windows that overlap it. ``flow/eco/patch_boxes.tcl`` writes the
boxes, every added or spare cell and every wire segment, via and patch
rectangle of the patch nets.

Release 1.1's three top runs, the sign-off runs of both builds and the
release run, drew the same 305 windows. The patch of release 1.1 touches 9
windows, and 4 of them were never drawn.

.. list-table::
   :header-rows: 1

   * - window (column, row)
     - box (um)
     - release 1.1's runs
     - what lies there
   * - 7, 1
     - 68.62 9.80 78.42 19.61
     - drawn
     - patch wires
   * - 8, 0
     - 78.42 0.00 88.23 9.80
     - drawn
     - patch cells and wires
   * - 8, 1
     - 78.42 9.80 88.23 19.61
     - drawn
     - most of the patch, the marker, all of release 1.2's change
   * - 8, 2 to 8, 4
     - 78.42 19.61 88.23 49.02
     - not drawn
     - only the M3 wire of ``request_write``, (82.80, 11.48) to (82.82, 55.44)
   * - 8, 5
     - 78.42 49.02 88.23 58.82
     - drawn
     - the end of that wire
   * - 9, 0
     - 88.23 0.00 98.03 9.80
     - drawn
     - patch wires
   * - 9, 1
     - 88.23 9.80 98.03 19.61
     - not drawn
     - the gates of ``rdata`` 26, 27 and 29, the spares of bits 7 and 9,
       their wires

Release 1.2's change lies wholly in window (8, 1).

A plain drc run on release 1.2's GDS drew the same 5 of these windows as
release 1.1's runs. We then started runs with other seeds, each with its
own output folder, read each run's draw once its window files were written,
and let the runs go on whose draw held a window not drawn yet. Seeds 1 to 8
were drawn. Seeds 2 and 6 together drew the four missing windows, and the
other six runs were stopped after their draw, as their deck began, and
give no verdict. Every run that went on passed.

.. list-table::
   :header-rows: 1

   * - run (``--only drc``)
     - windows of the patches drawn
     - verdict
     - time
   * - no seed
     - (7, 1), (8, 0), (8, 1), (8, 5), (9, 0)
     - pass, 0 markers, 168,351 stock markers not judged
     - 2,559 s at ``-j 6``
   * - ``--seed 2``
     - (7, 1), (8, 0), (8, 1), (8, 3), (8, 4), (8, 5)
     - pass, 0 markers, 166,635 stock markers not judged
     - 5,224 s at ``-j 2``
   * - ``--seed 6``
     - (7, 1), (8, 0), (8, 1), (8, 2), (9, 1)
     - pass, 0 markers, 169,524 stock markers not judged
     - 5,246 s at ``-j 2``
   * - seeds 1, 3, 4, 5, 7 and 8, stopped after the draw
     - no window beyond those above
     - none, stopped
     - about 8 min each

``scripts/drc_windows.py`` over the three runs gives ``VERDICT PASS: 2279
of 2279 boxes drawn in full ... 9 of the 9 windows they touch drawn in 3
runs`` (``runs/eco_release_1.2_windows.txt``). The boxes are those of
release 1.1's patch and release 1.2's change on release 1.2's final
database. These runs read the GDS of our first build of release 1.2, which
equals the release build's by content digest (``runs/release_1.2.digest``).
``make eco2-drc-seeds`` and ``make eco2-drc-windows`` repeat them in a
build folder.

In the rebuild at commit fa7ce96, ``make signoff-release-1.1`` and ``make
eco-drc-seeds`` ran the plain drc run and seeds 2 and 6 on release 1.1's
own GDS. Each drew the same windows as on release 1.2's GDS, so together
they drew every one of the 9 windows that release 1.1's patch touches,
and each passed with 0 markers (``VERDICT PASS: 2249 of 2249 boxes drawn
in full``, ``runs/eco_release_1.1_windows.txt``). The window verdict reads
only which windows were drawn. Each run's own drc verdict is in its log
and in the table below.

.. list-table::
   :header-rows: 1

   * - run on release 1.1's GDS
     - verdict
     - time
   * - ``make signoff-release-1.1``, whole run
     - ``SIGNOFF PASS ising_core_eco1: 30 passed``, drc 3 of 3, 168,351
       stock markers not judged
     - 2,855 s at ``-j 6``
   * - ``--only drc --seed 2``
     - pass, 0 markers, 166,635 stock markers not judged
     - 3,092 s at ``-j 4``
   * - ``--only drc --seed 6``
     - pass, 0 markers, 169,524 stock markers not judged
     - 3,112 s at ``-j 4``

Loss at the response registers
------------------------------

``flow/eco/trace.tcl`` (``make eco2-trace``) reports the worst setup path
into each response register at SS in functional mode, stage by stage, on
each release's final database and SPEF. We compared the same register in
releases 1.0 and 1.1. ``runs/eco_release_1.1_trace.txt`` holds the paths and
the figures.

.. list-table::
   :header-rows: 1

   * - register
     - slack 1.0 to 1.1 (ps)
     - forcing gate
     - old driver and its net
     - start point moved to ``response_valid``
     - capture clock and setup
   * - ``rdata[1]``, worst in 1.1
     - 293.8 to 235.5
     - +46.1 (AO22x1)
     - +3.9
     - +8.2
     - -0.1
   * - ``rresp[0]``
     - 293.6 to 249.4
     - +35.6 (AND2x2)
     - +1.8
     - +8.2
     - -1.4
   * - ``bresp[0]``
     - 386.8 to 305.6
     - +35.6 (AND2x2)
     - +0.2
     - +49.1
     - -3.5
   * - ``rdata[30]``, worst in 1.0
     - 286.1 to 248.3
     - +33.8 (AND2x2)
     - -2.1
     - +8.2
     - -1.9

- The forcing gates take 34 to 46 ps each at SS, not the 18 ps of the
  budget. Release 1.1's record gave 51 ps as the loss. That compared the
  worst ``rdata`` register of each release, which are different registers.
  Register by register the loss is 48.3 to 58.3 ps at ``rdata[15:0]``, 37.8
  to 45.6 ps at ``rdata[31:16]``, 44.2 and 47.2 ps at ``rresp`` and 81.2 and
  79.1 ps at ``bresp``.
- The patch put five select-gate inputs on ``u_host/response_valid``,
  whose driver is an INVx1. The net went from 4 to 9 loads and from 4.1 to
  15.1 um, and its rise slew from 47.0 to 141.5 ps. The worst path of every
  register now starts there instead of at ``u_host/core_up``. At ``bresp``
  this costs more than the gate.
- No select net lies on a worst path, and no patch net is routed far round.
  The two-pin nets are at most 1.4 times their pins' half perimeter. The
  launch clock is unchanged, and the capture clock arrives 0.2 ps later.

We found no fault, and every register keeps over 235 ps, so release 1.2
changes nothing for it. A larger driver on ``response_valid`` would need a
cell, which a metal-only change cannot add.

Timing before and after
-----------------------

``flow/eco/paths.tcl`` (``make eco2-paths``) read both releases' finals with
the flow SPEF and the functional SDC.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.1
     - release 1.2
   * - worst setup at SS, functional mode
     - +10.3 ps
     - +10.3 ps
   * - ``u_host/cfg_addr[7]`` to ``u_schedule/temperature[1]``, hold at FF
     - +2.2 ps
     - +2.2 ps
   * - worst ``rdata`` setup at SS
     - +235.5 ps
     - +236.0 ps
   * - worst ``rresp`` and ``bresp`` setup at SS
     - +249.4 ps, +305.6 ps
     - +249.5 ps, +305.6 ps
   * - worst hold at the response registers at FF
     - +64.4 ps
     - +64.4 ps

Sign-off of release 1.2's top
-----------------------------

``make signoff`` at commit 098ded9, from a clean checkout and an empty
build folder, took 2 h 40 min (``runs/build_time.rst``). The same target at
commit fa7ce96, on a newly started machine, took 2 h 39 min and gave the
same verdicts and figures, with finals equal to these by content digest.
In the release build:

.. list-table::
   :header-rows: 1

   * - run
     - verdict line
     - time (s)
   * - ``spin_tile`` whole run, ``-j 4 --record``
     - ``SIGNOFF PASS spin_tile: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``
     - 1,516
   * - ``ising_core_eco2`` whole run, ``-j 12 --record``
     - ``SIGNOFF PASS ising_core_eco2: 29 passed; not applicable: lock,
       antenna, rebuilt, faults, record``
     - 1,263
   * - release 1.0 record (``make release-record``)
     - ``RECORD PASS: 14 of 14 files equal the record``
     - not timed
   * - release 1.1 record (``make release-record-1.1``)
     - ``RECORD PASS: 5 of 5 files equal the record``
     - not timed
   * - release 1.1 frozen goals (``make eco-frozen-check``)
     - ``FROZEN CONFIG PASS: 65 cells added, 122 nets routed``
     - not timed
   * - release 1.2 frozen goals (``make eco2-frozen-check``)
     - ``FROZEN GOALS PASS``
     - not timed
   * - masks (``make eco2-masks``)
     - ``VERDICT PASS 7 layers differ`` (M1, M2, V1, V2, M3, V3, M4), all
       within the allowed list
     - 11
   * - own checks on release 1.2's top
     - ``SCAN PASS`` (4 tile chains, 19 top chains), ``FOUR-STATE PASS``,
       ``FLAT TIMING PASS`` at SS and FF in both modes, SLVT share,
       withdrawn macro, IR sum 2.19%
     - 853

In the top's run ``equiv`` (6 of 6) proves the final netlist against the
synthesis of release 1.2's patched RTL, and ``rtl`` (6 of 6) against that
RTL. ``frozen`` passed 17 of 17 items and ``goals`` 11 of 11, with 2 cells
added, 2 removed, none moved or resized and 2 nets rerouted. ``structure``
(7 of 7), ``slack`` (45 of 45), ``drc`` (3 of 3, 0 markers) and ``lvs``
(7 of 7) passed. The bench reads ``0x1004_0102`` at ``CORE_ID``
(``bench``, 8 of 8), and the mutant draw and its survivors are release
1.1's (29 of 30 and 20 of 20 with the extra bench, 96.7% and 95.0% with
the main bench alone). The run's plain drc drew the same windows of the patches as the first
build's plain run, and with seeds 2 and 6 again covers all 9
(``runs/eco_release_1.2_windows.txt``).
``lock`` is not applicable in a clone without the lock beside it. It
passes in the project's checkout (``signoff lock``).

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - scan shift
     - all 19 top chains (1,899 bits on the longest) and all 4 tile
       chains, every bit through
   * - four-state outputs after reset
     - passed
   * - flat timing, func
     - setup +8.9 ps at SS, hold +2.2 ps at FF
   * - flat timing, shift
     - setup +760.5 ps at SS, hold +10.2 ps at FF
   * - SLVT share
     - 0.4% of the top's 20,889 cells (78 SLVT), 0.0% of the tile's
   * - withdrawn macro
     - absent from both syntheses and both final netlists
   * - static IR drop, both levels
     - 2.19% (0.62% tile, 1.57% top)

``make release`` in the same build folder then gave ``SIGNOFF PASS
spin_tile: 28 passed`` and ``SIGNOFF PASS ising_core_eco2: 30 passed``
(``record`` 19 of 19, ``frozen`` 17 of 17, ``goals`` 11 of 11), wrote
every hand-off view and passed the view, standalone SDC and unchanged-file
checks in 55 min (``runs/release_build.rst``, section "Release 1.2").

Open
----

- Release 1.1's sign-off runs before release 1.2 never drew 4 of the
  windows that its patch touches. The seeded runs since have drawn and
  passed them on both GDS files.
- The loss at the response registers stays as release 1.1 left it.
- The free-access check of the spare pins is our estimate. The router's
  pin access in the route stage decides, and it found access.
- ``make signoff-release-1.1`` did not run in the release build. It ran
  in the rebuild at commit fa7ce96 and passed.
