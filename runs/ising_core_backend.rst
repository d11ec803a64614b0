Top level from placement to GDS
===============================

We took ``ising_core`` from its placed database through the project's own
clock tree, route, threshold swap and finish stages to GDS, with the four
tiles as hard blocks described by the routed tile's views
(``build/spin_tile/views``). This record keeps every pass in order. The
current one is the last section, "Shared clock trunk", which reached GDS and
has a whole sign-off run. Setup is timed at the slow corner (SS, 0.63 V,
100 C) and hold at the fast corner (FF), with both corners loaded for
repair, the flow SDC, 5% derates and 10% on the memories. The memories
have a typical view only, so every figure below is an estimate. The stage
table just below predates the last section, which gives its own.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - database
     - run time
   * - floorplan to placement, routed tile views
     - ``top-place``
     - ``5_place.odb``
     - 6 s, 173 s, 12 s, 211 s (-59.2 ps on ``core_clk``, ideal clocks)
   * - clock trees and repair
     - ``top-cts``
     - ``6_cts.odb``
     - 529 s
   * - global route, repair, fill, detailed route
     - ``top-route``
     - ``7_route.odb``
     - 694 s to the stop at global route
   * - extraction, reports, GDS
     - ``top-finish``
     - ``final.odb``, ``final.gds``
     - not run

Clock trees
-----------

``core_clk`` reaches the top's registers, three memory clock pins and the
four tiles. Each tile runs its own tree behind its clock pin, so the top's
registers must be clocked that much after the tile pins to meet the tiles'
registers (design review, R11). ``axi_clk`` must then follow ``core_clk`` at
the AXI slave (design review, R10).

The tree is built in four steps.

- The memory and tile clock pins are taken off their nets, and the tree
  builder runs on what is left, with BUFx12f buffers and the clock wire
  estimate set to M5's resistance.
- The memory clock pins go back on the leaf net of their clock with the
  nearest flop. The map's clock pin lies at its north end, 182 um from any
  flop, so its spur gets a buffer, which moves up the tree while that makes
  the map's clock earlier.
- The tiles get a trunk of their own from the ``core_clk`` port, which now
  sits at the foot of the channel between the southern tiles: a buffer at
  the port, one at the array centre and one beside each tile pin.
- Buffers at the root of the register tree would bring the registers to
  the tile pin arrival plus the tile's tree latency, taken midway between
  the fastest and the slowest register in the tile's slow view. Buffers at
  the ``axi_clk`` root bring its mean latency to ``core_clk``'s at the 57
  core registers that exchange data with the AXI slave.

.. list-table:: Clock latency after repair (placement parasitics)
   :header-rows: 1

   * - item
     - SS
     - FF
   * - ``core_clk`` at the tile pins
     - 239 ps
     - 128 ps
   * - tile's own tree, routed view (fastest to slowest register)
     - 236 to 374 ps
     - not used
   * - tile's mean clock arrival, its own views run
     - 281 ps
     - 162 ps
   * - ``core_clk`` mean at the top's registers
     - 536 ps
     - 335 ps
   * - ``core_clk`` at the AXI slave's core registers
     - 549 ps
     - 294 ps
   * - ``axi_clk`` mean at its registers (18 delay buffers)
     - 569 ps
     - 247 ps
   * - skew ``axi_clk`` minus ``core_clk`` at the AXI slave
     - +20.5 ps
     - -46.8 ps
   * - ``link_clk`` mean (west strip tree)
     - 133 ps
     - 70 ps

The two clocks at the AXI slave are balanced at SS. At FF the chain of 18
BUFx2 at the ``axi_clk`` root speeds up more than the ``core_clk`` tree, so
``axi_clk`` arrives 47 ps early there. The registers of ``core_clk`` sit at
536 ps against 239 + 281 = 520 ps for the tiles' registers at SS, so the
top is about 16 ps late on the tile edges.

Tool lines::

   [INFO FLW-0049] u_link/u_boundary_map/u_macro/clk 8 levels up, clocked at 600.1 ps against 551.4 ps, slow corner
   [INFO FLW-0048] core_clk registers 575.6 ps against tile pins 239.6 ps and tile tree 305.1 ps, slow corner
   [INFO FLW-0043] 0 delay buffers at the core_clk register root
   [INFO FLW-0043] 18 delay buffers at the axi_clk root
   [INFO FLW-0045] AXI slave at slow: core_clk 548.8 ps, axi_clk 569.4 ps, skew 20.5 ps
   [INFO FLW-0045] AXI slave at fast: core_clk 294.2 ps, axi_clk 247.4 ps, skew -46.8 ps

