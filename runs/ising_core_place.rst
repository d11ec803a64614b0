Top level through global placement
==================================

We placed ``ising_core`` with its own stages on the synthesized netlist, with
the four tiles as hard blocks described by views of the placed tile. Floorplan,
power grid, scan and placement ran with ``make top-place``. Timing is at SS
with ``constraints/ising_core.flow.sdc``, ideal clocks and placement
parasitics. All figures that cross a tile edge rest on a timing model of a
placed tile without a clock tree, and the SRAMs have a typical view only, so
every figure here is an estimate.

Inputs
------

- Netlist ``build/ising_core/1_synth.v`` with ``spin_tile`` as a black box.
- Tile views written by ``flow/top/tile_views.tcl`` from
  ``build/spin_tile/5_place.odb`` into ``build/spin_tile/views/placed``, one
  OpenROAD session for each corner. The view SDC has the clock alone, without
  a driving cell.
- The tile outline is 138.46 x 166.32 um. The plan's Floorplan section assumed
  121.9 x 146.2 um, and the die grew with it, because the floorplan script
  derives the die from the tile outline.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - result
   * - die, core
     - 382.32 um square, core 378.0 um square (margin 2.16 um)
   * - tiles
     - ``u_tile0`` R0 at (91.37, 2.16), ``u_tile1`` MY at (241.70, 2.16),
       ``u_tile2`` MX at (91.37, 180.36), ``u_tile3`` R180 at (241.70, 180.36)
   * - channels
     - 11.88 um both ways (44 rows)
   * - west strip, north strip
     - 89.2 um and 33.5 um
   * - boundary map, FIFOs
     - MY, flush with the west edge, map flush with the north edge, RX and TX
       FIFOs below it with 4 um gaps
   * - keep-out
     - 30 x 30 um at (352.32, 352.32), placement blockage, M1 to M4
       obstructions, rows stop short of it
   * - pins
     - link ports on M6 beside the FIFOs, other ports on M5 along the south
       edge of the west strip, tile scan chains and ``scan_en`` at the foot of
       the channel between the southern tiles
   * - power grid
     - M1 and M2 rails, M5 straps at 5.4 um, M8 and M9 straps 1.6 um wide at
       21.6 um, stacked vias from M9 to the tiles' M6 pins, M5 straps at
       2.16 um over the SRAMs

``scripts/check_floorplan.py`` passes every check on the placed database
(utilization, keep-out, pin sides, macros, channels, routing layers, chains).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - stage
     - runtime
     - peak memory
     - result
   * - tile views (three corners)
     - 23 s each
     - 0.6 GB
     - LEF and Liberty at SS, TT, FF
   * - ``2_floorplan``
     - 6 s
     - 0.25 GB
     - 7,000 sites by 1,400 rows, 240 pins
   * - ``3_pdn``
     - 204 s
     - 1.6 GB
     - ``check_power_grid`` clean on VDD and VSS
   * - ``4_scan``
     - 11 s
     - 0.3 GB
     - 2,593 flops swapped, chains of 2,264, 161 and 168 flops
   * - ``5_place``
     - 215 s
     - 0.75 GB
     - legal, ``check_placement`` clean

Timing at SS
------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 18 16 20

   * - clock
     - period
     - WNS
     - TNS
     - failing endpoints
     - target WNS
   * - ``core_clk``
     - 1.0 ns
     - -157.6 ps
     - -2,962.8 ps
     - 32
     - -50 ps
   * - ``axi_clk``
     - 2.0 ns
     - +154.8 ps
     - 0
     - 0
     - -100 ps
   * - ``link_clk``
     - 1.6 ns
     - +376.3 ps
     - 0
     - 0
     - -80 ps

