Ising core plan
===============

The core anneals an Ising problem of 256 spins on one die. Four ``spin_tile``
partitions hold the spins, their local fields and their couplings, and test
all of their spins in each trial. The top picks one accepted spin, broadcasts
the flip to the tiles and sends it to the other dies over a credit-based link.
Flips received from up to 31 other dies are applied as corrections in the
update cycles that local flips leave free. A board of 32 dies anneals 8,192
spins. The host loads the problem and reads the result over AXI4-Lite.

We build the core on ASAP7 at 1.0 GHz, signed off at SS, 0.63 V and 100 C.
Synthesis runs in OpenROAD-flow-scripts, and floorplan, power grid, scan,
placement, clock tree, routing and ECO are Tcl stages that we write for
OpenROAD. What is seen at the ports and registers is specified in *Ising core
interface*. This plan gives the design behind it and does not repeat it.

Annealing
---------

The problem is an Ising model as described in *Advanced Research into AI Ising
Computer*, section "New Computing Concept" (Fig. 2). Spins ``s_i`` of +1 or -1,
couplings ``J_ij`` and biases ``b_i`` give the energy

::

   E = - sum(i < j) J_ij * s_i * s_j  -  sum(i) b_i * s_i

The reference calls the bias the external magnetic coefficient ``h_i``. We keep
``h_i`` for the local field ``h_i = b_i + sum(j) J_ij * s_j``, which each tile
holds in flops. Flipping spin ``i`` changes the energy by
``e_i = 2 * s_i * h_i``. All spins can therefore be tested in parallel from
their fields, and a flip of spin ``r`` is applied by adding one coupling row to
the fields.

A spin is accepted when ``e_i < (T * r_i) >> 8``, where ``T`` is the step's
temperature and ``r_i`` is fresh 8-bit noise. This is the finite-temperature
form of the update rule in the references.

- At ``T = 0`` a spin is accepted only when it disagrees with the sign of its
  field. Flipping it is the majority rule of *New Computing Paradigm for
  Analyzing Increasingly Complex Social Infrastructure Systems (Ising
  Computer)*, section "Using CMOS to Simulate an Ising Model", weighted here by
  4-bit couplings. The reference's tie ``a = b`` is our ``e_i = 0``, and it is
  decided on a random bit as there.
- At ``T > 0`` an uphill move with ``0 < e_i < T`` is accepted with a
  probability of about ``1 - e_i / T``. These random flips let the state leave
  a local minimum, which is the role of the random perturbation in CMOS
  annealing (the same document, section "CMOS Annealing", and *Advanced
  Research into AI Ising Computer*, section "CMOS Ising Computing"). The
  host's schedule lowers ``T`` over up to 16 steps.
- The reference chip updates non-interacting spins at once. We flip one
  accepted spin per trial, picked at random, so that a flip is one row update
  and the running energy stays exact on one die.

Thresholds, noise generators, the selection order and the two capture modes
are specified in *Ising core interface*, section "Annealing".

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 55 12

   * - unit
     - level
     - function
     - planned cells
   * - field array
     - tile
     - 64 spin bits, 64 best-spin bits, 64 signed 20-bit local fields, one
       field adder per spin
     - 8,000
   * - coupling banks
     - tile
     - eight ``fakeram_256x64`` in two banks, 256-bit row register, bank select
     - 1,000
   * - acceptance
     - tile
     - energy change ``2*s*h`` per spin, threshold compare, accept flags
     - 5,000
   * - noise
     - tile
     - noise generator, 8-bit noise per spin and trial, threshold registers
       loaded by eight shared multipliers
     - 4,500
   * - selection
     - tile
     - random pick among accepted spins in two levels (one of 16 in each
       group, then one of four groups)
     - 2,500
   * - tile access
     - tile
     - host reads and writes of couplings (read, merge, write back), fields,
       spins and seeds
     - 2,500
   * - tile control
     - tile
     - port registers, clock gates, reset register
     - 1,500
   * - arbiter and update bus
     - top
     - trial sequencer, pick among tile candidates, update broadcast, local
       spin image, boundary state, energy and best state
     - 3,000
   * - link adapter
     - top
     - RX and TX FIFOs, Gray pointers, credits, boundary-map lookup,
       correction queue
     - 3,500
   * - schedule
     - top
     - temperature steps, trial counts, run control, interrupt
     - 1,500
   * - AXI4-Lite slave
     - top
     - register file, memory windows, hand-over to the core clock, access
       pipeline to the tiles
     - 3,500
   * - resets and test control
     - top
     - four reset synchronizers, ``test_mode`` bypass
     - 500

The tile sums to 25,000 cells and the top to 12,000. With four tiles the die
holds about 112,000 cells and 35 macros. All counts are estimates until the
first synthesis. The specification's cell limits are twice these (50,000 and
24,000), because synthesis settings alone move the count by half.

The present netlists have 46,638 cells in the tile and 17,311 in the top
besides its macros and the tiles (*Spin tile through placement*, section
"Synthesis"). Both stay under the limits.

The flip loop
-------------