Runs that decided the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trees were built while the tile was still being routed, first on
the placed tile's views and then on views that we wrote for trial from the
tile's clock tree database. Neither set is part of the flow.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - run
     - ``core_clk`` latency, SS
     - finding
   * - stock tree, placed tile views
     - about 2,100 ps
     - The placed tile has no tree, so its view puts 775 fF on the clock
       pin. The builder clustered the four tiles under one buffer and
       inserted 380 delay buffers to balance the rest against them.
   * - stock tree, trial views of the tile's tree
     - 790 to 840 ps
     - The builder mixes the tiles with the 39 clock gates in one macro
       tree, reaches the tile pins at 387 to 444 ps and balances the
       registers to the tile's slowest register (434 ps), not its mean.
       Moving the ``core_clk`` port to the channel foot made it worse.
   * - tiles on their own trunk, trial views
     - 590 ps
     - The map's spur clocked it 165 ps late, which hold repair could not
       mend on its write data. The spur's buffer now moves up the tree.
   * - same, routed views (first)
     - 536 ps
     - Two buffers fed all four tile pins, with 290 ps of slew at the pins.
       A buffer beside each pin took it away.
   * - same, routed views, buffer at each tile pin
     - 536 ps
     - this record

Timing after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Clock tree stage (placement parasitics)
   :header-rows: 1

   * - item
     - before repair
     - after repair
   * - ``core_clk`` setup WNS, SS
     - -123.5 ps
     - -96.5 ps
   * - ``core_clk`` setup TNS, SS
     - -27,663 ps
     - -710 ps (28 endpoints)
   * - hold WNS, FF
     - -79.4 ps
     - +14.7 ps
   * - hold WNS, SS
     - -31.2 ps
     - +36.0 ps
   * - hold buffers
     -
     - 1,591
   * - design area (tiles included)
     - 98,502 um2
     - 98,730 um2

Hold is repaired with 15 ps to spare at both corners. The remaining setup
misses on ``core_clk`` fall into three groups.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - path
     - worst
     - cause
   * - ``u_tileN`` to ``scan_out[3..18]``
     - -96.5 ps
     - The tile's view gives 666 ps from its clock pin to ``scan_out``,
       and the top needs three buffers over 170 um from the array centre
       to the ports at the channel foot, against 500 ps outside.
   * - ``u_arbiter/cand_valid_held[3]`` to ``u_link/u_lookup/reserved[*]``
     - -68.1 ps
     - the correction drain across the die (placement record)
   * - ``u_reset/tile_reset_n``, ``scan_en``, ``scan_in`` to the tiles
     - -20.2 ps
     - the tile's reset and scan enable fan out unregistered inside it

Outside the clock groups, the flow SDC bounds ``scan_en`` into the
``link_clk`` registers to 1,000 ps, ignoring latency, but counts the input
from ``core_clk``'s mean arrival (536 ps). The ``scan_en`` net, buffered by
``repair_design`` from the channel foot, takes longer than the rest, and
these paths miss by up to 143 ps. Sign-off holds ``scan_en`` by case
analysis in both modes, so only the flow sees them.

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7, with M1 left to the cells'
pins. The tiles' abstracts block M1 to M6, so only M7 crosses them. Global
routing adjusts M2 by 0.5, M3 by 0.35 and M4 to M7 by 0.15. It found no
overflow, and only 4% of the resources are used.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              971647         69341            7.14%             0 /  0 /  0
   M3             1519467        130869            8.61%             0 /  0 /  0
   M7             1204565           499            0.04%             0 /  0 /  0
   Total          7992023        319912            4.00%             0 /  0 /  0

.. list-table:: Global route (global routing parasitics)
   :header-rows: 1

   * - item
     - before repair
     - after repair
   * - ``core_clk`` setup WNS, SS
     - -102.2 ps
     - -102.2 ps
   * - ``core_clk`` setup TNS, SS
     - -2,425 ps (86 endpoints)
     - -2,393 ps (80 endpoints)
   * - ``axi_clk``, ``link_clk`` setup WNS, SS
     - +113.1 ps, +372.9 ps
     - same
   * - hold WNS, FF
     - -58.5 ps (262 endpoints)
     - +10.0 ps
   * - hold buffers
     -
     - 1,182

Setup repair at global route ran for over 15 minutes on the ``scan_en``
paths into ``link_clk`` without gain (WNS stayed at -206 ps), in two runs,
the second with ``-max_iterations 300``, which did not stop it. We stopped
both and left setup repair out of this stage. The stage then
checks the register paths before detailed routing and stopped::

   [INFO FLW-0051] worst register path at global route: -102.2 ps
   [ERROR FLW-0050] register paths miss setup by 102.2 ps at global route

With placement parasitics after the tree the worst register paths were
the correction drain (``u_arbiter/cand_valid_held[3]`` to
``u_link/u_lookup/reserved[3]``, -68.1 ps) and the tile reset register to
the tiles' ``core_rst_n`` (-19.2 ps). The correction drain runs from the
channel crossing to the link adapter in the west strip in one cycle, and it
grows worse with every stage (-8.8 ps at placement in the placement
record). It needs a register stage or the drain logic placed with the
arbiter, which is an RTL change.

Not done
--------

- Detailed routing, fill, extraction, the final netlist, DEF, SPEF, GDS
  and the layout picture. ``flow/top/finish.tcl`` and the ``top-finish``
  GDS rule are written but have not run.
- Sign-off of the top. The tile's sign-off had not written its report, and
  there is no GDS to check.
