Ising core integration
======================

``ising_core`` anneals 256 spins on one die. Four hardened ``spin_tile``
blocks of 64 spins sit in a 2 x 2 array under a top that holds the arbiter,
the link adapter, the schedule and an AXI4-Lite slave. The core talks to the
host over AXI4-Lite, to the die-to-die PHY over a credit-based link and to the
tester over 19 scan chains. It is built on ASAP7 for 1.0 GHz at SS, 0.63 V
and 100 C.

These notes are for the chip team that places the core on the die. What is
seen at the ports and in the registers is specified in *Ising core
interface*, and the design behind it in *Ising core plan*. The core is
released as 1.5. Release 1.1 added the register ``CORE_ID`` to release 1.0
by a functional ECO, and release 1.2 set its release field to 1.2 by a
metal-only change of release 1.1. Release 1.3 mended five faults of the
top's RTL and laid the top out again on release 1.0's tile. Releases 1.4
and 1.5 mend faults of the link adapter's resets, each with a new layout
of the top. The section "Open work" below lists what is left.

Hand-over
---------

Every view is written by ``make`` under ``build/``, which is not committed.
The constraint files are part of the checkout.

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - view
     - ``spin_tile``
     - ``ising_core``
     - target
   * - GDS
     - ``build/spin_tile/final.gds``
     - ``build/ising_core_eco5/final.gds``
     - ``tile-finish``, ``eco5-finish``
   * - LEF
     - ``build/spin_tile/views/spin_tile.lef``
     - ``build/handoff/ising_core/ising_core.lef``
     - ``tile-views``, ``handoff``
   * - Liberty
     - ``build/spin_tile/views/spin_tile_slow.lib``, ``_typical.lib``,
       ``_fast.lib`` (SS, TT, FF)
     - ``build/handoff/ising_core/ising_core_slow.lib``, ``_typical.lib``,
       ``_fast.lib`` (SS, TT, FF)
     - ``tile-views``, ``handoff``
   * - netlist
     - ``build/spin_tile/final.v``
     - ``build/ising_core_eco5/final.v``
     - ``tile-finish``, ``eco5-finish``
   * - SPEF
     - ``build/spin_tile/final.spef``
     - ``build/ising_core_eco5/final.spef``
     - ``tile-finish``, ``eco5-finish``
   * - DEF, database
     - ``build/spin_tile/final.def``, ``final.odb``
     - ``build/ising_core_eco5/final.def``, ``final.odb``
     - ``tile-finish``, ``eco5-finish``
   * - SDC, functional
     - ``constraints/spin_tile.func.sdc``
     - ``constraints/ising_core.func.sdc``
     - in the checkout
   * - SDC, scan shift
     - ``constraints/spin_tile.shift.sdc``
     - ``constraints/ising_core.shift.sdc``
     - in the checkout
   * - platform
     - ``build/platform/asap7``
     - same
     - ``platform``

- The top's netlist instantiates ``spin_tile`` four times, so the chip's
  netlist takes both files. The tile's SPEF is read once for each instance.
- The tile's Liberty views are timing models of the routed tile with its
  SPEF, one corner a session. The top's own stages use views of the placed
  tile (``build/spin_tile/views/placed``, target ``top-tile-views``) until the
  routed views exist, and ``TOP_VIEWS=build/spin_tile/views`` switches them.
- The SPEF at each level comes from the kit's one set of extraction rules and
  serves every corner.
- The SRAM macros (``fakeram_256x64``, ``fakeram7_2048x39``,
  ``fakeregfile_64x64``) ship no GDS and stay empty cells in both streams.
  Their layout comes with the memory release and is merged by the chip. The
  top's stream merges the tile's GDS when it exists and otherwise leaves
  ``spin_tile`` empty too.
- The macros have a typical Liberty view only. Our SDC derates them by 10% at
  SS and FF, and every figure that passes through them is an estimate.
- The mode SDCs in the checkout source the sign-off command's ``sdc.tcl`` for
  the mean clock arrival that the port delays count from. ``make handoff``
  writes the SDCs that a chip flow reads, with those delays as plain numbers
  (*Standalone SDC* below).

The functional SDC holds ``scan_en`` and ``test_mode`` at 0 and the shift
SDC holds both at 1, with every clock at 10 ns. *Constraints* gives the
budgets and each exception with its reason.

Technology set-up
~~~~~~~~~~~~~~~~~

``flow/setup_platform.sh`` (target ``platform``) copies the ASAP7 platform of
the installed flow to ``build/platform/asap7`` without any file of the
withdrawn ``fakeram_256x128``. It fails when the copy still holds such a file
or when any text file of the copy names the shape. Every stage of ours reads
the kit from that copy.