A trial is one pass of a 9-cycle loop that runs in the four tiles in lockstep
and crosses the top twice. The edges E0 to E9 are those of *Ising core
interface*, section "Trials and slots". The table gives the work done between
them.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 66

   * - cycle
     - edges
     - where
     - work in the cycle
   * - 1
     - E0 to E1
     - tile
     - decode the update, drive the row address to the four macros of the
       selected bank, owner tile writes the spin bit
   * - 2
     - E1 to E2
     - tile
     - SRAM read, each macro's 64 bits down its channel to the row register
   * - 3
     - E2 to E3
     - tile
     - 64 field adders, ``h += 2*J*s_new`` (``J*s`` for a sweep row)
   * - 4
     - E3 to E4
     - tile
     - ``2*s*h`` against the threshold, accept flags
   * - 5
     - E4 to E5
     - tile
     - pick one of 16 in each group, with the winner's field
   * - 6
     - E5 to E6
     - tile
     - pick one of four groups, candidate output register
   * - 7
     - E6 to E7
     - tile to top
     - candidate crosses the channel to the top's input registers
   * - 8
     - E7 to E8
     - top
     - pick one of up to four tile candidates, update output register
   * - 9
     - E8 to E9
     - top to tile
     - update crosses the channel to the four tiles' input registers

Neither the candidate's energy change nor the threshold fill, which runs
during the trial, is on the loop. The energy change leaves the tile one cycle
behind the candidate as ``cand_delta``, 20 bits carrying ``s * h``, which is
half of ``e``.

The loop is nine cycles for these reasons:

- Two cycles are port crossings. Tile ports are registered on both sides, so
  the candidate's trip to the top and the update's trip back each take a cycle
  of wire in the channel.
- One cycle is the SRAM read. The macro's typical Liberty gives 218 ps from
  clock to data and 50 ps of setup, 240 ps and 55 ps with the 10% derate, and
  the data then travels up to about 70 um to the row register (estimate).
- Six cycles are logic. They are the address decode and fan-out to eight
  macros, the field add, the accept compare and the three picks, and each
  holds one carry chain, one priority pick or one wide fan-out.

We keep one arithmetic step per cycle so that no stage has to be retimed
across the SRAM or a port to close at SS. Nine cycles per trial leave eight
update cycles for corrections, which is where the correction target comes
from. The first synthesis record gives the slack of each stage.

Update bus and corrections
--------------------------

The top drives one update per core cycle to all four tiles (*Ising core
interface*, section "Tile interface"). Of the nine cycles of a trial, one is
the trial slot, which carries the local flip picked in the previous trial. The
other eight carry a host coupling read when one is waiting and otherwise
corrections from the queue. During the sweep, rows take every cycle that no
host coupling read takes, and the queue holds.

- A local flip reads the local bank and a correction reads the remote bank.
  Both pass through the same pipeline with the same latency. Each field adder
  therefore takes one row per cycle, and two updates cannot meet in the adders.
- The correction queue has 8 entries. From the RX FIFO read through the map
  lookup to the queue write is about four cycles (estimate). At 8 corrections
  per 9 cycles about four messages are in flight, and the queue still holds
  about four waiting. The slots therefore do not run dry on a saturated link.
- The head of the queue is held in a register at the channel crossing, beside
  the update output register, where the choice between a trial slot and a
  correction is made.
- A correction that enters a tile after a trial's E0 is added after that
  trial's accept stage. Boundary fields therefore lag by the link delay plus
  at most one trial.
- The queue keeps draining into the tiles while no trial issues
  (``core_run`` low, schedule ended, TX FIFO full). A picked flip never
  waits through such a pause, since the fields under it would change. A
  trial starts only while the transmitter can take every flip still to come
  from it, and a flip in flight issues at its slot. A stopped die drains the
  queue one entry a cycle into the boundary state alone, so it keeps returning
  credits and does not stall its partners.
- The queue drains in arrival order, and message 0 of a beat is the older
  flip. Corrections to different slots commute, but two to one slot do not,
  since each sets the boundary bit to its value.

Link bandwidth and credits
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - quantity
     - rate
     - basis
   * - link beats, each way
     - 625 M/s
     - 1.6 ns ``link_clk``
   * - link messages, each way
     - 1,250 M/s
     - two per beat
   * - correction slots
     - 889 M/s
     - 8 per 9 ns
   * - map lookups
     - 1,000 M/s
     - one per core cycle
   * - RX beats read
     - 444 M/s
     - two mapped messages a beat, 8 corrections per 9 ns
   * - local flips sent
     - 111 M/s at most
     - one per 9 ns

The link can bring 1.4 times what the correction slots apply (1,250 against
889 M/s). The slots therefore bound the remote rate, and a saturated link keeps
the queue full. Credits pace a faster sender down to the die's drain rate. On a
board a die applies at most 8 remote flips per trial, the specification's
figure, and a die that receives more mapped flips than that slows its partners
through credits. A die without a partner runs with the link disabled, and its
flips stay off the link (design review R4).

The receiver holds 64 beats. The credit round trip on the two dies is
estimated below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step (estimate)
     - cycles
   * - RX read pointer to the link side, Gray code through two flops
     - 3 link
   * - credit pulse register
     - 1 link
   * - partner's credit input register and count
     - 2 link
   * - partner's TX FIFO read and output register
     - 2 link
   * - RX input register and FIFO write
     - 2 link
   * - write pointer to the core side, Gray code through two flops
     - 3 core
   * - total on the two dies
     - about 19 ns