- The ``scan_en`` bound into ``link_clk`` in the flow SDC. It counts the
  input from ``core_clk``'s mean arrival (536 ps at SS) and then allows
  1,000 ps ignoring latency, which leaves about 400 ps for a net that
  ``repair_design`` buffers as a chain of nine stages from the channel
  foot. A buffer tree for ``scan_en`` in placement, as the tile has, would
  shorten it, and the bound itself should be reviewed in the constraints.
- The tile chains' scan outputs miss their 500 ps budget by up to 96 ps,
  because the tile's view gives 666 ps from its clock pin to ``scan_out``.
  Sign-off's functional mode times these ports too.
- The top's registers sit 16 ps (mean) to 55 ps (midway figure) after the
  tiles' registers at SS. Only flat timing shows whether the tile edges
  hold.
- At FF, ``axi_clk`` reaches the AXI slave 47 ps before ``core_clk``. A
  delay chain of larger cells would track the tree better across corners.

Second pass, frozen RTL
-----------------------

We took the top through the same stages again on the RTL of the second
plan review and on the views of the tile after its threshold swap
(``build/spin_tile/views``). Three changes came from the first pass.

- The RX lookup releases a drained queue entry one cycle late, so the
  correction drain decision no longer reaches the reservation count across
  the die. The pipeline model carries the late release and still passes.
- The sweep takes the update bus without waiting for the slot decision,
  which was a false path from the candidate registers to the sweep word.
- The core scan chains' ports get 350 ps outside instead of 500, and the
  flow bounds ``scan_en`` at three core periods (constraints note). Timed at
  one period, 1,865 SE endpoints failed after the tree and repair ran for
  over 20 minutes without gain, so we stopped that run.

.. list-table:: Second pass, slow corner setup and fast corner hold
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
   * - placement, ideal clocks
     - +14.4 ps
     - 0
     - not run
   * - clock tree, before repair
     - -85.8 ps
     - -2,606 ps (55 endpoints)
     - -94.1 ps
   * - clock tree, after repair (2,114 hold buffers)
     - +0.3 ps
     - 0
     - +14.8 ps
   * - global route, after hold repair (913 hold buffers)
     - -64.9 ps
     - -807 ps (43 endpoints)
     - +9.9 ps

At the AXI slave ``axi_clk`` arrives 12.7 ps after ``core_clk`` at SS and
42.4 ps before it at FF. The register tree sits at 575 ps against the tile
pins at 239 ps plus the tile's tree of 305 ps at SS::

   [INFO FLW-0048] core_clk registers 575.2 ps against tile pins 239.0 ps and tile tree 305.3 ps, slow corner
   [INFO FLW-0045] AXI slave at slow: core_clk 537.3 ps, axi_clk 550.0 ps, skew 12.7 ps
   [INFO FLW-0045] AXI slave at fast: core_clk 280.9 ps, axi_clk 238.5 ps, skew -42.4 ps

Global routing found no overflow and used 4.1% of the resources. The
stage's own check passed, so detailed routing ran::

   [INFO FLW-0051] worst register path at global route: -64.9 ps

Detailed routing on 8 threads converged in five passes (6,614, 866, 630,
21 and 0 violations), with no antenna violation. The route stage took
5,324 s, most of it in the first three passes.