- The synthesis recipe fails when a synthesized netlist names
  ``fakeram_256x128``.
- ``scripts/check_withdrawn_macro.sh`` takes any number of netlists and fails
  when one names it. ``make ci`` runs it on both synthesized netlists.

We ask the chip team to build its kit with the same script, or with the same
exclusion, and to run the check on the chip's own netlist.

Release 1.1
-----------

Release 1.1 is release 1.0's routed top with the read-only register
``CORE_ID`` at ``0x30230`` added as a metal and placement patch in fill
sites (``runs/eco_release_1.1.rst``). The tiles and every port are as in
release 1.0.

.. list-table::
   :header-rows: 1

   * - files
     - in release 1.1
   * - ``ising_core.gds``, ``ising_core.v``, ``ising_core_supply.v``,
       ``ising_core.spef``
     - new, from the ECO's final database
   * - ``ising_core_*.lib``
     - new, from the ECO's flat netlist
   * - ``ising_core.lef``
     - unchanged, checked equal to release 1.0's by ``make handoff``
   * - ``ising_core_*.sdc``
     - rewritten by the same script on the ECO's final database, checked
       against the project's SDC, and not byte-equal to release 1.0's
   * - every ``spin_tile`` file
     - unchanged, checked equal to release 1.0's by digest

Software reads ``CORE_ID`` with one AXI4-Lite read at ``0x30230``. It
answers ``0x1004_0101`` with OKAY whenever the core answers, running or
not. Bits 31 to 20 give the spins on the die, 19 to 16 the tiles, 15 to 8
the major and 7 to 0 the minor release. Release 1.0 answers the same
address with DECERR, which tells the two apart.

