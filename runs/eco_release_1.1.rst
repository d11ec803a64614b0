Release 1.1 ECO
===============

Release 1.1 adds the read-only register ``CORE_ID`` at ``0x30230`` to
release 1.0's routed top as a functional ECO (*Ising core interface*,
section "CORE_ID"). The tiles, their views and every release 1.0 script stay
as they are. This record holds what ``make signoff`` gave on an empty build
folder. The first build, at commit 9d776af, failed only the frozen goal
``nets_rerouted`` (see "Frozen goals"). The build at commit f1c2e2a, from a
clean checkout, is the release 1.1 build. Both built the same ECO.

Slack at the candidate D pins
-----------------------------

``flow/eco/paths.tcl`` read the SS slack at every candidate D pin on
release 1.0's final top database from its release build (commit e6f81c9),
with the flow SPEF and the top's functional SDC. One gate and its wire cost
about 18 ps at SS.

.. list-table::
   :header-rows: 1

   * - registers
     - clock
     - worst SS setup slack (ps)
     - best (ps)
     - after one gate
   * - AXI slave ``rdata[31:0]``
     - ``axi_clk``
     - 286.1
     - 298.7
     - about 268
   * - AXI slave ``rresp[1:0]``
     - ``axi_clk``
     - 293.6
     - 392.8
     - about 276
   * - AXI slave ``bresp[1:0]``
     - ``axi_clk``
     - 386.8
     - 398.4
     - about 369
   * - host access unit ``response_data``
     - ``core_clk``
     - 101.0
     - 178.9
     - about 83

We put the change in the AXI slave. Its response registers have the most
slack, they are the registers that the answer already passes, and the
decode of ``0x30230`` there reads only the slave's own request address
register. The host access unit would also have met timing, with less
margin.

The patch
---------

``flow/eco/eco.tcl`` finds every register by its RTL name in release 1.0's
final database, adds the gates by hand and places each in the fill run that
fits it nearest its load. The patch record gave these counts, in 3 s.

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - address decode of ``0x30230`` (AND4, AND4, AND3, NOR3, NOR2, AND5)
     - 6
   * - read and write answers (NOR3 each)
     - 2
   * - read select and its two inverse nets (AND3, NAND3, NAND3)
     - 3
   * - write select and its inverse (AND3, NAND3)
     - 2
   * - ``rdata`` bits 31 to 16 (OR2 for a one, AND2 for a zero)
     - 16
   * - ``rdata`` bits 15 to 0, the release bits (AO22)
     - 16
   * - release ties in use, one a bit
     - 16
   * - ``rresp`` and ``bresp`` forcing gates
     - 4
   * - **cells added**
     - **65**
   * - spare ties of the other value, left open
     - 16
   * - fill removed, fill added back round the new cells
     - 122, 38

The patch adds 65 nets and reconnects 57, 122 nets in all, and leaves no
gate dead. Every new master has its pin shapes on M1 only, since the new
cells sit under release 1.0's wiring (the first trial used NAND3x2, whose
fingers join on M2, and its route shorted to a clock wire above it).
``signoff/ising_core_eco1.frozen.toml`` is written from the patch record by
``scripts/frozen_config.py``.

Frozen goals
------------

``signoff/ising_core_eco1.frozen.toml`` keeps ports, pins, pin order,
outline, clock tree and placement of release 1.0's final top. Its goals are
written from the patch record by ``scripts/frozen_config.py``, and
``make eco-frozen-check`` fails when the committed file and the record
disagree.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - measured
   * - cells moved
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells added
     - at most 65
     - 65
   * - nets rerouted
     - 122
     - 122

The frozen check counts no fill cell and no cell without a signal pin,
so the spare ties and the fill do not enter these figures. The first build
set the goal for rerouted nets to the 57 reconnected nets, and sign-off
failed it at 122, since it counts the 65 new nets as rerouted too. The goal
is now every routed patch net.

Route
-----

``flow/eco/route.tcl`` routes only the 122 patch nets. It writes the
patched DEF, keeps every net within 5 um of the patch's pins as FIXED
ordinary wiring, drops the rest, and routes the patch nets in a scratch
session with eight threads. The routed nets and their new vias are then
read into the patched database in floorplan mode, which adds wires and
touches nothing else.

- Our first method held every other net as special wiring. The router
  checks its wires against special wiring too loosely, and a short with a
  clock via and a corner spacing went unseen there until sign-off.
- Holding the whole top as FIXED ordinary wiring is correct but took about
  an hour.
- In the build, the window held 1,240 nets near the patch and the scratch
  session 1,362 nets in all. Its detailed route ended with 0 violations in
  262 s, and the whole stage took 322 s.

After the splice, ``compare_wires.tcl`` and ``compare_objects.tcl`` check
that every net off the patch list keeps its wires, against the patched
database and release 1.0's final one, and that every other object equals
the patched database's. In the build all 21,325 nets off the patch list
kept their wires against both databases, and all 197,720 objects equalled
the patched database's. The supply nets gained 119 pins (65 cells, 16
spare ties and 38 fill) and lost 122 (the removed fill). We ran
both scripts on the tile's clock-tree database against itself, where they
passed (48,197 nets and 102,519 objects alike), and on the tile's placed
database against its clock-tree database, where they stopped with 2,548
nets and 5,294 objects that differ.

The router's own check over the patch's extent found 6 markers without the
patch's wires and 7 with them. The new one is a Min Width marker of
18 x 3 nm on M3 at (79.02, 11.98) um, on the patch net ``u_axi/_0060_``.
The stage only warns. Its comment says that the sign-off DRC passes such
shapes, which no run of release 1.1 showed. The comment stays, since make
stamps the script by content and an edit would rebuild release 1.1.