Extracted, the slow corner read -103.6 ps (TNS -239 ps) on the tiles'
``scan_out`` paths to the top's ports. The register paths had met. The
threshold swap stage (``flow/top/vt_swap.tcl``, the same
``flow/common/threshold_swap.tcl`` as the tile's) swapped 96 cells on those
paths to SLVT in one round, with no new wire::

   round 1: 94 cells to SLVT
   round 2: 0 cells to SLVT
   cells swapped: 96
   slow setup: worst slack -0.03 ps, total negative slack -0.0 ps

The first attempt crashed in ``dbInst::swapMaster`` because the top's
database held no SLVT abstracts. The stage now reads that LEF first.

.. list-table:: Top after routing, extracted, flow SDC
   :header-rows: 1

   * - item
     - ``7_route.odb``
     - ``8_vt.odb`` (final)
   * - ``core_clk`` setup WNS, SS
     - -103.6 ps
     - -0.03 ps (1 endpoint, a tile's ``scan_out`` port path)
   * - setup TNS, SS
     - -239 ps
     - -0.0 ps
   * - hold WNS, FF
     - +2.6 ps
     - +2.6 ps
   * - ``axi_clk``, ``link_clk`` setup WNS, SS
     - not recorded
     - +302.0 ps, +354.1 ps
   * - slew misses
     - not recorded
     - 1 pin, 321.3 ps against 320 ps (``u_host/_3160_/B``)
   * - DRC (router), antennas
     - 0, 0
     - 0 (no wire changed)
   * - design area (tiles included)
     - 98,997 um2
     - 98,997 um2

.. image:: ising_core_final.png
   :width: 480

Sign-off and own checks
-----------------------

``signoff run signoff/ising_core.toml --record`` on ``8_vt.odb`` and its GDS,
with the routed tile's views and GDS, on 10 jobs. Checks that had reported
when this record was written:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup and hold met in func at SS and FF. Reset removal in shift
       misses by 92.6 ps (SS), 67.6 ps (TT) and 51.3 ps (FF) on ``axi_rst_n``
       into its synchronizer, where ``test_mode`` drives the pin as data.
       The flow times no shift mode, so no hold buffer went there.
   * - electrical
     - one pin at 321.3 ps against 320 ps (``u_host/_3160_/B``)
   * - clocks
     - port skew 61.9 ps at ``u_host/core_idle`` (1 of 4 port registers) and
       clock-pin slew 90.7 ps at TT on 2 pins
   * - structure
     - 10 unread AXI inputs (address bits 1 to 0, protection bits). They are
       now listed under ``[[allow]]``, and a run of structure alone passed
   * - ir
     - VDD drops 2.083% (14.6 mV) at the TX FIFO macro in the west strip,
       against 2.0%. Each tile counts with its own run's 48.2 mW
   * - power, lock, size, placement, design, equiv, crossings, parasitics,
       grid, corners, bench, constrained, exceptions, sdc, gatesim,
       coverage, macros, rtl, routing, lvs, mutants
     - passed
   * - drc, levels, record
     - not finished when this record was written (DRC at 33 of 305
       windows after 12 minutes)

The project's own checks on the final netlists:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, ``make scan-shift-top``
     - SCAN PASS, all 19 chains (3 own, 16 through the tiles), 171 s
   * - scan shift, ``make scan-shift-tile``
     - SCAN PASS, all 4 chains
   * - SLVT share
     - 0.0% tile (16 of 48,032 cells), 0.5% top (96 of 21,077)
   * - withdrawn macro
     - no netlist names ``fakeram_256x128``
   * - flat timing, ``make flat-timing``
     - Func at SS passes: setup +4.2 ps (tile edges +11.0 ps), hold
       +31.0 ps. The other three runs fail. Func at FF: setup +33.8 ps,
       hold -3.3 ps on 45 endpoints, tile edges +69.1 ps. Shift at FF: hold
       -10.2 ps on 51 endpoints. Shift at SS: hold -7.3 ps on 2 endpoints
       and a setup figure of -1.3e36 ps that we have not explained. These
       three runs also report "clocks are ideal", although the netlists
       have their trees and the script propagates the clocks, and the func
       FF run reports 16 combinational loops from ``check_setup``. Every run
       reports 76 drivers without parasitics (unloaded outputs)

Rebuild on the changed flow
---------------------------

We took the top from its RTL again on an empty build folder and on the
rebuilt tile's views, with four flow changes from the previous run's
misses.

- The M8 and M9 mesh has a 10.8 um pitch in place of 21.6 um, for the
  2.083% drop at the TX FIFO. The grid stage now takes 185 s.
- The flow SDC gives each reset pin an input delay of 0 on its clock in
  place of the hold false path, so that hold repair sees removal at the
  synchronizers, which missed by 92.6 ps in shift. A timing report on the
  placed top lists the six ``first_stage`` and ``second_stage`` RESETN pins
  in the asynchronous group (-9.9 ps with ideal clocks).
- After the trees, early port registers get a delay buffer on their own leaf
  (``trim_port_skew``) and slow register clock pins a buffer beside them
  (``mend_clock_slew``), both in ``flow/common/clock_trim.tcl``. Five
  ``core_clk`` port registers got delay buffers, which left them from -33.6
  to -19.2 ps of the mean, and three leaf nets got a buffer.
- ``repair_design`` at global route keeps a 10% margin on slew and
  capacitance.

.. list-table:: Rebuild, slow corner setup and fast corner hold
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - note
   * - clock tree, before repair
     - -86.5 ps
     - -75.2 ps
     - 40 failing setup endpoints
   * - clock tree, after repair
     - -13.4 ps
     - +14.5 ps
     - 8 endpoints in ``u_schedule`` left, 1,532 s
   * - global route, hold repair only
     - -94.5 ps
     - +8.7 ps
     - stopped by the stage's 75 ps gate
   * - global route, setup repair after ``pin_access``
     -
     -
     - stopped by ``DRT-9419`` on an instance that repair had changed,
       with and without ``-skip_buffer_removal``
   * - global route without ``pin_access``, setup repair
     - -100.3 ps before repair, -282.6 ps after ten passes
     -
     - stopped by hand after 15 minutes, not converging

The worst paths at global route run from the tiles' reset register
(``u_reset/tile_reset_n``) to the four tiles' ``core_rst_n`` pins (-94.5 to
-70.1 ps),
then into ``u_schedule``'s step temperature and trial count (-52.7 ps and
less). With placement parasitics the reset paths read -8 ps. Global route
also turned +14.5 ps of hold into -48.8 ps on 226 endpoints, which took 914
hold buffers.

The worst path at global route, in full:

.. code-block:: text

   Startpoint: u_reset/tile_reset_n$_DFF_P_ (clocked by core_clk)
   Endpoint: u_tile3 (clocked by core_clk)
     45.58   21.55   21.55 ^ core_clk (in)
     26.28   44.58   66.12 ^ wire5272/Y (BUFx16f_ASAP7_75t_R)
     43.75  214.91  281.03 ^ wire5271/Y (BUFx24_ASAP7_75t_R)
     ...                     three delay buffers and the register tree
     21.96    0.78  612.88 ^ u_reset/tile_reset_n$_DFF_P_/CLK
     47.07   26.01  723.78 v u_reset/_2_/Y (INVx8_ASAP7_75t_R)
     26.81  149.23  873.01 v place4751/Y (BUFx16f_ASAP7_75t_R)
     33.48   70.89  943.91 v rebuffer5309/Y (BUFx12f_ASAP7_75t_R)
     40.28    8.11  952.02 v u_tile3/core_rst_n (spin_tile)
   capture: u_tile3/core_clk at 213.5 ps through the tile trunk, library setup 325.9 ps
                             -94.49   slack (VIOLATED)