Release 1.1's route stage warns on new router markers, with a comment that
the sign-off DRC passes such shapes. No run of release 1.1 showed that, and
its sign-off DRC never drew 4 of the 9 windows that its patch touches.
Release 1.2 read the one new marker as geometry and found no polygon
narrower than the M3 rule there (*Release 1.2 change*, section "Release
1.1's marker"), so release 1.1's GDS carries no DRC error at the marker.
Release 1.2's seeded DRC runs drew every window of the patch on release
1.2's GDS, which equals release 1.1's outside window (8, 1). Runs with the
same seeds on release 1.1's own GDS drew all 9 windows as well and passed
with 0 markers (``runs/eco_release_1.1_windows.txt``).

Release 1.2
-----------

Release 1.2 is release 1.1's final top with release bits 0 and 1 moved to
the spare ties beside them. Only the wires and vias of the two nets that
those bits drive change (``runs/eco_release_1.2.rst``). Every cell and fill
cell, the tiles and every port are as in release 1.1.

.. list-table::
   :header-rows: 1

   * - files
     - in release 1.2
   * - ``ising_core.gds``
     - new, with the masks of M1, V1, M2, V2, M3, V3 and M4 changed and
       every other layer equal to release 1.1's
   * - ``ising_core.v``, ``ising_core_supply.v``
     - new, the two tie cells that drive bits 0 and 1 changed
   * - ``ising_core.spef``, ``ising_core_*.lib``
     - new, from release 1.2's final database and flat netlist
   * - ``ising_core.lef``
     - unchanged, checked equal to release 1.0's by ``make handoff``
   * - ``ising_core_*.sdc``
     - rewritten by the same script on release 1.2's final database and
       checked against the project's SDC
   * - every ``spin_tile`` file
     - unchanged, checked equal to release 1.0's by digest

``make eco2-masks`` lists the layers that differ between the two GDS files.
The M1 mask changes only by the VIA12 landings on the tie pins.

Software reads ``CORE_ID`` at ``0x30230``. Release 1.2 answers
``0x1004_0102``, release 1.1 answers ``0x1004_0101``, and release 1.0
answers DECERR.

Each release bit ``N`` is pin ``B1`` of the AO22
``u_axi/core_id_rdata_N_gate``, driven by one of the two ties
``u_axi/release_bits[N].u_bit/...`` beside it, and the other is left open.
After release 1.2 the names no longer say which is in use, so a later
change finds the tie in use from the net on ``B1``
(``flow/eco/release_change.py`` does). The ties in use now are these.

.. list-table::
   :header-rows: 1

   * - bits
     - value
     - tie in use
     - open spare
   * - 0
     - 0
     - ``spare_low.u_tie`` (TIELO)
     - ``high.u_tie`` (TIEHI)
   * - 1
     - 1
     - ``spare_high.u_tie`` (TIEHI)
     - ``low.u_tie`` (TIELO)
   * - 2 to 7, 9 to 15
     - 0
     - ``low.u_tie`` (TIELO)
     - ``spare_high.u_tie`` (TIEHI)
   * - 8
     - 1
     - ``high.u_tie`` (TIEHI)
     - ``spare_low.u_tie`` (TIELO)

A later metal-only change moves the driver of the bit's net from the tie in
use to the open one, so the net keeps its name. Its configuration starts
``[frozen]`` from the last release's final database with ``base_layers``,
and its goals count each tie that takes over a bit as added and each tie
that it leaves as removed, since the frozen check counts only cells with a
connected signal pin.

Release 1.3
-----------

Release 1.3 mends five faults of release 1.2's top RTL and lays the top out
again from the patched RTL on release 1.0's tile (``runs/release_1.3.rst``).
The ports, pins, outline, floorplan, constraints and flow stages are
release 1.0's, with the spare ties below added at placement. The top's
cells and wires are new.

.. list-table::
   :header-rows: 1

   * - files
     - in release 1.3
   * - ``ising_core.gds``, ``ising_core.v``, ``ising_core_supply.v``,
       ``ising_core.spef``, ``ising_core_*.lib``
     - new, from release 1.3's final database and flat netlist
   * - ``ising_core.lef``
     - unchanged, checked equal to release 1.0's by ``make
       handoff-unchanged-check``
   * - ``ising_core_*.sdc``
     - rewritten by the same script on release 1.3's final database
   * - every ``spin_tile`` file
     - unchanged, release 1.0's

What the chip sees changes in five places, each now as *Ising core
interface* states it.

- AXI ready falls at the first ``axi_clk`` edge after ``core_rst_n`` falls,
  as after ``axi_rst_n``. ``core_rst_n`` has a second synchronizer, on
  ``axi_clk``, and its wire to both is bounded as before.
- A reset of one domain alone no longer sends a stale TX beat or applies a
  stale correction. The unit reset of the link FIFOs takes about 3 ns
  longer.
- A stop lets the flip of the trial in flight issue, and running clears up
  to 12 core cycles after the stop. Host software reads ``STATUS`` until
  running is clear before a write that running refuses.
- A trial's flip goes to the link when the link was enabled at the trial's
  start.
- The first trial of each step uses that step's temperature.

Software reads ``CORE_ID`` at ``0x30230``. Release 1.3 answers
``0x1004_0103``.

Each release bit ``N`` is driven by ``u_axi/release_bits[N].u_bit/high.u_tie``
(TIEHI) for bits 0, 1 and 8 and by ``.../low.u_tie`` (TIELO) for the
others, each on its net ``u_axi/core_id[N]``. The placement puts a tie of
the other value beside each, ``spare_low.u_tie`` or ``spare_high.u_tie``,
left open. A later metal-only change moves the driver of the bit's net to
the spare, as release 1.2 did.

Release 1.5
-----------

Release 1.5 mends one more fault of the link adapter's resets and lays the
top out again from the patched RTL on release 1.0's tile, by the same flow
(``runs/release_1.5.rst``). The ports, pins, outline, floorplan, constraints,
spare ties and flow stages are release 1.4's. The top's cells and wires are
new, and the hand-off files change as in release 1.4.

What the chip sees changes as *Ising core interface*, section "Resets",
states it. These hold since the release named.

- Release 1.5. A link reset within a core reset, over its end or just
  after its release, no longer raises the link fault. Before, after an odd
  number of beats without credit since the last link reset, such a pair set
  ``STATUS`` bit 3.
- Release 1.4. A core reset alone does not raise the link fault.
- Release 1.4. Resets of the two domains, or two of one domain, may overlap
  in any order. The partner holds 64 credits once the resets are over and
  its beats have drained, and no word is read or credited that holds no
  beat.

``CORE_ID`` still answers ``0x1004_0103``, so software cannot tell releases
1.4 and 1.5 from release 1.3 by it. The release bits stay metal-programmable
through the spare ties above.

The unit reset handshake of the link FIFOs has no reset value. Its
requests, acknowledges, pending marks and ``fifo_clear`` registers in
``u_link/u_core_control`` and ``u_link/u_link_control``, their four two-flop
synchronizers, and the FIFO pointers with their synchronizers power up at
any value, and the handshake completes from there. A pending mark takes
the acknowledge's copy while its domain is in reset. A four-state
gate-level simulation holds these registers unknown for ever, so it must
set each of them to 0 or 1 once both clocks have run two edges into the
resets, as ``four_state_tb`` does from a seed.

Hand-off files
--------------

``make handoff`` writes the views of both levels into
``build/handoff/spin_tile`` and ``build/handoff/ising_core``. Every file comes
from the level's final database (``final.odb``, ``final.spef``,
``final.gds``, ``final.v``) or, for the tile's LEF and Liberty, from the
views that the top was built on. The rule runs no flow stage of its own, but
make brings those databases up to date first.

