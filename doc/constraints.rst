Constraints
===========

The core runs on three clocks. ``core_clk`` at 1 GHz clocks the tiles, the
arbiter, the host access and the core side of the link adapter. ``axi_clk``
is ``core_clk`` divided by two and enters on its own port with its rising
edges aligned, so we declare it from the same origin and time the paths
between the two as synchronous. ``link_clk`` at 625 MHz comes from the
die-to-die PHY and is unrelated to both. The tile sees ``core_clk`` alone.

Each level has one constraint file for each use. Sign-off reads the
functional and shift files. The flow reads its own file from synthesis on,
and sources it again once the clock tree is built, so that the port budgets
count from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - file
     - read by
     - ``scan_en``
     - ``test_mode``
   * - ``constraints/ising_core.func.sdc``, ``spin_tile.func.sdc``
     - sign-off, mode ``func``
     - held at 0
     - held at 0
   * - ``ising_core.shift.sdc``, ``spin_tile.shift.sdc``
     - sign-off, mode ``shift``
     - held at 1
     - held at 1
   * - ``ising_core.flow.sdc``, ``spin_tile.flow.sdc``
     - synthesis and the OpenROAD stages
     - free
     - held at 0

The tile has no ``test_mode`` port. Leaving ``scan_en`` free in the flow
times the shift paths (flop to scan input) at the functional clocks, so the
flow repairs their hold along with the functional paths.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period (ps)
     - ``shift`` period (ps)
     - setup uncertainty (ps)
     - hold uncertainty (ps)
   * - ``core_clk``
     - 1000
     - 10000
     - 30 (300 in shift)
     - 8
   * - ``axi_clk``
     - 2000
     - 10000
     - 60 (300 in shift)
     - 8
   * - ``link_clk``
     - 1600
     - 10000
     - 48 (300 in shift)
     - 8

Cells and nets are derated by 5% early and late. The SRAM macros
(``fakeram_256x64``, ``fakeram7_2048x39``, ``fakeregfile_64x64``) have a
typical Liberty view only, so their cell delays are derated by 10%, and every
figure that rests on them is an estimate.

Top port budgets
----------------