64 beats keep the link at its full rate (0.625 beats/ns) while the round trip
stays under 64 / 0.625 = 102 ns, and keep the correction slots full (0.444
beats/ns) up to 144 ns. After our 19 ns, the PHYs and the board's link fabric
may therefore add about 83 ns to the round trip at full link rate, or about
125 ns before corrections fall below 8 per trial. That latency belongs to the
board and is not known to us.

Throughput targets
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - specification's limit
     - run
   * - ``cycles_per_trial``
     - at most 9
     - bench part ``workload``, every trial accepts a spin, spacing of trial
       slots
   * - ``corrections_per_trial``
     - at least 8
     - bench part ``workload``, link saturated by mapped flips

The same run gives the activity for power.

Sizing
------

``SPINS_PER_TILE`` is planned at 64, and 48 is allowed. After the first
synthesis it is set to whichever of the two lands nearer 25,000 cells per
tile. A bank has ``SPINS_PER_TILE/16`` macros.

The first synthesis pointed to 48 by this rule, and we kept 64, because at
48 a board holds only 6,144 spins (*Spin tile through placement*, section
"Sizing choice"). The design is built at 64.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - ``SPINS_PER_TILE``
     - 64
     - 48
   * - spin groups per tile
     - 4
     - 3
   * - row width
     - 256 bits
     - 192 bits
   * - macros per bank, per tile
     - 4, 8
     - 3, 6
   * - macros per die
     - 35
     - 27
   * - spins per die
     - 256
     - 192
   * - spins per board of 32 dies
     - 8,192
     - 6,144

The macros stay 256 words deep at either size, and a die keeps 256 boundary
slots. At 48 a board falls short of 8,192 spins.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 18 14 10 34

   * - instance
     - macro
     - size (um)
     - count
     - content
   * - ``u_tileN/u_local_bank_k``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 per tile
     - rows 0 to 255 (sources on this die), macro ``k`` holds the 4-bit
       couplings of destination spins ``16k`` to ``16k+15``
   * - ``u_tileN/u_remote_bank_k``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 4 per tile
     - rows 256 to 511 (boundary slots), same columns
   * - ``u_link/u_boundary_map``
     - ``fakeram7_2048x39``
     - 20.33 x 166.6
     - 1
     - global spin id to boundary slot, four 9-bit entries a word, bits 38 to
       36 unused
   * - ``u_link/u_rx_fifo``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - link to core, one 32-bit beat a word
   * - ``u_link/u_tx_fifo``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - core to link, one 32-bit beat a word

Sizes are from the kit's LEFs. The 35 macros cover 32 x 702.2 + 3,387.0 + 2 x
234.1 = 26,327 um2. Each macro sits behind a wrapper module.

The plan first used four ``fakeram_256x128`` per tile, two per bank.
The new memory release withdraws that shape. The technology set-up script
builds a run-time copy of the ASAP7 platform without it, and a project check
fails if any netlist at any level names it.

We rebank onto eight ``fakeram_256x64`` per tile, four per bank. A row lives
in one bank, and the four macros of that bank are read with one address in
the same cycle. The full 256-bit row is therefore still read in one cycle.
The macro area is unchanged (8 x 702.2 = 4 x 1,404.5 = 5,618 um2), but there
are twice as many macros to address and the row is gathered from four macros.
Macro ``k`` of each bank is placed over spin group ``k``. Its 64 bits run only
to the 16 field adders of that group, and no row bit crosses the tile.

``fakeram_256x64`` has no write mask. A 32-bit host write reads the 64-bit
word, merges its half and writes the word back over two update cycles.

The macros have a typical Liberty view only (``tt_1.0_25.0``, nominal 0.7 V and
25 C). Sign-off derates them by 10% at the slow and the fast corner. Figures
that rest on macro timing or power are estimates.

The kit's Verilog model of ``fakeregfile_64x64`` has one clock and one address,
while its LEF and Liberty have a read clock and a write clock. We write a
two-clock simulation model from the LEF's pins. A FIFO word is written only
while not full and read only while not empty, which keeps the two clocks off
one word at the same time.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 25 25

   * - clock
     - period
     - source
     - tree
     - towards the others
   * - ``core_clk``
     - 1.0 ns
     - south pin
     - a tree in each tile, and a top tree balanced to the routed tile
     -
   * - ``axi_clk``
     - 2.0 ns
     - ``core_clk`` divided by two in the die's clock unit, separate south pin,
       rising edges aligned at the pins
     - built to the insertion of ``core_clk`` at the AXI slave
     - synchronous, timed at 1.0 ns
   * - ``link_clk``
     - 1.6 ns
     - die-to-die PHY, west pin
     - small tree in the west strip
     - asynchronous, through FIFOs and synchronizers

Because ``axi_clk`` is declared on its port with the same origin as
``core_clk``, the timer checks paths between them at 1.0 ns in both
directions. We
declare no multicycle path on the hand-over. The AXI ports' delays refer to
``axi_clk`` at the boundary.

``link_clk`` meets the core only at these points:

