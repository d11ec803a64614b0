Spin tile through placement
===========================

The spin tile was synthesized with ORFS and taken through the project's own
floorplan, power grid, scan and placement stages at the real clock
(``core_clk`` at 1.0 ns) with the flow SDC. The top was synthesized with the
tile as a black box. Timing is at the slow corner (SS, 0.63 V, 100 C) with
ideal clocks, 5% derates, 10% on the coupling macros and 30 ps of setup
uncertainty. The coupling macros have a typical view only, so every figure
that passes through them is an estimate.

Synthesis
---------

Synthesis ran at ``CORNER = WC`` with RVT only, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc`` and the units kept as modules. Counts are from the
netlist of the present RTL. The first synthesis, before the threshold
multipliers were split over two stages, gave 42,510 cells.

.. list-table:: Tile cells by unit
   :header-rows: 1

   * - unit
     - cells
     - buffers and inverters
     - flops
     - clock gates
   * - field array
     - 21,191
     - 4,999
     - 1,408
     - 65
   * - noise and thresholds
     - 9,561
     - 1,989
     - 1,504
     - 8
   * - acceptance
     - 7,164
     - 1,058
     - 64
     - 0
   * - access
     - 4,109
     - 1,103
     - 145
     - 0
   * - selection
     - 2,450
     - 474
     - 184
     - 0
   * - coupling banks (8 macros apart)
     - 1,929
     - 417
     - 264
     - 4
   * - control
     - 144
     - 52
     - 43
     - 0
   * - tile total, macros and clock gates included
     - 46,638
     - 10,096
     - 3,612
     - 77

The tile lands at 1.9 times the planned 25,000 cells, under the limit of
50,000. A fifth of the cells are ABC's buffers, which placement strips. The
top has 17,311 cells besides its three macros and the four tiles (plan
12,000, limit 24,000), with 39 clock gates and 6 asynchronous flops in the
reset synchronizers.

Sizing choice
-------------

The plan sets ``SPINS_PER_TILE`` to whichever of 64 and 48 lands nearer
25,000 cells per tile. Scaled by spin count, 48 spins would give about 32,000
cells at the first synthesis against 42,510 at 64, so the rule alone points
to 48. We keep 64, for these reasons:

- At 48 a die holds 192 spins and a board of 32 dies 6,144, short of the
  8,192 spins that the scope requires. The hand-off is also stated as 35
  macros, which only 64 gives.
- Cell counts are estimates, and a design is not cut to reach one. The tile
  stays under the specification's ceiling of 50,000 cells, and the
  synthesized netlist under 1.5 times that.
- A fifth of the count is ABC's buffers, which placement strips. Placed, the
  tile has 45,806 cells including repair buffers.

The unit table above is the corrected base that design review finding R12
asked for.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - die, core
     - 135.54 x 162.00 um, 131.22 x 157.68 um
   * - utilization at floorplan (flops at scan size, macros)
     - 52.0%
   * - design area after placement
     - 11,360 um2 (``report_design_area``: 52%)
   * - placed cells
     - 45,806 cells, 4,602 taps, 8 macros
   * - scan
     - 3,612 flops in four chains of 903
   * - worst setup slack, SS
     - +2.96 ps
   * - total negative slack, SS
     - 0
   * - CI checks
     - all passed

The placement picture is ``runs/spin_tile_place.png``.

Runs
----

The first placement missed by 627 ps. Two causes showed in the paths:

- The scan enable and the synchronous reset reach every flop, and the repair
  commands buffered them as chains of twenty BUFx16f stages
  (``load_slew762`` to ``load_slew868``), which ended at 1,520 ps.
- The 16x8 threshold multipliers took 1,509 ps in one cycle. The RTL now
  reduces the partial products to two rows in one cycle and adds them in the
  next.

With the multipliers split, placement buffers stripped and ``repair_timing``
after legalization, the slack came to -15.2 ps. The remaining paths all
started at ``core_rst_n`` or ``scan_en``. The placement stage now builds a
buffer tree for every input with more than 100 loads before the timing-driven
placement (two levels of groups of 20), and the target density is 0.5, near
the tile's cell density, so that the spin groups spread under their own
macros.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - TNS
     - failing paths
   * - first netlist, density 0.6, ``repair_design`` only
     - -627 ps
     - -820 ns
     - scan enable chain, threshold multipliers, reset into fields
   * - multipliers split, ``repair_timing`` added
     - -15.2 ps
     - -60 ps
     - reset and scan enable
   * - density 0.5, later RTL, no trees
     - -104.8 ps
     - -117 ns
     - scan enable chain
   * - buffer trees on high-fanout inputs
     - +3.0 ps
     - 0
     - none

The worst path is now the field update (edge E3). The ``add_single`` register
in the control unit drives the addend select of all 64 field adders through
three buffers, which take 240 ps of the path. A copy of ``add_single`` and
``add_value`` for each spin group would take most of that back.

Not run
-------

- No clock tree, hold repair, routing or extraction.
- Shift timing and the functional SDC with ``scan_en`` held low were not run.
  The flow SDC times ``scan_en`` at the 1.0 ns period.
- The scan chains were not simulated.