The register tree hangs below two buffers that the tree builder's
``-repair_clock_nets`` put on the long ``core_clk`` net from the port. The
second one drives a long wire: 148 ps with placement parasitics at the tree
stage and 215 ps at global route, where the wire has to go round the tiles,
which block M1 to M6. The tiles' trunk has its own buffers from the port
and does not share that wire, so every register of the top moved about
70 ps later against the tiles between the two stages. That cost setup on
the paths into the tiles and hold on the paths out of them. The fix belongs
to the trees: lay the register tree's root along the channel as the tiles'
trunk is laid, or balance the two again on global-route parasitics, and
judge it at global route.

Measured on the global-route parasitics, the top's registers sit at a
mean of 663.0 ps at SS, against 551.0 ps for the tiles' registers (the tile
pin at 245.4 ps plus the view's 305.6 ps midway latency), so the balance
that the tree stage set is 112 ps off by global route. We tried to restore
it there with delay buffers ahead of the tiles' trunk, on a copy of the
globally routed database. ``insert_buffer`` followed by a global-route
estimate stopped OpenROAD with a floating-point exception (signal 8), both
as it was and inside ``global_route -start_incremental`` and
``-end_incremental``, so the balance has to be set in the tree stage, with
an estimate of the root wire that holds at global route.

Setup repair at global route could not serve. With ``pin_access`` loaded,
it stopped on ``DRT-9419`` (an instance that the router's pin access no
longer found after repair changed it), with and without
``-skip_buffer_removal``. Without ``pin_access`` it read -282.6 ps after
ten passes in 15 minutes, and we stopped it. The route stage is back to
hold repair only, and the top was not taken further in this rebuild.

Shared clock trunk
------------------

We changed the tree stage so that the register and gate trees of
``core_clk`` hang on the tiles' trunk, and took the top from its placed
database to GDS again on the same tile views (commit 88bd9c5).

- The repeaters that ``-repair_clock_nets`` had put on the root wire across
  tile 0 are removed. The gate tree's root buffer and the register tree's
  first delay buffer then take ``core_clk`` from the array centre. The
  register tree's buffer, which lay 80 um south of the channel, is moved
  onto it.
- A repeater every 50 um runs west along the channel from the centre to
  those two root loads. A branch buffer at the centre feeds the four tile
  buffers, so that delay on either branch leaves the other alone.
- Delay buffers go on whichever branch is early. The registers read 25 ps
  later against the tiles at global route than in the tree stage, in the
  trial run below, so the tiles are set 25 ps after the registers.

Every wire on the way to the registers now runs in a channel or in the west
strip, with no tile to go round, and the registers share the wire up the
channel with the tiles.

.. list-table:: ``core_clk`` mean arrival at SS, top's registers against the tiles' registers
   :header-rows: 1

   * - run
     - tree stage
     - global route
     - hold buffers at global route
   * - root from the port, own trunk for the tiles (rebuild above)
     - balanced
     - 663.0 ps against 551.0 ps
     - 914
   * - shared trunk, one BUFx2 ahead of the four tile buffers (trial)
     - 596.5 ps against 665.3 ps
     - 630.0 ps against 673.7 ps
     - not run
   * - shared trunk, tile branch buffer, 2 delay buffers on it
     - 596.2 ps against 615.9 ps
     - 631.7 ps against 625.1 ps
     - 21

In the trial, one BUFx2 driving the four tile buffers put the tile pins
130 ps later, and took their load off the centre net, which made the
registers 26 ps earlier. Between the two stages the registers moved 33.5 ps
and the tiles 8.4 ps, which gave the 25 ps allowance. The trial ran from
copies of the stage scripts in a scratch folder and is not part of the flow.

In the trial's tree stage the top's own registers spread from 549 to 719 ps
at SS (10% and 90% at 564 and 645 ps). We have not traced the late tail.

Tool lines of the tree stage and of global route::

   [INFO FLW-0052] wire5272 removed from the core_clk root
   [INFO FLW-0052] wire5271 removed from the core_clk root
   [INFO FLW-0053] delaybuf_8_core_clk moved onto the channel at x 90.4 um
   [INFO FLW-0049] u_link/u_boundary_map/u_macro/clk 10 levels up, clocked at 570.2 ps against 556.8 ps, slow corner
   [INFO FLW-0048] core_clk registers 598.8 ps against the tiles' registers 557.7 ps, slow corner
   [INFO FLW-0043] 2 delay buffers on the tiles' branch
   [INFO FLW-0043] 21 delay buffers at the axi_clk root
   [INFO FLW-0045] AXI slave at slow: core_clk 626.7 ps, axi_clk 643.2 ps, skew 16.5 ps
   [INFO FLW-0045] AXI slave at fast: core_clk 335.9 ps, axi_clk 279.8 ps, skew -56.1 ps
   [INFO FLW-0055] core_clk registers at 631.7 ps against the tiles' registers at 625.1 ps, slow corner

