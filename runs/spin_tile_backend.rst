Spin tile from placement to GDS
===============================

The spin tile was taken from its placed database through the project's own
clock tree, routing and finishing stages to GDS, and its hand-off views were
written from the routed database. Setup is timed at the slow corner (SS,
0.63 V, 100 C) and hold at the fast corner (FF), with both corners loaded
for repair, the flow SDC, 5% derates and 10% on the coupling macros. The
macros have a typical view only, so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - stage
     - make target
     - database
     - run time
   * - clock tree and repair
     - ``tile-cts``
     - ``6_cts.odb``
     - 228 s
   * - global route, repair, fill, detailed route
     - ``tile-route``
     - ``7_route.odb``
     - 6,556 s (detailed route 95 min on 8 threads)
   * - extraction, ECO repair, fill, detailed route
     - ``tile-eco``
     - ``8_eco.odb``
     - extraction 39 s, repair 6 min, detailed route over 30 min
   * - extraction, reports, GDS
     - ``tile-finish``
     - ``final.odb``, ``final.gds``
     - 118 s and 11 s
   * - abstract and timing views
     - ``tile-views``
     - ``views/``
     - 50 s a corner

Clock tree
----------

The tree is built on ``core_clk`` from BUFx12f buffers, with the clock wire
estimate set to M5's resistance. The coupling macros' clock pins are taken
off the clock net before the tree is built and put back on the leaf net of
the ungated register tree that has a flop nearest each pin. The SDC is then
read again with ``::clock_tree_built`` set, so that clocks propagate and the
port budgets count from the mean arrival.