The top's budgets are the specification's limits. Every input is driven by
``BUFx4_ASAP7_75t_R``, every output carries 4 fF, and the AXI and sideband
outputs carry 10 fF. Each delay counts from the mean clock arrival at the
registers of its clock.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` max (ps)
     - ``shift`` max (ps)
     - min (ps)
   * - ``link_rx_*``, ``link_tx_*``
     - ``link_clk``
     - 720
     - 3000
     - 0
   * - ``s_axi_*``
     - ``axi_clk``
     - 1000
     - 3000
     - 0
   * - ``core_run``, ``core_irq``
     - ``core_clk``
     - 450
     - 3000
     - 0
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``axi_clk``
     - 1000
     - 3000
     - 0
   * - ``scan_in[2]``, ``scan_out[2]``
     - ``link_clk``
     - 800
     - 3000
     - 0
   * - other ``scan_in``, ``scan_out``
     - ``core_clk``
     - 100
     - 3000
     - 0
   * - ``core_rst_n``, ``axi_rst_n``, ``link_rst_n``
     - own domain
     - none, bounded
     - 3000
     - 0

The scan ports carry nothing in the functional mode. We give them a share
of their chain's period there only so that no endpoint is left
unconstrained. A core chain's ``scan_out`` leaves a tile's last flop behind
the tile's clock tree, 652 ps after the tile's clock pin at SS (tile views
of commit 651c7e4), and the chains of the north tiles then run 228 um down
the channel to the south edge. The core chains therefore get an outside
share of only 100 ps in this mode. Sign-off needs a share above zero.
Their first budget of 350 ps assumed 290 ps inside the tile and left these
paths up to 66 ps short after placement. In
shift, ``test_mode`` routes each reset pin past its synchronizer, so the
resets are timed as data of their own domain, and removal at the
synchronizers' reset pins counts. The flow file times that removal too. In the flow file ``scan_en``
has no outside delay, because it holds its value through each shift and each
capture.

Tile port budgets
-----------------

Every tile port is registered on both sides, and the tile's pins sit at the
tile corner that faces the array centre, where the top's port registers sit
in the channel crossing. The tile's input delay is therefore what the top's
launching register and the channel wiring take of the 1000 ps period, and its
output delay is what the wiring and the top's capturing register take. The
rest belongs to the tile.

We took the register and buffer figures from the kit's RVT Liberty in
OpenSTA (``SDFHx1`` driving ``BUFx4``, 40 fF on the broadcast net to four
tiles, about 10 fF on a return wire of 50 um). The top's clock branch to a
tile edge is about 300 ps, so 5% OCV moves it by 15 ps. The two trees are
built apart, and sign-off allows registers on port paths to sit 30 ps from
the mean arrival.

.. list-table:: Setup (max delay)
   :header-rows: 1

   * - item
     - input (ps)
     - output (ps)
   * - top register clock to output, SS
     - 70
     -
   * - broadcast buffer and channel wiring, SS
     - 120
     -
   * - return wiring and buffer, SS
     -
     - 60
   * - top register setup, SS
     -
     - 50
   * - OCV on the top's clock branch
     - 15
     - 15
   * - imbalance between the two trees
     - 30
     - 30
   * - sum
     - 235
     - 155
   * - budget
     - 250
     - 200

This leaves the tile 720 ps from pin to input register and 770 ps from
output register to pin, after the 30 ps of setup uncertainty. Only the reset
and the scan enable need most of it, because each fans out to every flop.

For hold we take no credit for the wiring. The extra 40 ps covers the OCV of
two 300 ps clock branches (about 30 ps) and the rest of the imbalance between
the top's tree and a routed tile, which only flat timing sees (design review,
R11).

.. list-table:: Hold (min delay)
   :header-rows: 1

   * - item
     - input (ps)
     - output (ps)
   * - top register clock to output, FF
     - +25
     -
   * - top register hold, FF
     -
     - -5
   * - extra margin for the two trees
     - -40
     - -40
   * - budget
     - -15
     - -45

The same budgets hold in every file of the tile. Shift raises each maximum
to 3000 ps and keeps the minimums, since hold does not scale with the period.
The tile's limits lock no port budget, so its sign-off configuration carries
these numbers as its own port limits.

Exceptions
----------

There are no clock groups, no disabled arcs and no full false paths.

.. list-table::
   :header-rows: 1

   * - exception
     - files
     - reason
   * - ``set_case_analysis 0 scan_en``
     - ``func``, both levels
     - shift is timed in its own mode
   * - ``set_case_analysis 0 test_mode``
     - ``func``, ``flow``, top
     - in normal operation every reset is released through its synchronizer
   * - ``set_case_analysis 1 scan_en``
     - ``shift``, both levels
     - every register takes its scan input
   * - ``set_case_analysis 1 test_mode``
     - ``shift``, top
     - the tester drives each reset past its synchronizer
   * - ``set_max_delay 1000 -ignore_clock_latency`` from the three reset pins
     - ``func``, ``flow``, top
     - asserted asynchronously, the pin's wire to its synchronizers is
       bounded. ``core_rst_n`` has two, on ``core_clk`` and on ``axi_clk``
   * - ``set_false_path -hold`` from the three reset pins
     - ``func``, top
     - the synchronizer takes up the release, so removal is not checked at the pin.
       The flow file instead gives each reset pin an input delay of 0 on its
       clock, as shift does, so that the flow buffers the synchronizers'
       reset pins for removal in shift
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``link_clk`` and
       the first stages of the ``core_clk`` synchronizers, and back
     - all three, top
     - bits of a Gray pointer land within one core cycle of each other. A
       reset request and a pointer are bounded apart and may land in either
       order, which the FIFO unit reset allows for (*Ising core interface*,
       section "Resets")
   * - ``set_false_path -hold`` on the same paths
     - all three, top
     - hold has no meaning between unrelated clocks
   * - ``set_max_delay 3000 -ignore_clock_latency`` from ``scan_en``
     - ``flow``, top
     - ``scan_en`` changes only between shift and capture, which run at the
       100 MHz shift rate, and it comes from the tester, not from
       ``core_clk``. Sign-off holds it by case analysis in both modes
   * - ``set_false_path -hold`` on the same paths
     - ``flow``, top
     - as above

Crossings
---------

``link_clk`` and ``core_clk`` meet only at the first stage of a
``bit_synchronizer``. The SDC finds these stages by their register name
(``first_stage`` in an instance whose name ends in ``_sync``) among the
registers of each clock, so a new synchronizer is covered without an edit.
Any other path between the two clocks is timed as synchronous and shows up
as a failing path.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - from
     - to
     - content
   * - ``u_link/u_lookup/u_write_pointer_sync``
     - ``link_clk``
     - ``core_clk``
     - RX FIFO write pointer, Gray
   * - ``u_link/u_receiver/u_read_pointer_sync``
     - ``core_clk``
     - ``link_clk``
     - RX FIFO read pointer, Gray
   * - ``u_link/u_transmitter/u_write_pointer_sync``
     - ``core_clk``
     - ``link_clk``
     - TX FIFO write pointer, Gray
   * - ``u_link/u_packer/u_read_pointer_sync``
     - ``link_clk``
     - ``core_clk``
     - TX FIFO read pointer, Gray
   * - ``u_link/u_link_control/u_core_request_sync``, ``u_link_ack_sync``
     - ``core_clk``
     - ``link_clk``
     - FIFO unit reset request and acknowledge
   * - ``u_link/u_core_control/u_link_request_sync``, ``u_core_ack_sync``
     - ``link_clk``
     - ``core_clk``
     - FIFO unit reset request and acknowledge
   * - ``u_link/u_core_control/u_overflow_sync``
     - ``link_clk``
     - ``core_clk``
     - overflow toggle for the link fault

The FIFO words cross inside the two-clock ``fakeregfile_64x64`` macros, which
have no arc between their clocks. ``axi_clk`` and ``core_clk`` are related
and their paths are timed.

Note that OpenSTA passes no rising edge through an ICG whose SE is held at 1.
In a plain ``sta`` session the shift mode therefore leaves the gated
registers untimed, while ``check_setup`` stays silent. Sign-off times them.

Checks
------

Three scripts hold the netlists and the placed databases to the targets that
sign-off does not measure. Each prints a line per check and exits non-zero
on any failure, or when it cannot read its input.

.. list-table::
   :header-rows: 1

   * - script
     - checks
   * - ``scripts/check_withdrawn_macro.sh NETLIST...``
     - no netlist names ``fakeram_256x128``
   * - ``python3 scripts/check_slvt_share.py NETLIST LEVEL``
     - SLVT cells are at most 28% of the level's standard cells (taps and
       fill aside)
   * - ``openroad -python -no_splash scripts/check_floorplan.py DATABASE LEVEL``
     - utilization, keep-out, pin sides, macro orientation, channels, routing
       layers and scan chains

The floorplan check reads the routing layers from the flow's own stages
(``flow/tile`` or ``flow/top``, or a folder given as a third argument). Its
targets:

.. list-table::
   :header-rows: 1

   * - check
     - ``spin_tile``
     - ``ising_core``
   * - utilization
     - netlist cells and macros 52% of the core (within 2 points, since
       placement removes synthesis buffers), core height 1.2 times its width
     - square die
   * - keep-out
     -
     - 30 x 30 um at the north-east corner, no cell, a hard placement
       blockage and routing blockages on M1 to M4, no supply wire there
   * - pin sides
     - every signal pin on M4 at the east edge, in its northern third
     - ``link_*`` west, AXI, sideband, clocks, resets and test south
   * - macros
     - eight coupling macros, pins facing west
     - tiles R0, MY, MX and R180 from south-west to north-east, FIFOs and map
       with pins facing east
   * - channels
     -
     - between the tiles, at most 12 um
   * - routing layers
     - signals to M6, supplies to M6
     - signals to M7, supplies to M9
   * - chains
     - every flop a scan flop on one of 4 chains, SE on ``scan_en``
     - 3 own chains of one clock each, 16 tile chains brought out, only the
       reset synchronizers outside scan

Each check has a failing case in ``tests/cases``. The first two scripts take
the cases directly:

.. code-block:: sh

   scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro.v
   python3 scripts/check_slvt_share.py tests/cases/slvt_heavy.v slvt_heavy

Each floorplan case edits a copy of its level's placed database, and the
check must then fail. The routing case is a flow folder that routes the tile
to M7:

.. code-block:: sh

   mkdir -p build/cases && for case in tests/cases/floorplan/*.py; do name=$(basename $case .py); level=$(echo $name | cut -d_ -f1-2); if openroad -python -no_splash $case build/$level/5_place.odb build/cases/$name.odb > /dev/null 2>&1 && ! openroad -python -no_splash scripts/check_floorplan.py build/cases/$name.odb $level > build/cases/$name.log 2>&1; then echo "caught $name"; else echo "MISSED $name"; fi; done
   openroad -python -no_splash scripts/check_floorplan.py build/spin_tile/5_place.odb spin_tile tests/cases/floorplan/spin_tile_routing || echo "caught spin_tile_routing"