The clock trim after the trees found no early port register and one late
one, whose leaf buffer it drove from one level up (``clkbuf_3_5_0``). That
left the ``core_clk`` port registers from 19.8 to 23.6 ps of the mean. It
also buffered three slow leaf nets. At FF, ``axi_clk`` still reaches the
AXI slave 56 ps before ``core_clk``.

.. list-table:: Shared trunk, stages and run times (make targets at commit 88bd9c5)
   :header-rows: 1

   * - stage
     - make target
     - run time
     - setup WNS, SS
     - hold WNS, FF
   * - clock tree, before repair
     - ``top-cts``
     - 1,031 s for the stage
     - -90.5 ps (101 endpoints)
     - -104.2 ps
   * - clock tree, after repair (1,521 hold buffers)
     - ``top-cts``
     -
     - -22.1 ps (9 endpoints)
     - +14.9 ps
   * - global route, before repair
     - ``top-route``
     - 4,788 s for the stage, most of it detailed route on 12 threads
     - -80.4 ps (228 endpoints)
     - -15.9 ps (14 endpoints)
   * - global route, after slew repair (37 buffers) and hold repair (21 buffers)
     - ``top-route``
     -
     - -48.5 ps (146 endpoints)
     - +10.1 ps
   * - detailed route, extracted
     - ``top-vt``
     - 16 s extraction
     - -48.4 ps (TNS -654 ps)
     - -1.7 ps (1 endpoint)
   * - threshold swap (199 cells to SLVT)
     - ``top-vt``
     - 93 s
     - +5.1 ps
     - -1.7 ps
   * - final database and GDS
     - ``top-finish``
     - 135 s and 26 s
     - +5.1 ps
     - -1.7 ps

Global route used 4.12% of the resources, with no overflow. Detailed route
ended with no violations after seven passes (6,689 after the first). The
clock trim and repair left the design area at 98,889 um2 (69%).

The flow's final check lists five slew misses at SS, the same pins and
figures as sign-off gives below. Two sit on the ``test_mode`` input, which
drives three reset-bypass inverters over 36 fF of wire with no buffer. Two
are inputs of ``u_schedule`` cells that placement put at the channel
crossing, 143 um from the BUFx2 that drives them. The last is
``u_host/_3189_/B``, 54 um from a tile output.