Release 1.2 read the marker as geometry (*Release 1.2 change*, section
"Release 1.1's marker"). The marker's box is exactly a 3 nm router patch
rectangle on the net's own M3 wire and via enclosure, and the three merge
into one rectangle 18 nm wide, the M3 minimum width. The flow's KLayout deck
finds no M3 width marker there, and the sign-off DRC drew that window in
every run of release 1.1. Release 1.1's GDS carries no DRC error at the
marker.

The patch wiring also reaches M5 and M6 (16 M5 shapes, one M6 shape and two
VIA56 near (83.3 to 84.2, 12.1) um), which ``scripts/compare_gds_layers.py``
shows against release 1.0's GDS.

Sign-off of the ECO's top
-------------------------

``signoff run signoff/ising_core_eco1.toml`` in ``make signoff`` passed
every check but goals in the first build, and every check in the second
(``SIGNOFF PASS ising_core_eco1: 29 passed``, with ``lock`` not applicable in the clean clone). The release run on the same finals passed all 31
checks, ``frozen``, ``goals`` and ``record`` among them. ``equiv`` (6 of 6) proves the
final netlist against the patched synthesis, ``rtl`` (6 of 6) against the
patched RTL, and ``structure`` (7 of 7), ``frozen`` (6 of 6), ``slack``
(45 of 45), ``drc`` (3 of 3) and ``lvs`` (7 of 7) passed. The DRC deck ran
on 305 of the die's 1,521 windows, drawn by the run.

The own checks on the ECO top, in the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - all 19 top chains and all 4 tile chains, every bit through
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
   * - rebuilt release 1.0 against its record
     - 14 of 14 files equal (tile GDS, SPEF, netlist, LEF and six
       Liberty views, top GDS, SPEF, netlist and DEF)

Mutants on the patched RTL
--------------------------

``signoff run signoff/ising_core_eco1.toml --only bench,coverage,mutants -j 4``
on the patched sources of commit 9d776af drew the same mutants as release
1.0's top, with the same two survivors of the main bench (*Ising core plan*,
section "Mutants", top 0 and top 103).

.. list-table::
   :header-rows: 1

   * - draw
     - caught, both benches
     - caught, main bench alone
     - survivors
   * - all modules
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 0
   * - control
     - 20 of 20 (100%)
     - 19 of 20 (95.0%)
     - 103, main bench alone

- Mutant 0 (``sum_row[0]`` stuck at 0 in ``tile_noise.v``, line 124) is
  equivalent, so no test can catch it. ``carry_row[0]`` is always 0, bit 0
  of the final sum carries nothing into bit 1, and the threshold takes bits
  24 to 9. The sign-off proof leaves it undecided after its minute. This is
  our reasoning and not a proof that we ran.
- Mutant 103 (``message_write_pointer == index`` stuck at 1 in
  ``rx_lookup.v``) is caught by ``message_buffer`` of the extra bench.
  The extra bench does not count at a release, where the main bench's 95.0%
  stands against the bar of 14 of 20.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0
     - release 1.1
   * - worst setup at SS, functional mode
     - +10.3 ps
     - +10.3 ps
   * - ``u_host/cfg_addr[7]`` to ``u_schedule/temperature[1]``, hold at FF
     - +2.2 ps
     - +2.2 ps
   * - worst ``rdata`` setup at SS
     - +286.1 ps
     - +235.5 ps
   * - worst ``rresp`` and ``bresp`` setup at SS
     - +293.6 ps, +386.8 ps
     - +249.4 ps, +305.6 ps
   * - worst ``response_data`` setup at SS (host access unit, untouched)
     - +101.0 ps
     - +101.0 ps
   * - worst hold at the response registers at FF
     - +50.2 ps
     - +64.4 ps

``flow/eco/paths.tcl`` read both columns from the finals of the same build
(``make eco-paths``), with the flow SPEF and the functional SDC. The patch
touches neither of the first two paths, since neither passes the AXI slave.

The figure of 51 ps that this record first gave compared the worst
``rdata`` register of each release, which are not the same register.
Register by register the loss is larger, 48.3 to 58.3 ps at ``rdata[15:0]``,
37.8 to 45.6 ps at ``rdata[31:16]``, 44.2 and 47.2 ps at ``rresp`` and 81.2
and 79.1 ps at ``bresp``. Release 1.2 traced it (*Release 1.2 change*,
section "Loss at the response registers"). The forcing gates take 34 to
46 ps each, not the 18 ps of the budget, and the five select-gate inputs
that the patch put on ``u_host/response_valid`` slow its INVx1 driver. No
wiring or placement fault was found, and every response register keeps
over 235 ps.

Open
----

- The release steps ran on the first build's folder, whose finals equal
  the second build's by content digest (``runs/release_1.1.digest``).
- The sign-off DRC ran on 305 of the top's 1,521 windows in each of the
  three top runs, the same windows each time. Of the 9 windows that the
  patch's cells and wires touch, 5 were drawn and 4 were not (column 8,
  rows 2 to 4, which only the M3 wire of ``request_write`` crosses, and
  column 9, row 1). Release 1.2's seeded runs drew them on release 1.2's
  GDS, which equals release 1.1's there (*Release 1.2 change*). In the
  rebuild at commit fa7ce96, the runs with seeds 2 and 6 on release 1.1's
  own GDS drew them too and passed with 0 markers, and ``make
  signoff-release-1.1`` gave ``SIGNOFF PASS ising_core_eco1: 30 passed``
  (``runs/eco_release_1.1_windows.txt``).