The files of release 1.2 were written by ``make release`` on the finals of
``make signoff`` at commit 098ded9 in the same build folder
(``runs/release_1.2.digest``). ``runs/release_1.2_handoff.digest`` gives
the top's files, and ``runs/release_1.0_handoff.digest`` the tile's, which
release 1.2 keeps. The files of release 1.1 were written by ``make
release`` on the finals of ``make signoff`` at commit 9d776af, which equal
those of commit f1c2e2a (``runs/release_1.1.digest``, and
``runs/release_1.1_handoff.digest`` for its top's files). The files of release 1.0 were written by ``make release``
at commit 61e4523, and ``runs/release_build.rst`` gives a checksum for
each.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - file
     - level
     - corner or mode
     - made by
   * - ``spin_tile.gds``
     - tile
     -
     - copy of ``final.gds``
   * - ``spin_tile.lef``
     - tile
     -
     - copy of the view from ``tile-views``
   * - ``spin_tile_slow.lib``
     - tile
     - SS
     - copy of the view from ``tile-views``
   * - ``spin_tile_typical.lib``
     - tile
     - TT
     - copy of the view from ``tile-views``
   * - ``spin_tile_fast.lib``
     - tile
     - FF
     - copy of the view from ``tile-views``
   * - ``spin_tile_slow_early.lib``
     - tile
     - SS, early paths
     - copy of the view from ``tile-views``
   * - ``spin_tile_typical_early.lib``
     - tile
     - TT, early paths
     - copy of the view from ``tile-views``
   * - ``spin_tile_fast_early.lib``
     - tile
     - FF, early paths
     - copy of the view from ``tile-views``
   * - ``spin_tile.v``
     - tile
     -
     - copy of ``final.v``, no supply pins
   * - ``spin_tile_supply.v``
     - tile
     -
     - ``flow/handoff/netlist.tcl``, with ``VDD`` and ``VSS``
   * - ``spin_tile.spef``
     - tile
     - every corner
     - copy of ``final.spef``
   * - ``spin_tile_func_slow.sdc``
     - tile
     - ``func``, SS
     - ``flow/handoff/standalone_sdc.tcl``
   * - ``spin_tile_func_fast.sdc``
     - tile
     - ``func``, FF
     - ``flow/handoff/standalone_sdc.tcl``
   * - ``spin_tile_shift_slow.sdc``
     - tile
     - ``shift``, SS
     - ``flow/handoff/standalone_sdc.tcl``
   * - ``spin_tile_shift_fast.sdc``
     - tile
     - ``shift``, FF
     - ``flow/handoff/standalone_sdc.tcl``
   * - ``ising_core.gds``
     - top
     -
     - copy of ``final.gds``
   * - ``ising_core.lef``
     - top
     -
     - ``flow/handoff/top_views.tcl``, in the TT session
   * - ``ising_core_slow.lib``
     - top
     - SS
     - ``flow/handoff/top_timing_model.tcl``
   * - ``ising_core_typical.lib``
     - top
     - TT
     - ``flow/handoff/top_timing_model.tcl``
   * - ``ising_core_fast.lib``
     - top
     - FF
     - ``flow/handoff/top_timing_model.tcl``
   * - ``ising_core_slow_early.lib``
     - top
     - SS, early paths
     - ``flow/handoff/top_timing_model.tcl``
   * - ``ising_core_typical_early.lib``
     - top
     - TT, early paths
     - ``flow/handoff/top_timing_model.tcl``
   * - ``ising_core_fast_early.lib``
     - top
     - FF, early paths
     - ``flow/handoff/top_timing_model.tcl``
   * - ``ising_core.v``
     - top
     -
     - copy of ``final.v``, no supply pins
   * - ``ising_core_supply.v``
     - top
     -
     - ``flow/handoff/netlist.tcl``, with ``VDD`` and ``VSS``
   * - ``ising_core.spef``
     - top
     - every corner
     - copy of ``final.spef``
   * - ``ising_core_func_slow.sdc``
     - top
     - ``func``, SS
     - ``flow/handoff/standalone_sdc.tcl``
   * - ``ising_core_func_fast.sdc``
     - top
     - ``func``, FF
     - ``flow/handoff/standalone_sdc.tcl``
   * - ``ising_core_shift_slow.sdc``
     - top
     - ``shift``, SS
     - ``flow/handoff/standalone_sdc.tcl``
   * - ``ising_core_shift_fast.sdc``
     - top
     - ``shift``, FF
     - ``flow/handoff/standalone_sdc.tcl``

- Every file is a target of its own under ``build/handoff``, and
  ``handoff`` builds them all.
- The top's netlists instantiate ``spin_tile`` and leave its contents to the
  tile's files. The SRAMs stay empty cells in both GDS files, as in the
  streams they are copied from.
- The top's Liberty is a timing model of the routed top, one corner a
  session, written from the flat netlists of the top and the tiles with
  each tile's SPEF and the SRAMs' typical view. Its SDC holds only the three
  clocks, propagated, with no uncertainty. The sign-off derates are built
  into its setup and hold tables, and the chip applies its own to the
  clock-to-output arcs. ``scan_en`` and ``test_mode`` are left free, so the
  arcs cover both modes.
- The top's LEF is an abstract of the routed top with its supply pins on the
  M9 straps.
- A Liberty arc holds one clock-to-output table. The view of a corner
  carries the late paths and the early view of the same corner the early
  ones, which are up to 30 ps shorter at SS. A timer reads the first with
  ``read_liberty -max`` (or plainly) and the second with ``-min``. Timing
  hold against the late view alone is optimistic by that much.
- The transition tables give the slew at the port, after the block's
  internal wire, at each load and clock slew.

Standalone SDC
~~~~~~~~~~~~~~

The project's mode SDCs count each port delay from the clock arrival at one
register near the mean of the routed tree, which they find with the
sign-off command's ``sdc.tcl``. The hand-off SDCs carry the same delays as plain
numbers against the clock, so a chip flow reads them without that file.

The arrival differs between corners. At the top, ``core_clk`` reaches its
registers about 190 ps later at SS than at FF, so each mode gets one SDC for
SS and one for FF. There is none for TT.

- ``standalone_sdc.tcl`` reads the final database with the corner's Liberty
  and the level's SPEF, evaluates the project's SDC and records each port
  delay and its reference register.
- A ``-max`` delay takes the register's late arrival and a ``-min`` delay its
  early arrival, each with the SDC's derates. An input delay adds the
  arrival and an output delay subtracts it.
- The rest of the project's SDC is copied as it stands, with its comments. A
  loop that set port delays is written out with its ports, and the clocks
  are set propagated.
- The first line of each file names the generator, the source SDC, the
  database and the corner.

``make handoff-sdc-check`` times each level, mode and corner twice on the
final database and SPEF, once with the project's SDC and once with the
hand-off SDC. It fails when WNS, TNS or the worst slack through any port
differs by more than 0.5 ps, for setup or for hold. The figures below are
from the finals of release 1.0 and equal those of the closure pass. The two
SDCs gave the same slack within 0.001 ps in every row.

.. list-table:: Slack with the project's SDC (ps)
   :header-rows: 1

   * - level and mode
     - corner
     - setup WNS
     - hold WNS
     - largest port difference
   * - tile, ``func``
     - SS
     - 8.615
     - 27.499
     - 0.000
   * - tile, ``func``
     - FF
     - 315.927
     - 7.041
     - 0.000
   * - tile, ``shift``
     - SS
     - 6006.664
     - 45.594
     - 0.000
   * - tile, ``shift``
     - FF
     - 6291.072
     - 11.281
     - 0.000
   * - top, ``func``
     - SS
     - 10.274
     - 35.712
     - 0.001
   * - top, ``func``
     - FF
     - 343.962
     - 2.209
     - 0.001
   * - top, ``shift``
     - SS
     - 760.509
     - 49.211
     - 0.001
   * - top, ``shift``
     - FF
     - 886.202
     - 10.180
     - 0.001

TNS was 0 in every row. Our timing reads ``final.spef``, while sign-off
extracts afresh, but these rows match the sign-off runs' slack.

``make handoff-sdc-cases`` edits the top's ``func`` SDC at SS so that
``core_run`` arrives 0.6 ps later (``tests/cases/handoff_sdc``). The check
must then fail on that port, and it does (setup slack 211.559 ps against
210.959 ps).

Outline
-------

The sizes below are from the placement records. The top's die follows from
the tile's outline, so a new tile outline moves the top die with it.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - value
     - run
   * - tile die, core
     - 135.54 x 162.00 um, 131.22 x 157.68 um (52.0%)
     - *Spin tile through placement*, section "Floorplan and placement"
   * - tile outline under the top
     - 138.46 x 166.32 um
     - *Top level through global placement*, section "Inputs"
   * - top die, core
     - 382.32 um square, 378.0 um square, margin 2.16 um
     - *Top level through global placement*, section "Floorplan"
   * - channels between tiles
     - 11.88 um both ways
     - same
   * - west strip, north strip
     - 89.2 um, 33.5 um
     - same

The tile grew from the first outline to the second with later RTL, before the
last top run. Sizes are width by height.

.. list-table:: Tiles in the top
   :header-rows: 1

   * - instance
     - orientation
     - origin (um)
   * - ``u_tile0``
     - R0
     - (91.37, 2.16)
   * - ``u_tile1``
     - MY
     - (241.70, 2.16)
   * - ``u_tile2``
     - MX
     - (91.37, 180.36)
   * - ``u_tile3``
     - R180
     - (241.70, 180.36)

The boundary map and the two link FIFOs are flipped (MY) and flush with the
west core edge. The map is flush with the north core edge, and the RX and TX
FIFOs sit below it with 4 um gaps.

Pins
~~~~

The north and east edges carry no pins. The top's pins are placed by
``flow/top/floorplan.tcl`` in three regions.

.. list-table::
   :header-rows: 1
   :widths: 26 40 10 10

   * - edge and span
     - ports
     - layer
     - count
   * - west, beside the two FIFOs
     - ``link_rx_*``, ``link_tx_*``, ``link_clk``, ``link_rst_n``
     - M6
     - 70
   * - south, under the west strip
     - ``s_axi_*``, ``core_run``, ``core_irq``, ``core_rst_n``, ``axi_clk``,
       ``axi_rst_n``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - M5
     - 136
   * - south, at the foot of the channel between ``u_tile0`` and ``u_tile1``
     - ``core_clk``, ``scan_en``, ``scan_in[18:3]``, ``scan_out[18:3]``
     - M5
     - 34

- The link pins are on M6 so that they can cross the FIFOs' M1 to M4
  obstructions.
- The ports that reach the tiles enter at the channel, the shortest way to
  the tile pins. The top placement record was made while ``core_clk`` was
  still among the pins under the west strip.
- The tile's 153 signal pins are on M4 along the northern third of its east
  edge (in R0), and its supply pins are its M6 straps.

Keep-out
~~~~~~~~

The die's process monitor takes a 30 x 30 um square at the north-east corner
of the top, from (352.32, 352.32) to (382.32, 382.32) um. The north-east tile
ends at y = 346.68 um, 5.64 um below it.

- The square has a placement blockage and routing obstructions on M1 to M4.
- Rows stop short of it, so it holds no cell, tap, endcap or rail.
- Layers from M5 up are not blocked there. The top's M5 straps, its signal
  routing up to M7 and the M8 and M9 grid may cross the square.

Supply
------

The core has one supply, ``VDD`` and ``VSS``. The top's grid is a mesh of M8
and M9 straps, 1.6 um wide at a 10.8 um pitch, with its pins on M9. We expect
the chip to feed it from above onto the M9 straps across the whole die, from
the bumps or the chip's upper grid, and not from the die edge.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - level
     - grid
   * - top
     - M1 and M2 rails, M5 straps at 5.4 um, M8 and M9 mesh, stacked vias
       from M9 down to the tiles' M6 straps, M5 straps at 2.16 um over the
       three SRAMs
   * - tile
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, M6 straps as its supply
       pins, nothing above M6, M5 straps across the SRAMs' M4 pins

The static IR drop may be at most 3% per rail, at the typical corner (0.70 V)
with the workload's activity. A tile's current flows through the top's grid to
the tile's M6 pins and then through the tile's grid to its rails. The two
drops are in series and add at a tile's cells, so the 3% is split between the
levels.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - at 0.70 V
     - measured from
   * - tile
     - 1.0%
     - 7 mV
     - its M6 supply pins
   * - top
     - 2.0%
     - 14 mV
     - its M9 supply pins
   * - sum
     - 3.0%
     - 21 mV
     -

The 3% counts from our M9 pins. Any drop in the chip's grid above them is the
chip's own. The macros count 1.5 mW each for the 32 coupling macros and 0.8 mW
each for the other three, 50.4 mW in all. The top's last sign-off run
counted each tile at its own run's 48.2 mW and read 1.12% on VSS and 0.82%
on VDD, on the 10.8 um mesh. With the tile's 0.33% the sum is 1.45%.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 30 48

   * - clock
     - period
     - source
     - what the chip must provide
   * - ``core_clk``
     - 1.0 ns
     - chip clock unit
     - a clean clock at the pin
   * - ``axi_clk``
     - 2.0 ns
     - ``core_clk`` divided by two in the chip clock unit
     - its own port, rising edges aligned with ``core_clk`` at our pins
   * - ``link_clk``
     - 1.6 ns
     - die-to-die PHY
     - the PHY's clock, with its link data and credits

- ``axi_clk`` is declared on its port from the same origin as ``core_clk``,
  so the hand-over between the AXI slave and the core is timed as
  synchronous at 1.0 ns in both directions, without a multicycle path. Our
  ``axi_clk`` tree is built to the same insertion as ``core_clk`` at the AXI
  slave. The constraints allow no skew between the two at our pins, so any
  skew the chip leaves there comes out of the hand-over's setup and hold.
- ``link_clk`` is asynchronous to both. It meets ``core_clk`` only through
  the two-clock FIFOs and two-flop synchronizers, each crossing bounded to
  1.0 ns.
- Port delays count from the mean clock arrival at our registers of the
  port's clock, so our insertion delay is part of the outside budget.

Insertion delays from the clock port, in ps, with a zero slew at the port
and the sign-off derates (early 0.95, late 1.05). The earliest and latest
are the early and late arrivals that ``report_clock_latency`` gives over
the level's clock pins. The mean is the mean late arrival at the
registers, which the port delays count from.

.. list-table:: Clock insertion, release build of commit e6f81c9
   :header-rows: 1

   * - level and clock
     - corner
     - mean
     - earliest
     - latest
   * - top, ``core_clk``
     - SS
     - 464.1
     - 397.8
     - 598.8
   * - top, ``core_clk``
     - TT
     - 350.1
     - 303.0
     - 470.9
   * - top, ``core_clk``
     - FF
     - 283.0
     - 244.7
     - 393.2
   * - top, ``axi_clk``
     - SS
     - 483.6
     - 446.8
     - 521.9
   * - top, ``axi_clk``
     - TT
     - 362.9
     - 335.7
     - 391.2
   * - top, ``axi_clk``
     - FF
     - 291.1
     - 269.6
     - 313.5
   * - top, ``link_clk``
     - SS
     - 94.0
     - 80.9
     - 119.9
   * - top, ``link_clk``
     - TT
     - 68.8
     - 59.6
     - 86.6
   * - top, ``link_clk``
     - FF
     - 54.9
     - 47.7
     - 68.3
   * - tile, ``core_clk``
     - SS
     - 280.3
     - 234.3
     - 337.9
   * - tile, ``core_clk``
     - TT
     - 204.2
     - 170.8
     - 249.7
   * - tile, ``core_clk``
     - FF
     - 160.7
     - 135.1
     - 201.0

The top's figures are from ``flow/handoff/top_views.tcl`` on the final
database and SPEF, the tile's from the tile's views stage
(``flow/tile/views.tcl``). The latest ``core_clk`` pins at the top are the
centre registers on the long spur (design review, R21). At the tile the
latest pins are the coupling SRAMs' clocks.

.. list-table:: Outside budgets
   :header-rows: 1

   * - ports
     - clock
     - input and output delay, max
   * - ``link_*``
     - ``link_clk``
     - 0.72 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - 1.0 ns
   * - ``core_run``, ``core_irq``
     - ``core_clk``
     - 0.45 ns
   * - ``scan_in[1]``, ``scan_out[1]``, functional mode
     - ``axi_clk``
     - 1.0 ns
   * - ``scan_in[2]``, ``scan_out[2]``, functional mode
     - ``link_clk``
     - 0.8 ns
   * - other ``scan_in``, ``scan_out``, functional mode
     - ``core_clk``
     - 0.1 ns
   * - every port, shift mode
     - each clock at 10 ns
     - 3.0 ns

The scan ports carry nothing in the functional mode, and their budgets
there only keep every endpoint constrained. The chip should hold them idle
in that mode. Minimum delays are 0. Inputs are timed with a
``BUFx4_ASAP7_75t_R`` driver.
Outputs carry 4 fF, and the AXI and sideband outputs 10 fF.

Resets
------

``core_rst_n``, ``axi_rst_n`` and ``link_rst_n`` are active low, one for each
clock domain. Each is asserted asynchronously and released through a two-flop
synchronizer in its own domain, and ``core_rst_n`` through a second one on
``axi_clk`` for the AXI slave, so the chip may release it without regard to
the clock. Each can be asserted alone, at any time, also while another is
held or its unit reset of the link FIFOs is still in progress. What each does
is specified in *Ising core interface*, section "Resets".

The rest of each domain resets synchronously from its synchronizer, so the
domain's clock must run while its reset is held. The FIFO pointers and the
unit reset handshake have no reset (section "Release 1.5").

- No port accepts a transfer while the logic behind it is in reset.
- SRAM contents survive every reset.
- ``test_mode`` bypasses the four synchronizers. It must be low in normal
  operation.

Test
----

All functional flops are scan flops, with a synchronous reset except the link
FIFO pointers. Only the reset synchronizers are outside scan. Clock gates take
their test enable from ``scan_en``, so gated flops shift. The SRAMs are not in
the chains.

Shift runs at 100 MHz on all three clock ports with ``scan_en`` and
``test_mode`` high. A chain stays in one clock domain and has no lockup
latch.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops in the placement records
   * - 0
     - ``core_clk``, top
     - 2,264
   * - 1
     - ``axi_clk``, top
     - 161
   * - 2
     - ``link_clk``, top
     - 168
   * - 3 to 6, 7 to 10, 11 to 14, 15 to 18
     - ``core_clk``, ``u_tile0`` to ``u_tile3``, four each
     - 903 each

Chain 0 sets the shift length, about 23 us a load. The chains are stitched by
location after placement, so their order and length change with each
placement. The chip's test flow must read them from the final netlists.

The ASAP7 scan flops (``SDFH``) have an inverting output only, and
each flop's scan input takes the previous flop's ``QN``. Every flop therefore
inverts the shifted bit. Pattern generation must allow for the alternating
polarity along a chain, and a chain of odd length delivers its input
inverted at ``scan_out``. ``make scan-shift-tile`` and ``scan-shift-top``
shift through every chain and report each chain's polarity.

Board rules
-----------

These come from *Ising core interface* and hold for every die on a board.

- The board must release the partner's transmitter from link reset no later
  than this die's receiver, or the first credit grants are lost (section
  "Resets").