- FIFO pointers, in Gray code through two-flop synchronizers
- FIFO words, read only after the synchronized pointer shows them
- each FIFO's reset requests, in both directions
- the link fault, as a toggle through a synchronizer

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns,
the specification's longest bound, with ``set_false_path -hold``. We use no
clock groups, because they would remove the bound. One core period keeps the
skew of a Gray bus below one capture period.

Insertion balance
~~~~~~~~~~~~~~~~~

- Each tile has a ``core_clk`` tree, with an insertion of about 300 ps
  (estimate). The SRAM clock pins hang on the register tree.
- The top's tree is balanced to the routed tile's measured insertion. With
  about 80 ps from the top's root to each tile's clock pin, top and tile
  registers meet at about 380 ps (estimate). The top's clock tree is therefore
  built after the tile is routed.
- ``axi_clk`` is built to the same insertion as ``core_clk`` at the AXI slave
  (design review R10). A small tree of about 80 ps would leave the hand-over
  about 265 ps short of hold on its 56 bits and cost about 320 ps of setup in
  the other direction. The flow reports the skew between the two clocks at
  the slave, and we aim for less than 50 ps. The CTS run record keeps the
  figure.
- Across a tile edge, 5% OCV on two unshared branches of about 300 ps already
  takes about 30 ps (design review R11). The tile's constraints keep 40 ps of
  extra hold margin on port paths, and a project script times the whole
  hierarchy flat at SS and FF, since only a flat run sees these paths.

Port budgets
~~~~~~~~~~~~

The tile's port budgets are ours to set, and the constraints note derives
them. Every tile port is registered on both sides, and the top's register for
each sits at the channel crossing, so the outside share is the top's clock to
output or setup time, the channel wire, 5% OCV on a 300 ps branch and 30 ps of
imbalance between the two trees (estimates).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - tile constraint
     - value
   * - input delay, max and min
     - 0.25 ns and -0.015 ns from the mean clock arrival
   * - output delay, max and min
     - 0.20 ns and -0.045 ns
   * - hold margin on port paths
     - about 40 ps beyond the fast corner's own credit (R11)
   * - driver, load
     - ``BUFx4_ASAP7_75t_R``, 4 fF

The top's budgets are the specification's. They leave this much inside after
the 3% setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 14 38

   * - interface
     - period
     - outside
     - inside
     - port registers
   * - link
     - 1.6 ns
     - 0.72 ns
     - 0.83 ns
     - beside the west pins, east of the FIFOs
   * - AXI4-Lite
     - 2.0 ns
     - 1.0 ns
     - 0.94 ns
     - south part of the west strip
   * - ``core_run``, ``core_irq``
     - 1.0 ns
     - 0.45 ns
     - 0.52 ns
     - beside the south pins, then a second register at the crossing
   * - shift
     - 10 ns
     - 3.0 ns
     - 6.7 ns
     -

Resets
------

What a reset of one domain alone does is specified in *Ising core
interface*, section "Resets". The design behind it:

- Four synchronizers in the west strip, one per domain and a second one of the
  core reset on ``axi_clk`` for the AXI slave's ready outputs, assert
  asynchronously and release through two flops. Each sits behind a wrapper,
  and ``test_mode`` bypasses it.
- All other flops reset synchronously, except the link FIFO pointers and the
  unit reset handshake. The core
  reset reaches the tiles from a second register that sits at the channel
  crossing, and inside each tile it goes straight to the flops through a
  buffer tree. It is timed as data at 1.0 ns.
- Each FIFO resets as one unit. Each side sends its reset request to the other
  through a synchronizer, and the other side acknowledges it through another.
  The requests, the acknowledges, the pointers and all their synchronized
  copies have no reset and hold through either domain's reset. A domain's
  reset stops its side and, while its request is down, marks a request as
  pending, which rises once the acknowledge of the previous one is seen low
  and ends only on a later acknowledge, within the reset or after it. A side clears its pointers once it sees the other side
  stopped, ends the handshake once it sees the other side's pointers at zero,
  and runs again after a stop only once it has cleared, so a pointer that
  crosses faster than the request is never read as a new one, and resets
  that overlap join or restart the unit reset. Neither side moves until both
  are out of reset. At power-on the handshake completes from whatever values
  its registers take, which gives the pointers their first value.
- The link fault's overflow toggle crosses through a synchronizer with no
  reset. The core side takes a change of its copy as a beat without credit
  only while its side runs, and holds its acknowledge of a link request until
  the copy shows the link reset's clear, so it never runs before that clear
  has arrived.
- A clock gate's enable is ORed with the synchronous reset to let gated flops
  see the reset.
- No port accepts a transfer while the logic behind it is in reset. AXI ready
  is low from the first ``axi_clk`` edge after the core or AXI reset falls
  until that domain is out of reset, and no RX credit leaves while either side
  of the RX FIFO is in reset.
- RX beats flushed by a core reset, and beats dropped while the FIFO is held
  in reset, are each credited once both sides are out of reset. A link reset
  ends instead with exactly 64 initial credits, and the beats that it flushed
  are not credited again.

