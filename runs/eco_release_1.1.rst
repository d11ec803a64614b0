Release 1.1 ECO
===============

Release 1.1 adds the read-only register ``CORE_ID`` at ``0x30230`` to
release 1.0's routed top as a functional ECO (*Ising core interface*,
section "CORE_ID"). The tiles, their views and every release 1.0 script stay
as they are. This record holds what the ECO's trial runs on release 1.0's
release build gave. The whole chain on an empty build folder has not yet
run, so no figure here is signed off.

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
fits it nearest its load. The patch record on the trial gave these counts.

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

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - trial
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
     - 57
     - 57

The frozen check counts no fill cell and no cell without a signal pin, so
the spare ties and the fill do not enter these figures.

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
- The window took about 13 minutes on the trial, with 0 violations after
  detailed route. The last trial reached the scratch route's end in 745 s
  and then stopped on a fault in the report step, which is mended and has
  not run since.

After the splice, ``compare_wires.tcl`` and ``compare_objects.tcl`` check
that every net off the patch list keeps its wires, against the patched
database and release 1.0's final one, and that every other object equals
the patched database's. We ran
both scripts on the tile's clock-tree database against itself, where they
passed (48,197 nets and 102,519 objects alike), and on the tile's placed
database against its clock-tree database, where they stopped with 2,548
nets and 5,294 objects that differ.

Equivalence
-----------

On the unrouted patch of an earlier trial, before the new masters were
limited to M1, ``signoff run --only equiv,structure,placement`` passed
equivalence, structure and placement. The current patch differs from that
one in two masters (NAND3x1 for NAND3x2) and the answer gates' place. It
has not been checked again.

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
     - not run
   * - ``u_host/cfg_addr[7]`` to ``u_schedule/temperature[1]``, hold at FF
     - +2.2 ps
     - not run
   * - worst ``rdata`` setup at SS
     - +286.1 ps
     - not run

The release 1.0 figures are from its sign-off runs (``runs/ising_core_backend.rst``)
and from ``flow/eco/paths.tcl`` on its release build. The patch touches
neither of the first two paths, since neither passes the AXI slave.

Open
----

- The ECO's route, finish, GDS and sign-off have not run end to end.
- ``make signoff`` on an empty build folder, the release runs and
  ``make handoff`` of release 1.1 have not run.
- The equivalence and structure verdicts above are from an earlier patch.