- The host writes a symmetric coupling matrix with a zero diagonal, across
  dies too, and keeps every bias within 2^19 - 1 - 4096 = 520,191 in magnitude
  (the opening section).
- Flips in flight across a link reset are lost. To recover, with every die
  stopped and the links idle, the host writes each die's boundary state from
  the spin images of the dies that its map covers, then writes every field's
  bias and starts (section "Resets").
- The host writes every field's bias before each start.
  A start is refused with SLVERR until all 256 fields have been written
  since the last start or core reset (STATUS bit 5, section "Start and
  stop").
- Each die's running and best energies are its own share. The host computes
  the board's energy from the dies' captured spins and the couplings,
  because coupled spins on two dies can flip within one link delay (section
  "Energy and best state").
- ``core_run`` is sampled on ``core_clk``, so all dies of a board can start on
  one edge when the board drives it to each die with the sideband budget.

The credit round trip on the two dies is about 19 ns (estimate, *Ising core
plan*, section "Link bandwidth and credits"). The PHYs and the board's link
fabric can add about 83 ns before the link falls below its full rate, or
about 125 ns before corrections fall below 8 per trial. That latency belongs
to the board and must be confirmed there.

Open work
---------

Release 1.5 gives SIGNOFF PASS at ``spin_tile`` and ``ising_core_eco5`` in
the whole runs of ``make signoff`` from an empty build folder, and every own
check passes (``runs/release_build.rst``, section "Release 1.5").
``make release`` in the same build folder gave SIGNOFF PASS in ``signoff run
--release`` at both levels and wrote every hand-off view, which pass the
view, SDC and unchanged-file checks.
``signoff/pending`` is empty. What is left lies within its limits, except
the first item, which breaks a rule of the interface that no check covers.

- A second link reset that begins while the core side still acknowledges
  the first link reset's request can raise the link fault although it finds
  the core side stopped. The new request waits until that acknowledge
  falls, and the core side runs for a few cycles in between. A probe found
  it with the second reset 7.3 to 11.9 ns after the first's release, the
  first lying over the end of a core reset. Software that resets the link
  twice in quick succession should clear ``STATUS`` bit 3 afterwards.
- The top's setup is +0.06 ps at SS, from
  ``u_schedule/g_step[11].entry[31]`` into ``u_schedule/temperature[10]``,
  and its hold +0.03 ps at FF, from ``u_arbiter/cand_spin_held`` into
  ``u_host``'s response registers, the thinnest of any release.
- The worst slew is 284.3 ps at SS against 320 ps, on an input of the
  host logic.
- ``CORE_ID`` reads ``0x1004_0103`` as in release 1.3. A metal-only change
  through the spare ties can set the minor release to 5.
- The unit reset handshake's registers and the FIFO pointers have no reset
  value, so a four-state gate-level simulation must set them to 0 or 1
  (section "Release 1.5").
- The sign-off DRC of each run checks 305 of the top's 1,521 windows. Each
  window it drew passed.