The tree builder stopped on its dummy loads once two corners were loaded::

   [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx2_ASAP7_75t_R.

so the tree is built with ``-dont_use_dummy_load``.

.. list-table:: Clock tree stage (placement parasitics)
   :header-rows: 1

   * - item
     - before repair
     - after repair
   * - setup WNS, SS
     - -111.4 ps
     - +1.6 ps
   * - setup TNS, SS
     - -5,917 ps
     - 0
   * - hold WNS, FF
     - -66.4 ps
     - +10.0 ps
   * - hold WNS, SS
     - -103.2 ps
     - +22.2 ps
   * - repair
     -
     - 14 buffers, 60 resized, 950 hold buffers
   * - design area
     - 11,360 um2
     - 11,619 um2 (53%)

Hold is repaired with 10 ps to spare. The port paths keep their extra 40 ps
from the SDC's minimum delays (the constraints note, tile port budgets).

Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6. The global router
keeps half of M2, 35% of M3 and 15% of M4 to M6 in reserve, because M2 and
M3 carry the cells' pin access. Global routing had no overflow on its first
pass, so no cause had to be found at the macros or at the east pin edge::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              305581        125762           41.16%             0 /  0 /  0
   M3              498138        221889           44.54%             0 /  0 /  0
   M4              511373        127843           25.00%             0 /  0 /  0
   M5              569651        124069           21.78%             0 /  0 /  0
   M6              426856         32050            7.51%             0 /  0 /  0

With global-route parasitics the slow corner read -47.1 ps (TNS -518 ps)
and the fast corner -7.5 ps of hold. Repair left one endpoint at -17.2 ps,
the scan enable into a threshold clock gate's SE. The kit has no antenna
rules and no diode cell, so antenna repair finds nothing (``ANT-0002 Found
0 net violations``). Fill and decaps are placed before detailed routing, so
that the router sees the decaps' M1 shapes.

Detailed routing on 8 threads converged in eight passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - 0
     - 12,483
     - 25 min
   * - 1
     - 1,527
     - 38 min
   * - 2
     - 969
     - 19 min
   * - 3
     - 25
     - 11 min
   * - 4 to 7
     - 2, 1, 1, 0
     - 2 min

The wire length is 366,278 um with 514,649 vias. The first two passes take
most of the run.

Timing after routing
--------------------

Extracted with OpenRCX and read for each corner on its own:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - setup WNS, SS
     - -14.6 ps
   * - setup TNS, SS
     - -14.6 ps (one endpoint)
   * - hold WNS, FF
     - +5.1 ps
   * - hold WNS, SS
     - +27.5 ps
   * - setup WNS, FF
     - +287.8 ps
   * - design area
     - 11,628 um2 (54%)
   * - DRC (router)
     - 0
   * - antenna violations
     - 0

The failing path runs from ``u_access/register_index_1[2]`` to
``u_access/rsp_data[7]``. The index register drives 85 loads of the read
multiplexer through three buffers (BUFx3 and two BUFx5), which take 290 ps,
and the capturing register is clocked 60 ps earlier than the launching one.
A copy of the index register for each half of the read multiplexer would
take back most of the buffer chain.

.. list-table:: Clock at the registers, extracted
   :header-rows: 1

   * - item
     - SS
     - FF
   * - mean arrival at the registers (flow SDC)
     - 323.8 ps
     - 175.9 ps
   * - earliest register
     - 262.1 ps
     - 142.0 ps
   * - latest clock pin (local bank 1 macro)
     - 442.3 ps
     - 266.6 ps
   * - latency skew, macros included
     - 180.2 ps
     - 124.5 ps

The macros are clocked latest. Their pins sit at the macros' outer corners,
29 to 72 um from the nearest ungated flop.

ECO
---

The remaining misses are repaired on the routed database in
``flow/tile/eco.tcl``, which reads ``7_route.odb`` and writes
``8_eco.odb``. The finishing stage now reads ``8_eco.odb``, so the stage
order is route, ECO, finish. The round follows the ECO notes of
``signoff help closing``::

   read_spef -corner slow 7_route.spef
   read_spef -corner fast 7_route.spef
   remove_fillers
   global_route -start_incremental
   repair_design -slew_margin 5 -cap_margin 5
   repair_timing -setup -setup_margin 5
   repair_timing -hold -hold_margin 5
   detailed_placement
   odb::dbWire_destroy
   global_route -end_incremental
   filler_placement
   global_connect
   detailed_route

Extraction rewrites the wires of the database it runs on and drops the
router's patches. The routed DEF had 83,263 patch rectangles, and 158 were
left after ``extract_parasitics``. The routed database is therefore
extracted in a session of its own (``flow/tile/extract.tcl``, which writes
``7_route.spef``), and the ECO reads that SPEF for each corner.

Cells that repair left alone are locked around ``detailed_placement``, so
only new and resized cells move. Wires are destroyed on every net whose
pins changed or whose cells moved or were resized. Fill and decaps go in
before detailed routing, as in the routing stage. Repair sees new nets with
wire-load models only (``EST-0027``), so it works to a 5 ps margin.

The repair was small:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``repair_design``
     - 3 slew misses with the 5% margin, 4 buffers on 3 nets
   * - ``repair_timing -setup``
     - 4 cells sized up, 1 buffer to split the index register's loads
   * - ``repair_timing -hold``
     - nothing under 5 ps
   * - ``detailed_placement``
     - 8 cells moved, 2.3 um in all
   * - wires destroyed
     - 8 nets

With the routed SPEF on the unchanged nets, repair took the slow corner
from -14.59 ps to +5.90 ps, and fast-corner hold stayed at +5.07 ps.

Detailed routing runs over the whole die even for this small change. It
took 61 minutes on 4 threads (3,634 s for the stage) in five passes, with
479, 273, 268, 2 and 0 violations.

The ECO's own estimate of +5.9 ps did not hold once the new wires were
extracted. The finishing stage read -9.69 ps on six paths from
``core_rst_n`` into the field array's clock gate enables, and the slew miss
on ``u_access/_3997_/Y`` (an INVx1 driving ``rsp_data[10]``) stayed at
326.6 ps.

Threshold swap
--------------

``flow/tile/vt_swap.tcl`` mends the last misses without new routing. The
flavours share one layout apart from the implant, so a swap keeps every
wire. The stage extracts ``8_eco.odb`` in a session of its own
(``flow/tile/vt_extract.tcl``), reads that SPEF for each corner, and swaps
every data cell on a failing setup path to its SLVT twin, then the driver
of each slew miss. Clock cells and registers are left alone. One round of
15 cells on the reset paths (the reset buffer tree, an inverter and the
enable ORs of the field clock gates) and the one inverter were enough. The
finishing stage now reads ``8_vt.odb``.

.. list-table:: Before and after the ECO and the swap, extracted, flow SDC
   :header-rows: 1

   * - item
     - ``7_route.odb``
     - ``8_eco.odb``
     - ``8_vt.odb``
   * - setup WNS, SS
     - -14.59 ps
     - -9.69 ps
     - +12.54 ps
   * - setup TNS, SS
     - -14.6 ps
     - -26.2 ps
     - 0
   * - hold WNS, FF
     - +5.07 ps
     - +5.08 ps
     - +5.08 ps
   * - hold WNS, SS
     - +27.5 ps
     - +27.3 ps
     - +27.3 ps
   * - slew misses
     - 2 (326.6 ps, limit 320)
     - 1 (326.6 ps)
     - 0
   * - DRC (router)
     - 0
     - 0
     - 0 (no wire changed)

A comment in ``flow/tile/cts.tcl`` was edited after the routing run, so its
stamp changed and a plain ``make tile-finish`` would rerun the tree and
routing. For these runs we gave make ``-o`` for the database before the
stage that ran, for example
``make -o build/spin_tile/8_vt.odb tile-finish tile-views``.

Views
-----

The abstract and the three timing models are written from ``final.odb``
and ``final.spef``, one corner a session, from an SDC with the clock
propagated and no driving cell. The insertion delay below is measured in
those sessions, from the clock pin without a driver. The top's tree is
balanced to it (design review, R11).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - mean clock arrival
   * - abstract, supply pins on M6
     - ``build/spin_tile/views/spin_tile.lef``
     -
   * - slow (SS)
     - ``spin_tile_slow.lib``
     - 281.2 ps
   * - typical (TT)
     - ``spin_tile_typical.lib``
     - 205.2 ps
   * - fast (FF)
     - ``spin_tile_fast.lib``
     - 161.7 ps

The final layout picture is ``runs/spin_tile_final.png``.

Sign-off
--------

The first sign-off run on this GDS was stopped after its timing, logic and
LVS checks, because two of its failures came from net names:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
           fail loop: 4 combinational loops not listed under [[allow]] what = "loop": (place4484), (place4486), (place4492), (place7642, u_field_array.gen_field[26].field[4]$_SDFF_PN0_)
           fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  equiv        5 of 7 items passed
           fail registers: 63 of 3612 registers' next states differ from the synthesised netlist
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_access/_3997_/Y 0.3266 ns (at most 0.32), u_noise/gen_group[3].u_threshold_gate/u_icg/ENA 0.3264 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.014586 ns (at least 0), u_access/register_index_1[2]$_SDFF_PN0_/QN to u_access/rsp_data[7]$_SDFF_PN0_/D

The last flop of each scan chain drives its ``scan_out`` port through a
buffer that placement added, and the net between them kept the port's name
(``scan_out[3]``). A Verilog reader takes that name for the port's bit, so
the buffer looks like a loop and the port like a net with two drivers. The
63 registers that differ are the ones fed by those four field bits. The
finishing stage now renames such a net (``scan_out_3_inner``) before it
writes the database. The geometry is unchanged.

In the second run, on the renamed database, structure and equivalence
passed, and so did size, placement, grid, design, crossings, coverage, LVS,
bench, macros, parasitics and corners. Electrical and slack failed as
before. The sign-off slack equals the flow's to 0.01 ps.

Not run
-------

- The ECO's detailed routing had not converged when this note was written,
  so ``8_eco.odb`` was not measured, and ``final.*``, the GDS and the views
  still come from ``7_route.odb``. A sign-off run was reading ``final.*``
  at the time as well.
- The reserve on M2 was not varied, so we do not know whether a smaller
  one shortens the first passes of detailed routing.
- The second sign-off run had not reached its clocks, routing, DRC, gate
  simulation, mutants, power and IR checks when this note was written.

Whole sign-off run
------------------

``signoff run signoff/spin_tile.toml --record`` on ``8_vt.odb`` and its GDS,
on the RTL of commit 6f87f5c, took 38 minutes on 6 jobs::

   SIGNOFF OPEN spin_tile (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, corners, parasitics, electrical
     - passed, setup +12.5 ps at SS, hold +5.1 ps at FF
   * - drc, lvs, routing, grid, placement
     - passed
   * - bench, gatesim, rtl, equiv, coverage, mutants
     - passed (mutants 28 of 30 and 17 of 20 in control)
   * - power, ir
     - passed, 48.2 mW on the workload window, 0.33% drop
   * - clocks
     - open, port skew 56.5 ps against 50 ps and clock-pin slew 119.6 ps at TT
       on 4 pins, both in ``signoff/pending``

The power workload is named by its plusargs (``+test=workload``). The
bench's run names are cut at 100 characters, so the name of the long run no
longer matched, and the first attempt stopped power and ir with an error.

Port skew experiments
---------------------

The tile's open clock item is port skew. We measured it on ``5_place.odb``
after the tree, with placement parasitics and no repair, as the port budgets
measure it (each register's latency midway between early and late, against
the mean of all registers at each corner).

.. list-table::
   :header-rows: 1

   * - tree
     - port registers from the mean
     - beyond 35 ps
     - beyond 50 ps
   * - as in the flow
     - -30.2 to +56.2 ps
     - 348
     - 80
   * - with ``-balance_levels``, also with ``-sink_clustering_levels 2``
     - the same
     - 348
     - 80
   * - field clock gates sized to ICGx4, ICGx5, ICGx8DC
     - up to +56.3, +56.8, +59.5 ps
     - 348, 380, 431
     - 80
   * - each late field gate driven one level up, judged on its own branch
     - -43.9 to +73.2 ps after two rounds
     -
     -
   * - all late field gates driven one level up at once
     -
     - 320 after three rounds
     -
   * - one level up, judged on all 3,612 port registers
     - worst 55.0 ps after 7 minutes
     - 333
     -

Every register beyond 35 ps lies behind a field clock gate in
``u_field_array``. Driving a gate one level up brings its branch 17 to
49 ps earlier, but the gate loads its new net and slows the branches that
already hang there, so the worst register only moves. Judging each move on
every port register costs 25 s, and one move in seven minutes was kept. We
left the tree as it was. Port skew stays open at the tile.

We also ran the tree stage once with two more changes, a hold margin of
20 ps in place of 10 and a buffer beside each clock pin slower than 65 ps
at SS, macros included. The second put one buffer among several far-apart
coupling macros and made their clock 280 ps late. Repair then left hold at
-103.2 ps (SS) and -46.1 ps (FF) with ``RSZ-0064``, where the stage as it
stands reaches +22.2 and +10.0 ps. The run does not tell the two changes
apart, so neither is used at the tile.

Rebuild on an empty build folder
--------------------------------

The tile was built again from its RTL on an empty build folder, with each
stage run by its make target at commit 651c7e4. Detailed routing now takes
12 threads. The stages up to the tree repeat the earlier run exactly
(tree repair +1.6 ps setup, +10.0 ps hold).

.. list-table::
   :header-rows: 1

   * - stage
     - run time
     - result
   * - synthesis to placement
     - 288 s for placement
     - as before
   * - clock tree and repair
     - 206 s
     - setup +1.57 ps at SS, hold +10.0 ps at FF
   * - global route, repair, detailed route
     - 4,368 s
     - five passes (12,436, 1,481, 922, 11, 0 violations), 515,401 vias
   * - extraction and ECO check
     - 37 s and 91 s
     - setup -15.8 ps, hold +7.6 ps, 3 slew misses (331.1, 330.4 and
       321.7 ps), no capacitance miss, so the routed database passed on
       unchanged
   * - threshold swap
     - 36 s and 105 s
     - 10 cells on the setup paths in ``u_access`` and 2 slew drivers to
       SLVT, setup +1.33 ps, hold +7.59 ps, no slew miss
   * - finish, GDS, views
     - 131 s, 15 s, about 50 s a corner
     - mean clock arrival 281.4 ps (SS), 205.5 ps (TT), 162.0 ps (FF) in
       the views

Skipping the ECO's detailed route saved the hour that it took in the earlier
run. The 4 clock pins over the TT slew limit are again
``u_access/cfg_wdata_reg`` flops (119.9 ps); a buffer beside each slow
register clock pin after the tree (``mend_clock_slew``, registers only)
would take them in, at the cost of a new run of the tree and routing.

``make signoff`` then ran ``signoff run signoff/spin_tile.toml --record`` on
the rebuilt ``final.odb`` and GDS on 4 jobs, beside the top's flow, in 61
minutes::

   SIGNOFF OPEN spin_tile (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   OPEN  clocks       7 of 10 items passed, 917 s
         fail port_skew/func/SS/core_clk: 0.055415 ns (at most 0.05), u_field_array/gen_field[37].field[10]$_SDFF_PN0_/CLK at 0.3792, mean 0.3238; 80 of 3612 port registers over
         fail slew/func/TT: 119.88 ps (at most 60), u_access/cfg_wdata_reg[2]$_SDFF_PN0_/CLK; 4 of 3612 pins over

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack, corners, parasitics, electrical
     - passed, setup +4.8 ps at SS, hold +7.6 ps at FF
   * - drc (48 of 238 windows), lvs, routing, grid, placement
     - passed
   * - bench, gatesim, rtl, equiv, coverage, mutants
     - passed (mutants 28 of 30 and 17 of 20 in control)
   * - power, ir
     - passed, 48.2 mW on the workload window, 0.333% drop
   * - clocks
     - open, port skew 55.4 ps and clock-pin slew 119.9 ps at TT on 4 pins,
       both in ``signoff/pending``

The project's own checks on the rebuilt tile's final netlist: scan shift
passes all 4 chains (``make scan-shift-tile``, 71 s), the SLVT share is
0.0% (12 of 48,271 cells) and the netlist names no ``fakeram_256x128``.

The four slow clock pins sit on two leaf nets of the register tree that
also carry two coupling SRAM clock pins each, hung there after the tree as
the nearest leaves. Read on the final database and SPEF at SS, the leaf of
``u_acceptance/accept[18]`` (``clknet_leaf_72_core_clk_regs``) carries
54 fF of pins, 50 fF of them the two SRAM pins of the remote banks 0 and 1,
and 16 fF of wire. The leaf of ``u_access/cfg_wdata_reg[2]`` carries the
local banks 1 and 2. A buffer of their own for the SRAM pins on those
leaves, in the tree stage, would take that load off the registers. It needs
a new tree and route of the tile, and then a new top run on its views.

The tile's ECO check ran again on the unchanged routed database when its
script changed, and passed it on unchanged, with the same figures (setup
-15.8 ps, hold +7.6 ps, 3 slew misses).

Closure pass
------------

The tile's outline is now fixed at the figure set at RTL freeze (core
134.136 x 162.0 um, 23,028 um2 with its margins), and the floorplan no
longer sizes it from the netlist. The floorplan database came out
byte-identical. The tree stage changed in two places, and the tile went
through its tree, route, ECO, threshold swap, finish and views stages again
at commit 106c7ee (tree at 738bbc1, same script).

SRAM clock pins
~~~~~~~~~~~~~~~

Each coupling macro now gets a BUFx12f of its own beside its clock pin,
fed from the net one level above the register leaf with the flop nearest
that pin. No register leaf carries a macro pin, and no buffer is shared
between macros. A first trial with BUFx4f clocked the macros about 100 ps
after the registers (118 ps in the buffer alone at 25 fF), so the stage
uses the tree's own cell.

Gated leaves and port skew
~~~~~~~~~~~~~~~~~~~~~~~~~~

We listed every field clock gate with its leaf and the mean offset of its
20 registers from the register mean, after the builder's tree at SS (trial
on ``5_place.odb``, placement parasitics). Each gate drives one BUFx12f and
two more BUFx12f below it. The gates spread from -23 to +56 ps, and the
four at +53 to +56 ps all hang on one leaf, ``clknet_leaf_16_core_clk``,
which the builder's latency balancing had put behind an extra delay buffer
(arrival 336.9 ps against 298 to 317 ps for the other gate leaves).

The stage now lists the leaves that feed only clock gates, takes the latest
first, and takes out a leaf's buffer when its gates' registers lie more than
35 ps after the mean, so that the gates hang on the net above. A move is
kept only where it brings those registers nearer the mean and no port
register ends further out. One leaf qualified::

   [INFO FLW-0064] clkbuf_leaf_16_core_clk taken out, its 4 gates' registers from 53.4 to 31.9 ps, worst port register 40.3 ps from the mean
   [INFO FLW-0063] core_clk port registers from -31.1 to 40.3 ps of the mean

.. list-table:: Tree stage, before repair, placement parasitics
   :header-rows: 1

   * - item
     - flow of commit 651c7e4
     - this pass
   * - port registers from the mean (worst corner)
     - -31.5 to +54.9 ps
     - -31.1 to +40.3 ps
   * - mean clock arrival, SS and FF
     - 340.5 and 182.7 ps (trial)
     - 341.5 and 183.1 ps
   * - after repair: setup at SS, hold at FF
     - +1.6 ps, +10.0 ps
     - -4.6 ps, +10.0 ps
   * - repair
     - 14 buffers, 60 resized, 950 hold buffers
     - 14 buffers, 65 resized, 918 hold buffers

Register arrivals on the final database, ``core_clk`` in ``func``, with the
final SPEF (3,612 registers, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - commit 651c7e4 (min, mean, max)
     - this pass, after the ECO (min, mean, max)
   * - SS
     - 287.2, 323.8, 379.2
     - 285.0, 323.0, 365.6
   * - FF
     - 154.6, 176.1, 205.7
     - 153.2, 175.0, 197.4

The latest register now sits 42.6 ps after the mean at SS, against 55.4
ps before. The coupling macros' clock pins sit at 386.7 to 404.5 ps at SS
and 182.5 to 195.5 ps at FF (391.5 to 442.7 and 191.2 to 233.2 ps before),
64 to 82 ps after the register mean at SS.

Routing
~~~~~~~

Global routing had no overflow (M2 41.2%, M3 44.2%, M4 24.8%, M5 21.2%, M6
7.4%). Repair took setup from -49.9 to -18.8 ps and hold from -6.6 to +15.0
ps with 362 hold buffers. Detailed routing on 12 threads converged to 0
violations in seven passes (12,207, 1,508, 793, 10, 5, 5, 0) and took
6,299 s for the stage, on a machine loaded to about 25 by other runs beside
it. The wire length is 362,754 um with 512,458 vias.

ECO outcome
~~~~~~~~~~~

The ECO check on the extracted ``7_route.odb`` read setup -7.6 ps, hold
+7.3 ps and 7 slew misses, all on two nets::

   u_noise/gen_group[3].u_threshold_gate/u_icg/ENA  320.00  351.61  -31.61 (VIOLATED)
   place5860/A                           320.00  351.35  -31.35 (VIOLATED)
   place5859/A                           320.00  343.94  -23.94 (VIOLATED)
   u_noise/_16414_/Y                     320.00  343.57  -23.57 (VIOLATED)

We made five attempts at the stage. The fifth, at commit 3b34ea1, is the
stage as committed.

.. list-table::
   :header-rows: 1

   * - attempt
     - ECO stage
     - result
   * - 1
     - repair (4 slew buffers, 1 cell sized up, 6 hold buffers), fill placed
       afresh, detailed route on 12 threads
     - stopped after 2,340 s in the third pass on ``DRT-1231`` at
       ``u_noise/gen_group[3].group_threshold[59]/SE``, a pin that repair had
       not touched (375 and 267 violations after the first two passes)
   * - 2
     - no repair, since the 7 pins lie on 2 nets and the gate then counted
       nets; threshold swap of 15 cells
     - setup +7.2 ps, but the far pins of both nets still missed slew (352.0,
       344.5, 342.7, 342.7 and 339.7 ps): the misses come from the wire, not
       the driver. The gate now sends every slew miss to repair.
   * - 3
     - repair as in 1, fill put back where it stood except under new cells,
       a retry on ``DRT-1231``
     - stopped after 2,975 s on the same pin. The error leaves no pin name
       that the script can read, so the retry found nothing to reroute.
   * - 4
     - repair as in 1, and the wires of every net on the 146 cells within a
       row and 2 um of a new cell destroyed too (384 nets)
     - stopped after 2,707 s in the third pass on ``DRT-1231`` at the same
       pin (1,890 and 308 violations after the first two passes)

Putting the fill back did not shorten the route: the first pass walks the
whole tile (about 16 minutes) and left 375 violations either way. Rerouting
the neighbours' nets did not help either.

We then read the router's source for the error. A search-and-repair worker
stops with ``DRT-1231`` when the net's existing wire ends on the pin inside
the worker's box while none of the pin's access points lies inside that box.
The scan enable of ``SDFHx1`` is a 1 um M2 bar with M1 ends, so a worker's
edge can cut it. A probe on a copy of the database (pin access run again
after the repair and the fill) found the preferred access point of that pin
unchanged, and of all 170,592 signal pins only the three of the resized cell
``u_access/_5631_`` moved. So the cause is not a moved access point, and we
did not find it.

.. list-table::
   :header-rows: 1

   * - attempt
     - ECO stage
     - result
   * - 5
     - repair as in 1 (4 slew buffers, 1 cell sized up, 6 hold buffers, 11
       cells), then every signal wire destroyed (48,554 nets) and the tile
       routed again from the guides stored by the route stage and updated
       by the incremental global route, fill placed afresh
     - clean in five passes (12,349, 1,464, 863, 15, 0 violations), no
       antenna violation, 4,031 s for the stage on 12 threads

The route from the guides took 67 minutes, against 39 to 50 minutes for the
incremental attempts up to their stop, and it cannot meet stale wires.
``signoff help closing`` gives the same remedy for this error. After the new
route, extracted at SS and FF (``8_vt`` log):

.. list-table::
   :header-rows: 1

   * - item
     - routed, before the ECO
     - after the ECO
   * - setup at SS
     - -7.6 ps
     - +8.6 ps
   * - hold at FF and SS
     - +7.3 ps and +27.9 ps
     - +10.5 ps and +27.5 ps
   * - slew, capacitance and fanout misses
     - 7 slew (2 nets)
     - 0
   * - threshold swaps needed
     - 15 in attempt 2
     - 0
   * - wire length
     - 362,754 um
     - 362,771 um

The design area is 11,627 um2 (54%).

Closure sign-off
~~~~~~~~~~~~~~~~

The whole sign-off run on the final database of this pass (commit 369a9c0
for the configuration, flow of commit 3b34ea1), ``-j 4`` beside the top's
route, took 4,052 s. A first run stopped itself on ``clocks`` only, because
the three pending rows of the tile's clock misses no longer had anything
under them. We removed the rows and ran it again::

   PASS  clocks       10 of 10 items passed, 1983 s
   PASS  slack        36 of 36 items passed, 1473 s
   PASS  electrical   13 of 13 items passed, 1465 s
   PASS  drc          3 of 3 items passed, 3441 s
   PASS  power        3 of 3 items passed, 3810 s
   PASS  mutants      2 of 2 items passed, 4044 s
   SIGNOFF PASS spin_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the two whole runs (report.json of each)
   :header-rows: 1

   * - figure
     - commit 651c7e4
     - this pass
   * - setup slack at SS
     - +4.8 ps
     - +8.6 ps
   * - hold slack at FF
     - +7.6 ps
     - +7.0 ps
   * - port registers from the mean
     - 55.4 ps
     - 42.6 ps
   * - clock-pin slew at TT
     - 119.9 ps
     - 20.3 ps
   * - power on the workload
     - 48.2 mW
     - 48.3 mW
   * - static IR drop
     - 0.33%
     - 0.62%
   * - wire length
     - 366,347 um
     - 362,772 um
   * - mutants, control mutants
     - 100%, 85%
     - 100%, 85%

The IR drop rose from 0.33% to 0.62% (4.35 mV) with no change to the
grid. The sign-off run's node voltages (``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of a ``--release`` run on the same final database)
put the worst nodes of both nets under four of the SRAM clock buffers that
this pass's tree stage adds beside the macros' clock pins. They are
BUFx12f cells of about 18 uW each in the outermost rows of the core (y =
2.43 and 163.89 um). The drop there is 4.35 mV on VDD and 3.80 mV on VSS,
against 0.21 mV on average over VDD. It stays within the tile's 1.0%
share. We have not tried moving these buffers one row in.