Sign-off and own checks, shared trunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ising_core.toml --record`` on ``final.odb`` and its GDS,
with the routed tile's views and GDS, on 11 jobs, took 90 minutes. It
reported SIGNOFF FAIL with 23 checks passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup met in both modes at every corner (+7.6 ps at SS). Hold misses
       by 1.7 ps at FF at one of 6,272 endpoints in both modes, from
       ``u_schedule/temperature[1]`` to the scan input of
       ``u_host/cfg_wdata[1]``. Reset removal in shift now passes
   * - electrical
     - slew over 320 ps on 5 pins at SS (worst 382.7 ps at
       ``u_reset/u_link_reset/_6_/A``), 2 at TT and 1 at FF, all on the
       nets above
   * - drc
     - on 305 of 1,521 windows: 544 markers of M6.W.2, 564 of M7.W.2 and 101
       of V7.M7.EN.1. The M6 markers are 54 nm by 1.54 um, the pads that the
       M5 to M8 via stacks of the supply grid leave on M6 under the 1.6 um M8
       straps. The M7 markers are 1.39 um by 0.26 um over the tiles, the
       pads of the tiles' M6 to M9 stacks under the M9 straps
   * - clocks, ir
     - passed, apart from the rows of the previous run in
       ``signoff/pending``, which we removed: port skew, clock-pin slew,
       reset removal and the drop (VDD 0.82%, VSS 1.12%)
   * - levels
     - OPEN, because the tile's run is OPEN
   * - lock, size, design, structure, placement, crossings, equiv,
       parasitics, corners, grid, bench, constrained, exceptions, sdc,
       coverage, macros, gatesim, rtl, routing, lvs, mutants, power, goals
     - passed (211.7 mW on the workload, each tile at its own run's 48.2 mW)

After we had edited ``signoff/pending`` to this run, a run of slack,
electrical, clocks and ir alone (``--only``, in a folder of its own) on the
same database gave slack and electrical OPEN on the listed rows, and clocks
and ir passed.

The via stacks need pads under 640 nm on M6 and M7, with intermediate
straps or narrower straps where they cross. That is a change to the grid
stage and a new top run.

The project's own checks on the final netlists and SPEFs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, ``make scan-shift-top``
     - SCAN PASS, all 19 chains, 219 s
   * - four-state simulation, ``make four-state``
     - FOUR-STATE PASS
   * - SLVT share
     - 1.1% top (207 of 19,643 cells), 0.0% tile (12 of 48,271)
   * - withdrawn macro
     - no netlist names ``fakeram_256x128``
   * - IR sum, ``make ir-sum``
     - PASS, 0.33% tile and 1.12% top, 1.45% against 3.0%
   * - flat timing, ``make flat-timing``
     - shift passes at SS and FF. Func at SS misses setup by 22.8 ps at one
       endpoint, ``scan_in[17]`` into the scan chain of ``u_tile3``, where a
       BUFx3 drives 37 fF to the tile and the tile's own hold buffers follow.
       Func at FF misses hold by 1.7 ps at the endpoint that sign-off lists.
       No run reports ideal clocks or an unexplained figure now. Every run
       reports 76 drivers without parasitics (unloaded outputs)

``make checks`` stopped after flat timing failed, so the SLVT share,
withdrawn macro and four-state checks ran by their scripts and target on the
same netlists. ``make signoff`` now calls ``make -k checks``.

ECO trial
~~~~~~~~~

We tried an ECO stage on the extracted ``7_route.odb`` for the slew and hold
misses, on the pattern of the tile's: ``repair_design`` with a 20% margin,
hold repair with 5 ps, cells left unchanged locked, touched nets unrouted,
then an incremental global route and ``detailed_route`` on 12 threads. Repair
added 22 buffers, resized 12 cells and added 7 hold buffers (hold +5.2 ps at
FF). Detailed routing then worked over the whole top, not only the 48
touched nets, and stopped after 74 minutes in its third pass on
``DRT-1231`` (``u_axi/ar_address[14]$_SDFFE_PN0P_/SI`` has no access point),
a pin that repair had not touched. The stage is not part of the flow, and
the final database above is the one without it.

Closure pass
------------

We changed the grid, placement, tree and route stages of the top for the
misses of the whole run above and for the review findings R19 to R21, and
took the top through them again on the rebuilt tile's views.

Register latency tail (R21)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Read on the final database and SPEF of commit 88bd9c5 at SS, the top's 2,548
``core_clk`` registers sit between 500.9 and 651.5 ps (mean 531.0 ps, 1% at
502.5 ps and 99% at 643.4 ps). The late tail has two causes.

- The registers at the array centre (``u_schedule`` temperature,
  ``u_arbiter`` update, ``u_energy`` capture) are placed next to the tiles'
  pins that they drive. Their leaf buffer at x 232 um hangs on a 128 um spur
  (``wire5273``, BUFx24) from the register tree's third level in the west
  strip, which adds about 110 ps. The clock reaches them from the centre,
  runs west along the channel to the register tree's root and back.
- Two link registers (``u_link/u_lookup/read_pointer_gray``) sit behind a
  clock slew buffer that the clock trim added (69 ps).

Driving the centre leaf from the trunk near the centre would take most of
the first cause away. It is not in this pass.

ECO stage dropped
~~~~~~~~~~~~~~~~~

The ECO trial above is not committed. Its one purpose, the hold miss of
1.7 ps, is now met in the route stage, which repairs hold with 20 ps to
spare in place of 10. ``signoff help closing`` gives DRT-1231 on untouched
pins as a known trap of an ECO's detailed route (the wires of those nets
have to be destroyed too), which the trial did not do.

Trials on the earlier tile views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the tile was rebuilt, we ran the changed placement, tree and global
route stages on the scan database of commit 88bd9c5 and on the tile views
of commit 651c7e4, in a folder of their own, at 4 threads.

- ``test_mode`` now has a port buffer (``input132``), a BUFx5 and a BUFx10
  on the way to its three reset-bypass inverters, 3 to 174 um apart.
- 166 tile outputs got a buffer at their pins, and the 80 um wire limit
  split 405 long wires with 427 buffers. Setup at placement read +2.9 ps at
  SS with ideal clocks.
- The tree stage found and removed the two root repeaters by connectivity
  (``wire5842``, ``wire5841``, FLW-0052).
- At the AXI slave, ``axi_clk`` on its new trunk and 11 BUFx12f delay cells
  came within 6.8 ps of ``core_clk`` at SS and 9.5 ps at FF (FLW-0045), where
  the BUFx2 chain had left 16.5 and 56.1 ps.
- The tiles' branch got 2 delay buffers, and the tiles' registers came out
  32.9 ps after the top's at SS against the 25 ps allowance (38.0 ps with the
  one-cell steps of the first trial).
- After tree repair, setup missed by 48.8 ps on two paths and hold passed.
  At global route, before and after hold repair with 20 ps to spare (566
  hold buffers), register paths read -62.2 and -61.7 ps, against the stage's
  gate of -75 ps, with no overflow.

Every setup miss of the trial at global route lies on the outputs of the
tiles' first scan chains, and the two worst on tiles 2 and 3, measured with
placement parasitics: ``u_tile2/scan_out[0]`` to ``scan_out[11]`` (-66.4 ps)
and ``u_tile3/scan_out[0]`` to ``scan_out[15]`` (-40.5 ps). The test ports lie
on the south edge, so these chains run from the north tiles' pins at the
array centre 228 um down the channel. The tile's clock-to-output on
``scan_out[0]`` is 652 ps at SS. The functional SDC budgets these ports with
350 ps outside, although the chains carry nothing in that mode. The same
path was the worst of the 88bd9c5 run too, at -22.1 ps after its tree stage,
and passed at sign-off. We left it to this pass's routed timing.