The bench parts ``reset_core``, ``reset_axi`` and ``reset_link`` assert each
reset alone in mid-traffic and make an access in the first cycle after it
ends. ``reset_core_ready`` drops the core reset between two AXI edges, and the
link skew bench delays each reset request against the pointers within their
bound (*Ising core interface*, section "Resets"). ``reset_core_fault`` and
``reset_link_in_core_fault`` check that resets raise no link fault that the
interface does not name, and the link skew bench's ``toggle_late`` run does
so with the toggle's wire far beyond its bound. A short four-state
simulation checks that no control output is unknown after reset.

Scan and clock gating
---------------------

All functional flops are scan flops, with a synchronous reset except the link
FIFO pointers. Only the reset synchronizers use asynchronous flops, and
``test_mode`` bypasses them in test. A chain stays within one clock domain and
needs no lockup latch. Shift runs at 100 MHz on all three clock ports with
``scan_en`` high.

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 40

   * - level
     - chains
     - domain
     - flops per chain (estimate)
   * - tile
     - 4
     - ``core_clk``
     - about 830 (3,300 flops per tile)
   * - top
     - 1
     - ``core_clk``
     - about 2,100
   * - top
     - 1
     - ``axi_clk``
     - about 200
   * - top
     - 1
     - ``link_clk``
     - about 150
   * - top ports
     - 19
     -
     - three top chains and the 16 tile chains

The top's core chain is the longest and sets the shift length, about 21 us a
load (estimate). The macros are not in the chains. The host can read and write
the coupling and map words over AXI, and link traffic exercises the FIFOs.

Clock gates are ICG cells instantiated through the ``clock_gate`` wrapper,
with SE on ``scan_en`` so that gated flops shift. The stock flow ties SE low
and puts ``ICG*`` and ``SDF*`` on its dont-use list. Our stages therefore set
a separate list. Gated groups are the threshold registers (one gate per fill
step), the fields on idle update cycles, each 64-bit segment of the row
register, the best spins, and at the top the schedule table and the boundary
state.

``scan_en`` is left free in the flow's constraints so that shift paths get
hold repair, and its own paths are bounded at three core periods, since it
changes only between shift and capture at the 100 MHz shift rate. Sign-off
holds it by case analysis in each mode. The scan shift
simulation runs through all 19 chains, gated flops included, and the
gate-level simulation covers the gates in functional mode.

Floorplan
---------

Tile
~~~~

The tile outline follows from its cell area at the starting utilization of
52% and an aspect of 1:1.2 (width to height). We assume an average cell area
of 0.146 um2, ten sites of 0.054 x 0.270 um (estimate). A scan flop is 25
sites and a two-input NAND 6, and we expect about one cell in eight to be a
flop.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - arithmetic
     - result
   * - macros
     - 8 x 16.72 x 42.0
     - 5,618 um2
   * - standard cells (estimate)
     - 25,000 x 0.146
     - 3,650 um2
   * - cells and macros
     - 5,618 + 3,650
     - 9,268 um2
   * - core at 52%
     - 9,268 / 0.52
     - 17,823 um2
   * - width
     - sqrt(17,823 / 1.2)
     - 121.9 um
   * - height
     - 1.2 x 121.9
     - 146.2 um

The outline is about 121.9 x 146.2 um and is fixed at the first synthesis,
rounded to the site and row grid.

- The local bank is a row of four macros along the north edge and the remote
  bank a row along the south edge. Each macro's pins face west into a channel of
  8 um. A column of channel and macro is 8 + 16.72 = 24.72 um wide, and the
  four columns take 98.9 um.
- The middle band is 146.2 - 2 x 42.0 = 62.2 um high. It holds the four spin
  groups (fields, adders, acceptance, thresholds), group ``k`` under column
  ``k``. The 64 bits of macro ``k`` of either bank run at most about 70 um to
  its 16 spins (estimate).
- The east strip, 121.9 - 98.9 = 23.0 um wide over the full height, holds the
  port registers, the update decode, the second selection level and the tile
  access unit. The port registers sit beside the north macro row, next to the
  pins.
- The 153 pins lie on the east edge in its northern third (48.7 um), on
  M4, about six tracks (0.29 um) apart, which takes 44 um.
- Macros sit flush with the north or south core edge. The inner halo is
  rounded so that the first full row starts on the row grid. Tap cells are
  placed in the 8 um channel rows as well.

With the macros placed this way the standard cells fill about 42% of each
group's area and about a third of the east strip (estimate).

Tile as built
^^^^^^^^^^^^^

Synthesis gave 46,638 cells against the planned 25,000 (42,510 at the first
synthesis, before the threshold multipliers were split over two stages). The
floorplan script therefore sizes the core from the netlist and not from the
estimate. It sums the area of the cells and macros, counting each plain flop
at the size of the scan flop that replaces it, and keeps 52% and 1:1.2. The
width is rounded to 0.108 um and the height to 2.16 um, which holds rows and
M4 tracks alike.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - planned (estimate)
     - as built
   * - cells, macros and clock gates included
     - 25,000
     - 46,638
   * - cells and macros
     - 9,268 um2
     - about 10,760 um2
   * - utilization
     - 52%
     - 52.0%
   * - core
     - 121.9 x 146.2 um
     - 131.22 x 157.68 um
   * - die
     -
     - 135.54 x 162.00 um
   * - middle band
     - 62.2 um
     - 73.7 um
   * - east strip
     - 23.0 um
     - 31.9 um