Cells, taps and macros take 68.9% of the core (68.7% without the taps), and
the standard cells take 5.4% of the area outside the macros. ``core_clk`` missed the target in this run. All
32 failing endpoints fall into three groups.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - path
     - worst
     - endpoints
     - RTL stage
   * - ``u_arbiter/upd_row[7]`` to ``u_energy/running_energy[*]``
     - -157.6 ps
     - 25
     - Energy accumulation in ``energy_tracker``. The update output register
       selects one of four held 20-bit energy changes by the flip's tile, and
       a 32-bit add follows in the same cycle. The select is driven from the
       channel crossing, the adder sits in the west cluster.
   * - ``u_reset/tile_reset_n`` to ``u_tileN/core_rst_n``
     - -62.0 ps
     - 4
     - Tile reset register in ``reset_control``. The tile view asks for
       632 ps of setup on ``core_rst_n``, its own reset fan-out, which leaves
       338 ps for the wire from the west strip to the tile pins.
   * - ``u_arbiter/cand_valid_held[*]`` to ``u_link/u_lookup/reserved[*]``
     - -8.8 ps
     - 3
     - Correction drain. The arbiter's slot decision from the candidate input
       registers reaches the queue pop in ``spin_state``, the correction
       queue and the RX lookup's reservation count in one cycle, across the
       die from the crossing to the link adapter.

The energy path is off the flip loop, so one more register stage there costs
no throughput. The flow repairs neither path at this stage, since placement
runs ``repair_design`` only.

Runs
----

The tile and the top netlist changed during the session, so only the last run
has consistent inputs.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 10 24

   * - run
     - WNS
     - TNS
     - failing
     - note
   * - first tile view (135.5 x 162 um)
     - -719.4 ps
     - -7,374.5 ps
     - 62
     - ``scan_en`` into the tiles, 1,228 ps of setup in the view
   * - netlist with a 21-bit ``cand_delta``, tile with 20
     - -236.1 ps
     - -57,983.7 ps
     - 535
     - not valid, ``cand_delta`` left open
   * - consistent inputs, link pins on M4 below the FIFOs
     - -242.2 ps
     - -5,219.6 ps
     - 37
     - energy path
   * - same with ``scan_en`` in the west strip
     - -172.1 ps
     - -4,725.5 ps
     - 119
     - ``scan_en`` paths fail by up to 17 ps
   * - consistent inputs, link pins on M6 beside the FIFOs
     - -157.6 ps
     - -2,962.8 ps
     - 32
     - this record

The energy path moved between -158 and -242 ps across runs with the same
logic, which is placement spread and not the effect of the pin changes. After
the second run the floorplan stage fails when a tile pin is left open.

Fix and rerun
-------------

The two large misses were fixed in the RTL, and the placement stage gained a
setup repair after legalization, as the tile's has.

- ``energy_tracker`` registers the selected energy change before the 32-bit
  add. The running energy and the capture strobe move one cycle later, which
  is off the flip loop and still ahead of the next flip.
- ``reset_control`` drives the tiles' reset from a second register, which the
  placer puts at the channel crossing beside the tiles' reset pins.

.. list-table::
   :header-rows: 1
   :widths: 38 14 14 10 24

   * - run
     - WNS
     - TNS
     - failing
     - note
   * - before the fixes (above)
     - -157.6 ps
     - -2,962.8 ps
     - 32
     - energy path, tile reset
   * - energy select registered, second tile reset stage, ``repair_timing``
     - -0.1 ps
     - -0.1 ps
     - 1
     - tile reset into ``u_tile3``

``axi_clk`` and ``link_clk`` pass at +301.4 ps and +377.9 ps. The one failing
endpoint is the tiles' reset pin, whose view asks for 627 ps of setup because
the reset reaches every flop of the tile unregistered. A reset input register
in the tile would give that tree a cycle of its own.

Tool lines
----------

::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 382.320 382.320 ) um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO FLW-0013] chain 0 (core_clk): 2264 flops, ends on u_host/response_valid$_SDFF_PN0_
   [INFO RSZ-0038] Inserted 776 buffers in 260 nets.
   [INFO GPL-1001] Global placement finished at iteration 394
   Design area 98494 um^2 69% utilization.
   [INFO FLW-0021] core_clk setup at SS: WNS -157.6 ps, TNS -2962.8 ps, 32 failing endpoints

Not done
--------

- Hold is not judged before the clock tree.
- An IR estimate at SS with default activity gave 2.1% on VDD and 1.8% on
  VSS, without the tiles' current, since their views carry no power. It is
  not part of the flow (PSM took almost five minutes), and M8 and M9 need
  ``set_layer_rc`` (8.4e-3 and 8.9e-3) in the session that runs it.
- ``signoff run --early`` was not run on the placed top.
- The schedule, host access and spin state logic settled at the height of the
  FIFOs rather than in the south of the west strip. Only the AXI slave sits by
  the AXI pins.