Closure run on the rebuilt tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top ran from its floorplan to GDS on the views of the signed-off tile
(flow of commit e2dc479, ``TOP_VIEWS=build/spin_tile/views``), at 4
threads a stage and 12 for detailed routing, beside the tile's sign-off
run. The functional SDC now gives the core scan chains 100 ps outside, so
the scan-chain misses of the trial above are gone (*Constraints*).

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - placement
     - 220
     - 91 tile outputs buffered at their pins, utilization 69.1%, setup +2.0
       ps at SS with ideal clocks
   * - clock trees
     - 1,015
     - root repeaters ``wire6101`` and ``wire6100`` found by connectivity;
       2 delay buffers on the tiles' branch; 11 at the ``axi_clk`` root;
       after repair setup -6.5 ps (3 endpoints), hold +15.1 ps
   * - route
     - 5,917
     - global route without overflow after 4 extra iterations; setup -57.8
       ps at SS (101 endpoints), hold +19.9 ps after 588 hold buffers;
       detailed route clean in seven passes (6,496, 946, 784, 19, 1, 1, 0)
   * - threshold swap
     - 107
     - 78 cells to SLVT, setup -36.3 to +10.3 ps at SS, hold +2.2 ps at FF
   * - finish and GDS
     - 144
     - no slew, capacitance or fanout miss

Tool lines of the tree stage::

   [INFO FLW-0052] wire6101 removed from the core_clk root
   [INFO FLW-0045] AXI slave at slow: core_clk 590.8 ps, axi_clk 587.3 ps, skew -3.6 ps
   [INFO FLW-0045] AXI slave at fast: core_clk 314.3 ps, axi_clk 308.0 ps, skew -6.2 ps
   [INFO FLW-0055] core_clk registers at 577.2 ps against the tiles' registers at 597.7 ps, slow corner

At global route the tiles' registers sat 6.7 ps before the top's (606.1
against 612.8 ps).

The final tree (R21), read on the final database and SPEF at SS: the top's
2,548 ``core_clk`` registers sit between 474.0 and 611.2 ps, mean 511.5 ps,
1% at 476.3 ps and 99% at 607.1 ps (was 500.9 to 651.5 ps at commit
88bd9c5). The late tail is the centre registers on the spur from the west
register root, as traced above, now about 100 ps after the mean. It also
gives the thinnest hold path of the run, ``u_host/cfg_addr[7]`` to
``u_schedule/temperature[1]`` at +2.2 ps at FF, which the route's hold
repair had left at +19.9 ps on global-route parasitics.

``make handoff`` without ``TOP_VIEWS`` started to rebuild the top from its
floorplan on the placed tile's views, which were the default, while the
top's sign-off run was reading the final database. We stopped it in the
placement stage. The final files were not touched, but the floorplan, grid
and scan databases and their logs were overwritten. The default is now the
routed tile's views, so every make that reaches the top's stages builds on
the views that the top was built on, and the placed views serve only a
trial that names them.

Closure sign-off
~~~~~~~~~~~~~~~~

The whole sign-off run on that final database, ``-j 12``, with the pending
rows of the slew, hold and DRC misses of commit 88bd9c5 removed, took
3,788 s (DRC alone about an hour)::

   PASS  slack        45 of 45 items passed, 172 s
   PASS  electrical   13 of 13 items passed, 168 s
   PASS  clocks       22 of 22 items passed, 381 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 3788 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ising_core: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures of the two whole runs (report.json of each)
   :header-rows: 1

   * - figure
     - commit 88bd9c5
     - this pass
   * - setup slack at SS
     - +7.6 ps
     - +10.3 ps
   * - hold slack at FF
     - -1.7 ps
     - +2.2 ps
   * - slew misses at SS
     - 5 pins, worst 382.7 ps
     - 0
   * - DRC markers
     - 1,209
     - 0
   * - static IR drop
     - 1.12%
     - 1.57% (10.98 mV)
   * - clock-pin slew at TT
     - met
     - 55.1 ps at ``u_host/cfg_addr[7]``
   * - ``core_clk`` port registers from the mean at SS
     - met
     - 37.0 ps
   * - power on the workload
     - 211.7 mW
     - 212.0 mW
   * - wire length
     - not listed here
     - 189,329 um

The grid of M5 to M9 straps raised the drop from 1.12% to 1.57%, within
the top's 2.0% share, and the own IR sum with the tile gives 2.19% against
3%. Mean clock arrivals of the run at SS, TT and FF: ``core_clk`` 475.0,
357.1 and 288.0 ps; ``axi_clk`` 495.2, 370.3 and 296.3 ps. These means
take every register of each clock. At the AXI slave's registers, where the
tree balances the two, the tree stage read -3.6 ps at SS and -6.2 ps at FF
(R20); TT was not measured there.

The own checks on the same finals (``make checks``) all passed: scan shift
through all 4 tile chains and all 19 top chains, four-state, flat timing
(func setup +8.9 ps at SS and hold +2.2 ps at FF, shift met at both), SLVT
share, withdrawn macro and the IR sum.