The as-built sizes are from *Spin tile through placement*, section
"Floorplan and placement". The cell and macro area is 52.0% of that core, and
the bands follow from the floorplan script's macro pitch of 24.84 um with an
8.1 um channel. The cells came out smaller on average than we assumed (about
0.110 um2 against 0.146 um2, derived), so the core grew by 16% in area for 1.9
times the cells.

The tile grew again with later RTL, to a die of 138.46 x 166.32 um. The top
was placed with that outline (*Top level through global placement*, section
"Inputs").

Top
~~~

The top is a square set by the tile array, the channel and the keep-out.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - direction
     - stack
     - result
   * - height
     - tile 146.2 + channel 12 + tile 146.2 + north strip 30
     - 334.4 um
   * - width
     - west strip 80 + tile 121.9 + channel 12 + tile 121.9
     - 335.8 um
   * - core
     - square on the larger of the two
     - 336 x 336 um
   * - die
     - core + 2 x 2 um edge margin
     - 340 x 340 um

The north strip ends up 31.6 um high and the west strip 80.2 um wide. The top's
cells take about 1,750 um2 (12,000 x 0.146, estimate). The square is set by the
tiles and the keep-out, not by the top's logic.

- The tiles form a 2 x 2 array in the south-east with 12 um channels, placed
  R0 (south-west), MY (south-east), MX (north-west) and R180 (north-east).
  Each tile's pin corner then faces the array centre, and the 612 tile pins
  face the vertical channel within about 50 um of the crossing.
- The arbiter, the update output registers and the head of the correction
  queue sit at the channel crossing.
- The west strip holds the boundary map flush with the west and north core
  edges (166.6 um high), and below it the TX and RX FIFOs flush with the west
  edge (2 x 28 um). All three are flipped so that their pins face east. This
  leaves about 336 - 166.6 - 56 - 4 = 109 um in the south of the strip for the
  AXI slave, the schedule, the results and the reset synchronizers, next to
  the AXI pins.
- The link adapter's logic sits east of the map and the FIFOs.

The 30 x 30 um keep-out for the die's process monitor sits at the top's
north-east corner, at x and y from 310 to 340 um. The north-east tile ends at
y = 306.4 um, 3.6 um below it. The keep-out has a placement blockage and
routing blockages on M1 to M4, and no rails or straps below M5 enter it.

Top as built
^^^^^^^^^^^^

The floorplan script takes the larger of the two stacks, with a west strip of
at least 80 um and a north strip of at least 32 um, adds the channel and
rounds the side up to 2.16 um. With the tile of 138.46 x 166.32 um the height
governs, so the north strip takes the rounding and the west strip the rest.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - direction
     - stack
     - result
   * - height
     - tile 166.32 + channel 11.88 + tile 166.32 + north strip 33.5
     - 378.0 um
   * - width
     - west strip 89.2 + tile 138.46 + channel 11.88 + tile 138.46
     - 378.0 um
   * - core
     - square on the height, rounded up to 2.16 um
     - 378.0 x 378.0 um
   * - die
     - core + 2 x 2.16 um edge margin
     - 382.32 x 382.32 um

These are the figures of *Top level through global placement*, section
"Floorplan". The channels are 11.88 um (44 rows), so that they stay within
12 um after the tiles are moved onto tracks.

- The tiles stand R0, MY, MX and R180 at x = 91.37 and 241.70 um and
  y = 2.16 and 180.36 um.
- The boundary map sits flush with the west and north core edges and the RX
  and TX FIFOs below it with 4 um gaps. That leaves about 378.0 - 166.6 -
  2 x (28 + 4) = 147.4 um in the south of the strip. In the top placement
  only the AXI slave settled there, and the schedule, host access and spin
  state logic sat at the height of the FIFOs.
- The keep-out lies at x and y from 352.32 to 382.32 um. The north-east tile
  ends at y = 346.68 um, 5.64 um below it. Rows stop short of the keep-out,
  so no tap or endcap lands in it.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 28 42 10 8

   * - level
     - edge
     - pins
     - layer
     - count
   * - tile
     - east, northern third
     - all ports
     - M4
     - 153
   * - top
     - west, beside the FIFOs
     - ``link_rx_*``, ``link_tx_*``, ``link_clk``, ``link_rst_n``
     - M6
     - 70
   * - top
     - south, under the west strip
     - ``s_axi_*``, ``core_run``, ``core_irq``, ``core_clk``,
       ``core_rst_n``, ``axi_clk``, ``axi_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - M5
     - 170

The link pins are on M6 so that they can sit over the FIFOs, whose
obstructions cover M1 to M4. The south pins take about 80 um at about 0.47 um
apart, ten M5 tracks. The north edge carries no pins.

As built, the south pins come in two groups. The 34 ports that reach the
tiles (``core_clk``, ``scan_en``, ``scan_in[18:3]`` and ``scan_out[18:3]``)
sit at the foot of the channel between the southern tiles, the shortest way
to the tile pins. The other 136 sit under the west strip. The top placement
record was made while ``core_clk`` was still in the second group.

Layers
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - level
     - signals
     - supply
   * - tile
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on the M6 straps, M5
       straps across the macros' M4 supply pins
   * - top
     - M1 to M7, only M7 over the tiles
     - M8 and M9 grid with vias through M7 to the tiles' M6 pins, and in the
       top's rows M1 and M2 rails with M5 straps up to M8

The die area goal joins the specification's limits at RTL freeze, from the
tile outline and the top square that holds it.

Power and IR drop
-----------------

The static IR drop may be at most 3% per rail, measured at the typical corner
(0.70 V) with the workload's activity. A cell in a tile draws its current
through the top's grid down to the tile's M6 pins and then through the tile's
grid to its rails. The two drops are in series and add at that cell, and we
therefore share the 3% between the levels. The top takes the larger part
because its grid carries the current of the four tiles and the top's cells
across 340 um, while a tile's grid spans 146 um and carries one tile's
current.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - level
     - share
     - at 0.70 V
     - fed at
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

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - macro
     - each
     - count
     - total
   * - ``fakeram_256x64``
     - 1.5 mW
     - 32
     - 48.0 mW (12.0 mW per tile)
   * - ``fakeram7_2048x39``, ``fakeregfile_64x64``
     - 0.8 mW
     - 3
     - 2.4 mW
   * - all macros
     -
     - 35
     - 50.4 mW

These are the specification's figures, and sign-off adds them to each macro
instance. At 0.70 V a tile's macros alone draw about 17 mA. Logic power is not
known until the workload runs on the netlists.

SLVT cells are at most 28% of the cells at each level. Threshold voltage is
chosen by slack after the clock tree, RVT first.

As built
--------

The figures below are those of the release build of commit e6f81c9 (``make
signoff`` from an empty build folder), read from the ``report.json`` of
each level's whole sign-off run unless a row names another source. They
equal the closure pass's.

.. list-table:: Floorplan
   :header-rows: 1

   * - item
     - tile
     - top
   * - die
     - 138.456 x 166.32 um (23,028 um2)
     - 382.32 x 382.32 um (146,169 um2)
   * - core
     - 134.136 x 162.0 um
     - 378.0 x 378.0 um
   * - cells synthesized, placed
     - 46,630 and 47,975
     - 18,374 and 20,808, tiles apart
   * - utilization of the core, final
     - 53.5%
     - 69.3%
   * - wire length
     - 362,772 um
     - 189,329 um

.. list-table:: Clocking
   :header-rows: 1

   * - item
     - tile
     - top
   * - ``core_clk`` mean arrival at SS, TT and FF (sign-off's)
     - 323.0, 227.6 and 175.0 ps
     - 475.0, 357.1 and 288.0 ps
   * - ``core_clk`` port registers from the mean at SS
     - 42.6 ps
     - 37.0 ps
   * - clock-pin slew at TT
     - 20.3 ps
     - 55.1 ps
   * - ``axi_clk`` less ``core_clk`` at the AXI slave, SS and FF (tree stage)
     -
     - -3.6 and -6.2 ps

The insertion delays for the chip, with a zero slew at the clock port, are
in *Ising core integration*, section "Clocks".

.. list-table:: Power at TT on the workload
   :header-rows: 1

   * - item
     - tile
     - top
   * - power
     - 48.3 mW (macros 34.7 mW, clock 4.1 mW, leakage 1.0 mW)
     - 212.0 mW with each tile at its own run's figure
   * - static IR drop
     - 0.62% (4.35 mV)
     - 1.57% (10.98 mV); 2.19% with the tile
   * - SLVT share (own check)
     - 0.0%
     - 0.4% (78 of 20,808 cells)

Verification
------------

The reference model writes the vectors in ``tests/cases/``, and the
self-checking bench ``tb/ising_core_tb.sv`` drives the top through its ports
and compares spins, fields, energies and status with them. The tiles are
tested where they stand in the top. Sign-off runs two further benches, each an
``extra_bench`` of a level's configuration. They run in the coverage and
mutants checks and not in the bench check, and they do not count at a release.

.. list-table::
   :header-rows: 1
   :widths: 22 18 30 30

   * - bench
     - files
     - runs
     - what it adds
   * - main bench, both levels
     - ``tb/link_partner.sv``, ``tb/ising_core_tb.sv``
     - the three runs that ``designs/`` names
     - the specification at the top's ports
   * - tile ports, tile level
     - ``tb/spin_tile_tb.sv``
     - ``ports``
     - candidates only at E6 of a trial slot, inputs ignored while the tile's
       reset is low
   * - bound checks, top level
     - the main bench and ``tb/bound_checks.sv``
     - ``tx_stall``, and ``write_meets_correction`` with ``message_buffer``
     - checks inside the RTL, and two directed parts

The design check refuses a bench that reaches inside the design, so the
checks bound into the RTL stay out of the main bench. A bind attaches nothing
where its unit is not a module of its own. The checks therefore run on the
RTL, and not on netlists or on the flattened top that the top's mutants use.

- Transmit stage. The packer's two-bit stage count would wrap on a push into a
  full stage, and only the arbiter's room rule keeps such a push away. The
  check fails on a push that finds two flips staged after the cycle's beat
  write.
- Boundary drain. A host write to the boundary state must hold back the
  correction that would drain in its cycle, and the correction must set its
  bit in the next cycle. The check also counts these meetings for
  ``write_meets_correction``.

We saw each check fail once on a planted fault, in a copy of ``rtl/`` in our
own build folder. The bench was built with Verilator as sign-off builds it, and
run with ``+verilator+seed+1 +verilator+rand+reset+1``.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - fault in the copy
     - run
     - first failing line
   * - ``link_room`` in ``update_arbiter.v`` tied to 1
     - ``+test=tx_stall``
     - ``[305005000] %Error: bound_checks.sv:23: Assertion failed in
       ising_core_tb.dut.u_link.u_packer.u_stage_check: BENCH FAIL transmit
       stage: push into a full stage of 2 flips``
   * - ``~boundary_write`` taken out of ``drain_consume`` in ``spin_state.v``
     - ``+test=write_meets_correction``
     - ``[5122000] %Error: bound_checks.sv:64: Assertion failed in
       ising_core_tb.dut.u_spin_state.u_drain_check: BENCH FAIL boundary
       drain: slot 43 drained in the cycle of a host write``

A host write to a boundary word and a correction of one of its bits in the
same cycle have the outcome that *Ising core interface*, section "Orders on
one resource", states. ``write_meets_correction`` steps the write from 12
cycles before to 12 cycles after the flip's beat is queued, on a stopped die.
The outcome switches once, from the correction's value to the written one,
and the other bits of the word always take the write. The bound check finds
the offset at which the two meet in one cycle, and the bit there must hold the
correction's value. In our run they meet at offset 3 and the write stands
from offset 5. Without the bound check, as on a netlist, the ports show
only the single switch, since a write one cycle ahead of the correction gives
the same result.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 in control logic at each
level. We answered every survivor of the default draw with a test, or with the
reason why no port or register of the specification can see it. Numbers are
those of ``mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - mutant
     - change
     - fate
   * - tile 17
     - ``trial_accept`` stuck at 1 in ``trial_accept & (below | tie)``
     - killed by ``ports``. Accept flags and candidates then come in every
       cycle. The top takes candidates only at E7 of a trial, so only the
       tile's own ports show them.
   * - tile 30
     - reset of ``upd_trial_reg`` lost
     - killed by ``ports``. In the top no update is driven while a tile is in
       reset, so the register loads 0 anyway. The tile bench
       holds ``upd_trial`` high through the last reset cycles, and the mutant
       gives a candidate 6 cycles after the reset.
   * - tile 94
     - ``~reset_n`` stuck at 0 in the clock gate of row segment 1
     - cannot be killed. The segment keeps its value through a reset, but each
       use of a segment (field add, coupling read answer, write merge) follows
       the load by its own read, so the reset value never reaches a port or a
       register.
   * - tile 97
     - ``update_remote`` stuck at 0 in the local bank's enable
     - cannot be killed. A remote update then also reads the local macros at
       the same row. The row register still takes the remote bank's word, and
       the local output is read again before any later use. Only the local
       macros' enables and outputs change.
   * - tile 106
     - ``access_segment == 3`` stuck at 1
     - cannot be killed. Every coupling access also reads macro 3 and loads
       row segment 3, which is loaded again before any use. The write-back
       still writes only the addressed macro.
   * - top 0
     - ``sum_row[0]`` stuck at 0 in the final adder of noise multiplier 2
       (tile 2)
     - cannot be killed, because the mutant is equivalent. ``carry_row[0]``
       is always 0, since the carry row is shifted left by one, so bit 0 of
       the sum carries nothing into bit 1. The threshold takes bits 24 to 9.
       The sign-off proof left it undecided.
   * - top 103
     - ``message_write_pointer == 0`` stuck at 1 in the lookup's message
       buffer
     - killed by ``message_buffer``. Every message 0 is then also written to
       entry 0 and wins over a message 1 bound for it. Beats with two messages
       keep the write pointer even, so message 1 reaches entry 0 only after a beat
       with one message. The test sends one such beat and eight two-message
       beats to a stopped die and reads the boundary state.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - before (caught, survivors)
     - after (caught, survivors)
   * - tile
     - 28 of 30 and 17 of 20, survivors 17, 30, 94, 97, 106
     - 30 of 30 and 17 of 20, survivors 94, 97, 106
   * - top
     - 29 of 30 and 19 of 20, survivors 0, 103
     - 29 of 30 and 20 of 20, survivor 0

Both columns come from ``signoff run --only mutants -j 3`` on the frozen RTL.
The later runs note what the main bench alone catches, which is what binds at
a release. That is 93.3% and 85.0% in the tile and 96.7% and 95.0% in the top.

What is not yet measured
------------------------

Apart from the synthesized cell counts in section "Units" and the sizes as
built in section "Floorplan", which come from the synthesis and placement
records, no figure in this plan is measured. These
rest on estimates:

- the planned cell counts per unit and per level, and the outline
  derivations that start from them
- the average cell area of 0.146 um2 and the flop counts behind the chain
  lengths
- clock insertion of about 300 ps in the tile and 380 ps at the top, and the
  skew between ``axi_clk`` and ``core_clk``
- the top's port-path delay of about 0.2 ns and the slack of each loop stage
- the lookup latency of about four cycles and the credit round trip of about
  19 ns on the dies
- macro timing and power, from a typical-only Liberty and the specification's
  figures
- logic power and IR drop

The board's link latency is not ours to measure, and integration must confirm
that the round trip stays within the figures above.
