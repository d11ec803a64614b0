Ising core interface
====================

The core anneals 256 local spins in four ``spin_tile`` partitions and exchanges
flips with other dies over a credit-based link. This note specifies what is
seen at the ports of ``ising_core`` and ``spin_tile`` and in the host
registers, fully enough to write a testbench from. Where two requests can meet
on one address or resource, the outcome is stated, or the order is stated to
be free.

Numbers are two's complement unless marked unsigned. A spin bit of 1 means
``s = +1`` and 0 means ``s = -1``. Widths and address fields are stated for
``SPINS_PER_TILE`` = 64, the size that is built.

The host writes a symmetric coupling matrix with a zero diagonal, across dies
too (``J(i, j) = J(j, i)``, ``J(i, i) = 0``). The energy changes below hold
only for such a matrix. The host also keeps every bias within
``2^19 - 1 - 4096`` in magnitude, so that no field can leave its 20 bits
(512 rows of at most 8 in magnitude add 4,096).

Annealing
---------

Each spin ``i`` has a signed 20-bit local field ``h_i``. The host writes the
biases into the fields before each start. A start runs an initialization sweep
over all 512 source rows and then issues trials.

Sweep
   Row ``r`` (0 to 255) is the local source spin ``r``. Row ``256 + k`` is
   boundary slot ``k``. For each row in order 0 to 511 every tile adds
   ``J(i, r) * s_r`` to ``h_i``, where ``s_r`` is the local spin image bit or
   the boundary state bit. After the sweep ``h_i = b_i + sum_r J(i, r) * s_r``.

Trial
   Each spin computes ``e_i = 2 * s_i * h_i`` (21 bits) and its threshold
   ``t_i = (T * r_i) >> 8``, where ``T`` is the trial's 16-bit unsigned
   temperature and ``r_i`` a fresh 8-bit noise value. The spin is accepted when
   ``e_i < t_i``, or when ``e_i = 0`` and ``r_i[0] = 1`` (a tie at zero is
   accepted on a random bit). At ``T = 0`` this is the majority rule.

Selection
   Group ``g`` of a tile holds spins ``16g`` to ``16g + 15``. With a 4-bit
   offset ``o_g``, the group winner is the first accepted spin at index
   ``(o_g + j) mod 16`` for ``j = 0 .. 15``. With a 2-bit offset ``p``, the
   tile's candidate is the winner of the first group with a winner at
   ``(p + j) mod 4``. With a 2-bit offset ``q``, the top picks the first tile
   with a candidate at ``(q + j) mod 4``.

Flip
   The picked spin's bit is inverted. Every tile adds ``2 * J(i, r) * s_new``
   to ``h_i`` for the flipped spin's row ``r``. The running energy adds the
   flip's ``e`` (its energy change).

Correction
   A flip received over the link and found in the boundary map becomes a
   correction ``{slot, value}``. When the value differs from the boundary state
   bit of that slot, every tile adds ``2 * J(i, 256 + slot) * s_new`` and the
   bit is set to the value. A correction whose value equals the bit changes
   nothing, takes no update-bus cycle and is not counted.

Random sources
~~~~~~~~~~~~~~

Every generator is a xorshift register. The host writes each seed, and a
zero seed stays zero.

.. list-table::
   :header-rows: 1

   * - generator
     - width
     - step
     - advances
   * - tile noise
     - 64
     - ``x ^= x << 13; x ^= x >> 7; x ^= x << 17``
     - eight times in each threshold fill
   * - tile pick
     - 32
     - ``x ^= x << 13; x ^= x >> 17; x ^= x << 5``
     - once at each accept stage
   * - top pick
     - 32
     - same as tile pick
     - once at each slot that carries candidates

A threshold fill runs eight steps of the noise generator, at E3 to E10 of
the update that starts it (section "Trials and slots"). After step ``j``
(0 to 7), byte ``m`` of the state (bits ``8m + 7`` to ``8m``) is ``r`` for spin
``8j + m``, and the fill loads ``t`` and ``r[0]`` of that spin. A fill starts
with sweep row 0 and with every trial slot, so each trial uses thresholds of
its own temperature and fresh noise.

After the tile pick generator advances, its state gives ``o_g`` in bits
``4g + 3`` to ``4g`` and ``p`` in bits 17 to 16. After the top pick generator
advances, ``q`` is its bits 1 to 0.

Trials and slots
~~~~~~~~~~~~~~~~

The top issues one update on the update bus in each core cycle at most. A
trial slot starts the accept stage of trial ``n`` in every tile and carries
the flip picked from trial ``n - 1``, if any. Trial 0's slot carries no flip.
The slot that follows the last trial of the schedule carries the last flip and
starts no trial. A slot may also carry a flip and start no trial, when the
next trial may not start yet (see below); the next trial then starts at a
later slot that carries no flip. Trial ``n`` uses the temperature of the schedule step that
contains it.

The flip loop is fixed at 9 cycles.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - register loaded
   * - E0
     - tile
     - update input register
   * - E1
     - tile
     - owner's spin bit, SRAM address in the selected bank
   * - E2
     - tile
     - 256-bit row register
   * - E3
     - tile
     - fields
   * - E4
     - tile
     - accept flags, tile pick generator
   * - E5
     - tile
     - group winners, with the winner's field
   * - E6
     - tile
     - candidate output register
   * - E7
     - tile, top
     - energy change output register, top candidate input registers
   * - E8
     - top
     - energy change input registers, update output register (next slot)
   * - E9
     - tile
     - update input register (next E0)

Slots are at least 9 cycles apart. A picked flip issues at the next slot and
never waits. A slot starts a trial only while ``core_run`` is high and, with
the link enabled, while the transmitter can take every flip still to come from
it, that is two flips when the slot carries a flip that goes to the link and
one otherwise. So a candidate never waits while corrections change the fields
under it, and a trial's fields lag the board's by the link delay plus at most
one trial. Corrections take every other cycle, that is every cycle with no
trial slot, sweep row or coupling access (see Link). A correction entering a
tile after a trial's E0 reaches the fields after that trial's accept stage, so
it counts from the next trial.

Energy and best state
~~~~~~~~~~~~~~~~~~~~~

The running energy starts from the initial energy register at start and adds
the energy change of every issued flip. At start the best energy takes the
initial energy and the tiles copy their spins into the best spins.

- Capture on minimum (capture mode 0). When the running energy after a flip
  is lower than the best energy, the best energy takes it and the tiles copy
  their spins, which then hold that flip and no later one. This is exact on a
  single die.
- Capture at step end (capture mode 1). After the flip from the last trial of
  each step, the best energy takes the running energy and the tiles copy
  their spins, whatever the value.

A change of the capture mode applies from the next flip.

The running energy is the die's own share, the sum of its flips' energy
changes. It is exact on a single die and with the link disabled. On a board,
two coupled spins on different dies can flip within one link delay, and each
die then counts its change against the other's old spin, so the shares need
not add up to the board's energy, and the error stays. The host therefore
computes the board's energy from the dies' captured spins and the couplings,
and uses the running and best energies only to choose the capture points.

Running and refused writes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core is running from a start until a stop has let the flip in flight
issue, through the sweep, pauses with ``core_run`` low and the end of the
schedule included. While it runs, writes to couplings, the boundary map,
fields, spins, the boundary state and the die number are refused with SLVERR
and change nothing. Reads are always allowed. Trials start only while running,
after the sweep, with ``core_run`` high and the schedule not ended.

Ports of ising_core
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``axi_clk``
     - in
     - 1
     -
     - ``core_clk`` divided by two, rising edges aligned
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI domain reset, active low
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 625 MHz, asynchronous
   * - ``link_rst_n``
     - in
     - 1
     - async
     - link domain reset, active low
   * - ``link_rx_valid``
     - in
     - 1
     - ``link_clk``
     - a beat is on ``link_rx_data``
   * - ``link_rx_data``
     - in
     - 32
     - ``link_clk``
     - two messages
   * - ``link_rx_credit``
     - out
     - 1
     - ``link_clk``
     - one pulse returns one beat of credit
   * - ``link_tx_valid``
     - out
     - 1
     - ``link_clk``
     - a beat is on ``link_tx_data``
   * - ``link_tx_data``
     - out
     - 32
     - ``link_clk``
     - two messages
   * - ``link_tx_credit``
     - in
     - 1
     - ``link_clk``
     - one pulse grants one beat of credit
   * - ``s_axi_*``
     - 
     -
     - ``axi_clk``
     - AXI4-Lite slave, 18-bit address, 32-bit data
   * - ``core_run``
     - in
     - 1
     - ``core_clk``
     - trials may issue while high
   * - ``core_irq``
     - out
     - 1
     - ``core_clk``
     - interrupt, level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 19
     -
     - chains 0 to 2 core, AXI and link domains; tile ``t`` has chains
       ``3 + 4t`` to ``6 + 4t``
   * - ``scan_out``
     - out
     - 19
     -
     - as ``scan_in``

The AXI ports are ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[17:0]``,
``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[17:0]``,
``s_axi_arprot[2:0]``, ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``
and ``s_axi_rresp[1:0]``. ``awprot`` and ``arprot`` are ignored. In the
functional mode ``scan_en`` and ``test_mode`` are low and ``scan_out`` is
undefined.

Link
----

A message is 16 bits: bit 15 valid, bit 14 value, bit 13 reserved (0), bits
12 to 0 the spin id ``{die[4:0], local_spin[7:0]}``. A beat carries message 0
in bits 15 to 0 and message 1 in bits 31 to 16. A beat with two invalid
messages is never sent.

- Transmit. The flip of a trial that started with the link enabled is sent
  once, with the die number register as ``die``, whatever link enable says
  when the flip issues. So a change of link enable applies from the flip of
  the first trial that starts after the write. Flips are sent in issue order,
  two in a beat. A flip without a partner waits while an earlier beat is still
  in the TX FIFO, and is otherwise sent alone in message 0. A beat is sent
  only with credit. The transmitter starts with no credit after ``link_rst_n``
  releases and gains one per ``link_tx_credit`` pulse, up to 64.
- Receive. Link enable governs sending only, and received flips are looked
  up and applied whatever its value. The receiver holds 64 beats. After
  ``link_rst_n`` releases it grants 64 credits by pulses on
  ``link_rx_credit``, then returns one pulse for each beat that it frees. A
  beat that arrives without credit (FIFO full) is dropped and raises the link
  fault.
- Lookup. Each valid message is looked up in the boundary map, at word
  ``spin_id[12:2]``, entry ``spin_id[1:0]``. Entry ``e`` lies in bits
  ``9e + 8`` to ``9e`` of the 39-bit word as ``{valid, slot[7:0]}``. A valid
  entry gives a correction ``{slot, value}`` in an 8-entry queue. A beat is
  read only while two queue entries are free after counting the lookups in
  flight, so no message is lost. An entry drained in one cycle counts as free
  from the next.
- Drain. While the core is running and the sweep is over, the queue drains
  into every update-bus cycle that carries no trial slot and no coupling
  access. While not running, it drains one entry a cycle into the boundary
  state alone, and the tiles are not touched, so the next start's sweep adds
  the bit's current value once. During the sweep it holds.
  The queue drains in arrival order, and message 0 of a beat is the older
  flip. Corrections to different slots commute, but two to one slot don't,
  since each sets the bit to its value. Each is applied exactly once, and the
  boundary bit is compared and written in the drain cycle.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer (bypassed while ``test_mode`` is high). ``core_rst_n`` has a
second synchronizer on ``axi_clk`` for the AXI slave. Every other register is
reset synchronously, except the FIFO pointers and the unit reset handshake
below, so a domain's clock must run while its reset is low. The synchronized reset lasts at least two cycles
after the pin is released, and the tiles' reset two cycles longer. SRAM
contents survive every reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - other domains see
   * - ``core_rst_n``
     - the core domain: tiles, arbiter, schedule, energy, configuration
       registers, correction queue, both FIFOs through the unit reset.
       Afterwards every register of the core domain reads 0, the boundary
       state, schedule, seeds, initial energy, die number and tile registers
       included. ``STEP_INDEX`` reads 16, and ``STATUS`` bit 4 follows
       ``core_run``
     - AXI ready low from the first ``axi_clk`` edge after the fall, and an
       accepted access that the reset cuts answers SLVERR. An access that
       waits in the AXI slave behind a response that the master has not yet
       taken is served after the reset, in the state that the reset left. The
       link side discards the TX FIFO and keeps its TX credit count. RX beats
       that were flushed, or that arrive while either side is in reset, are
       dropped and counted, and one credit for each is returned once both
       sides are out of reset
   * - ``axi_rst_n``
     - the AXI slave
     - an access already handed to the core completes there and its response
       is dropped
   * - ``link_rst_n``
     - the link side: credits, TX credit count, both FIFOs through the unit
       reset
     - both FIFOs are flushed, and the TX path is full until both sides are
       out of reset. The link fault is raised only when the reset finds the
       core side of the FIFOs running, so power-up leaves it clear, and so
       does a link reset within a core reset

Each FIFO is reset as one unit, through a handshake between the two sides.
Each side has a request, which its own domain's reset raises, and an
acknowledge of the other side's request. The requests, the acknowledges, the
pointers and each side's copies of the other side's signals hold their values
through either domain's reset, which only stops its own side and makes it
request a unit reset. A side raises a new request only once it sees the
acknowledge of its previous one low, and takes as the answer only an
acknowledge that rises after that, within its reset or after it. A reset that begins while a unit reset is
still in progress, in either domain, therefore joins it or starts a new one
that both sides see. Each side clears its own pointers only once it sees the
other side stopped, and ends its part of the handshake only once it sees the
other side's pointers at zero, so neither side takes an old word for a new
one. After a stop, a side runs again only once it has cleared its pointers.
At power-on the handshake completes from whatever values its registers take,
and gives every pointer its first value. Neither side reads or writes the FIFO
until both sides are out of reset and the handshake has ended. When a reset of
one domain overlaps the unit reset of the other's, the link side can run for a
few cycles in between. What it writes then is flushed and credited, and it
reads only words that hold a flip. Beats written before a core reset may still
leave in the few link cycles before the link side sees the request, and no
word older than those leaves. After ``link_rst_n`` releases, 64 initial
credits are granted once both sides are out of reset, and beats flushed by
that reset are not credited again. The partner holds exactly 64 credits once
the resets are over and its beats have drained. While a core reset holds
the FIFO, a beat that arrives is dropped and credited without raising the link
fault. While the link side itself is in reset, arriving beats are ignored and
earn no credit, since the partner's link reset clears its count too. Only a
beat that arrives at a full FIFO outside a reset raises it. The link side
counts such beats in a toggle that only the link reset clears. The core side
takes a change of its copy of the toggle as such a beat only while its side
of the FIFOs runs, and after a link request it runs again only once the copy
shows the link reset's clear. Beats without credit before a core reset
therefore raise no fault after it, and neither does the clear. The board must
release the partner's transmitter from link reset no later than this receiver,
or the first grant pulses are lost.

Flips in flight across a link reset are lost. To recover, with every die
stopped and the links idle, the host writes each die's boundary state from the
spin images of the dies that its map covers, then writes every field's bias
and starts.

The TX credit count and the RX credit return belong to the link side and
count through a core reset. Credits granted by the partner while this core is
in reset are kept, and beats that arrive then are credited once the core is
out of reset, however long the reset lasts.

Simultaneous read and write on a FIFO meet on different words, since a word
is written only while not full and read only while not empty.

AXI4-Lite slave
---------------

One access is served at a time. A write needs both AW and W, in either order.
When a write and a read are both waiting in one cycle the write is served
first. ``RRESP`` and ``BRESP`` are OKAY (0), SLVERR (2) or DECERR (3). Every
ready output is low from the first ``axi_clk`` edge after ``core_rst_n`` or
``axi_rst_n`` falls, and stays low while that domain is in reset.

.. list-table::
   :header-rows: 1

   * - case
     - response
     - effect
   * - address in no window
     - DECERR
     - none, reads return 0
   * - write with ``WSTRB`` other than ``4'hF``
     - SLVERR
     - none
   * - write to a read-only register
     - SLVERR
     - none
   * - refused write while running
     - SLVERR
     - none
   * - start with a ``FIELD`` not written since the last start or core reset
     - SLVERR
     - none
   * - access cut by a core reset
     - SLVERR
     - a write may or may not have taken effect

When several cases apply, the first in the table gives the response. Tile
register indices 71 and above, tile-register addresses with ``a[9]`` set, and
control offsets ``0x30234`` to ``0x3023C`` are in no window. Release 1.0 also
answers ``0x30230`` with DECERR, and release 1.1 answers it as ``CORE_ID``.

A coupling write reads the 64-bit macro word, merges its 32-bit half and
writes the word back, so it changes only its own 32 bits. A boundary-map write
merges its half of the 39-bit word in the same way.

Address map
~~~~~~~~~~~

Byte addresses, word aligned. Bits 1 to 0 are ignored. Data bits that a
table does not name read 0 and are ignored on write (``RUN_CONTROL`` 31 to 6,
``STEP_COUNT`` and ``DIE_NUMBER`` 31 to 5, the map word's high half 31 to 7).

.. list-table::
   :header-rows: 1

   * - address
     - window
     - access
     - layout
   * - ``0x00000`` to ``0x0FFFF``
     - couplings
     - RW, refused while running
     - tile ``a[15:14]``, row ``a[13:5]`` (0 to 511), word ``a[4:2]``; word
       ``w`` holds ``J`` of destination spins ``8w`` to ``8w + 7``, spin
       ``8w + k`` in bits ``4k + 3`` to ``4k``
   * - ``0x10000`` to ``0x10FFF``
     - tile registers
     - see below
     - tile ``a[11:10]``, register ``a[8:2]``
   * - ``0x20000`` to ``0x23FFF``
     - boundary map
     - RW, refused while running
     - entry word ``a[13:3]``; ``a[2] = 0`` bits 31 to 0, ``a[2] = 1`` bits 38
       to 32 in bits 6 to 0
   * - ``0x30000`` to ``0x3001F``
     - boundary state
     - RW, refused while running
     - word ``w`` holds slots ``32w`` to ``32w + 31``
   * - ``0x30020`` to ``0x3003F``
     - local spin image
     - RO
     - word ``w`` holds local spins ``32w`` to ``32w + 31``
   * - ``0x30100`` to ``0x3013F``
     - schedule
     - RW
     - step ``a[5:2]``: trials in bits 31 to 16, temperature in bits 15 to 0
   * - ``0x30200`` to ``0x3022F``
     - control and results
     - see below
     -

Tile registers, at ``0x10000 + 0x400 * tile + 4 * index``:

.. list-table::
   :header-rows: 1

   * - index
     - name
     - access
     - content
   * - 0 to 63
     - ``FIELD``
     - RW, refused while running
     - ``h`` of spin ``index``, sign-extended to 32 bits on read; a write takes
       bits 19 to 0
   * - 64, 65
     - ``SPINS``
     - RW, refused while running
     - spins 0 to 31, 32 to 63; a write also sets the local spin image
   * - 66, 67
     - ``BEST_SPINS``
     - RO
     - best spins 0 to 31, 32 to 63
   * - 68, 69
     - ``NOISE_SEED``
     - RW
     - noise generator bits 31 to 0, 63 to 32
   * - 70
     - ``PICK_SEED``
     - RW
     - tile pick generator

At ``SPINS_PER_TILE`` = 48, ``FIELD`` indices 48 to 63 and coupling words 6
and 7 read an undefined value, and a write to them changes nothing, though a
``FIELD`` write still counts as written for ``STATUS`` bit 5.

Control and results:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - ``0x30200``
     - ``RUN_CONTROL``
     - RW
     - 0 start (write 1, reads 0), 1 stop (write 1, reads 0), 2 link enable,
       3 capture mode, 4 done interrupt enable, 5 link-fault interrupt enable
   * - ``0x30204``
     - ``STATUS``
     - RO, W1C bits 2 and 3
     - 0 running, 1 sweeping, 2 done, 3 link fault, 4 ``core_run``, 5 fields
       ready (every ``FIELD`` written since the last start or core reset)
   * - ``0x30208``
     - ``STEP_COUNT``
     - RW
     - 4 to 0, steps in the schedule (0 to 16)
   * - ``0x3020C``
     - ``DIE_NUMBER``
     - RW, refused while running
     - 4 to 0
   * - ``0x30210``
     - ``INITIAL_ENERGY``
     - RW
     - signed 32 bits
   * - ``0x30214``
     - ``RUNNING_ENERGY``
     - RO
     - signed 32 bits
   * - ``0x30218``
     - ``BEST_ENERGY``
     - RO
     - signed 32 bits
   * - ``0x3021C``
     - ``TRIAL_COUNT``
     - RO
     - trials started in this run
   * - ``0x30220``
     - ``TOP_SEED``
     - RW
     - top pick generator
   * - ``0x30224``
     - ``FLIP_COUNT``
     - RO
     - local flips issued since start
   * - ``0x30228``
     - ``CORRECTION_COUNT``
     - RO
     - corrections applied to the tiles since start
   * - ``0x3022C``
     - ``STEP_INDEX``
     - RO
     - 4 to 0, the present schedule step
   * - ``0x30230``
     - ``CORE_ID``
     - RO, release 1.1 and later
     - 31 to 20 spins on the die (256), 19 to 16 tiles (4), 15 to 8 major
       release (1), 7 to 0 minor release (3 in releases 1.3 to 1.5, 2 in
       1.2, 1 in 1.1)

``STATUS`` is a write-one-to-clear register for bits 2 and 3 and is never
refused. When a bit is set and cleared in one cycle it stays set.
``STEP_INDEX`` gives the step of the next trial and reads 16 after the
schedule has ended. ``STEP_COUNT`` values above 16 act as 16 and read back as
written. ``core_irq`` is ``(done and enable 4) or (link fault and enable
5)``.

``CORE_ID`` reads ``0x1004_0103`` in releases 1.3 to 1.5, ``0x1004_0102``
in release 1.2 and ``0x1004_0101`` in release 1.1, with OKAY at any time the core
answers, running or not, and is never refused. A write to it answers SLVERR
and changes nothing. A read cut by a core reset answers SLVERR with data 0, as
at any address. The AXI slave answers ``CORE_ID`` itself, in place of the
core's DECERR, from constants and one tie cell for each release bit. The spin
and tile fields follow ``SPINS_PER_TILE`` and the tile count, so a 48-spin
derivative reads 192 and 4.

Start and stop
~~~~~~~~~~~~~~

Writing start while not running sets running, clears done, zeroes the trial,
flip and correction counts, loads the running and best energy from the initial
energy, copies spins into best spins, and runs the sweep. Start while running
is ignored. A stop starts no further trial. The flip picked from the last
trial started issues at its slot with all its effects, the step-end capture
and done after the schedule's last trial included, and running clears two
cycles after that slot, at most 12 core cycles after the stop. Writes refused
while running stay refused until then, so the host reads ``STATUS`` until
running is clear. The stop's own write of ``RUN_CONTROL`` applies as any
other. Its link enable does not hold back that flip, which follows its trial's
start (section "Link"), and its capture mode applies to that flip, so a stop
that is to keep the step-end capture keeps capture mode 1. A stop during the
sweep ends it at the row in progress, so the fields hold a partial sum. A
write with both start and stop set is a stop. The schedule ends after the flip
of its last trial, sets done, and running stays set until a stop. Steps with a
trial count of 0 are skipped. With a step count of 0, or no step with trials,
the schedule ends after the sweep, where the first trial would start.

The sweep adds the couplings to what the fields hold, so a start over the
fields of an earlier run would count them twice. A start while not running is
therefore refused with SLVERR, and its write changes nothing, unless every
``FIELD`` of the four tiles has been written since the last start or core
reset. A start while running and a write of start and stop together are not
refused, and they leave the record of written fields as it is.

Orders on one resource
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - host coupling read and update bus, while running
     - the read takes a cycle with no trial slot, so at most one correction
       waits a cycle. During the sweep it takes one cycle from the sweep,
       which ends one cycle later for each read
   * - host map access and a lookup
     - the host access goes first and the lookup follows in the next cycle
   * - host boundary-state write and a correction of a bit in that word, in
       one cycle, while stopped
     - the write takes effect in that cycle and holds the correction back by
       one cycle, so the bit ends with the correction's value and the other
       bits with the written ones
   * - host boundary-state write and a correction, while running
     - the write is refused, and the correction alone takes effect
   * - host seed write and a threshold fill
     - the written seed replaces the state, and the fill goes on from it
   * - schedule or step-count write while running
     - allowed. A step's entry and the step count are read in the second cycle
       after the slot that starts the last trial of the step before it
   * - start and stop in one write
     - stop

Tile interface
--------------

``spin_tile`` has the parameter ``SPINS_PER_TILE`` (64). Every signal input
but the reset is captured in an input register and every output leaves a
register. The reset is synchronous, and the tile ignores its inputs in every
cycle in which the reset is low. It comes from the second of two registers
in the top and reaches the tile's flops directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - clock, synchronous reset active low
   * - ``tile_id``
     - in
     - 2
     - tied at the top
   * - ``upd_valid``
     - in
     - 1
     - the slot reads a coupling row
   * - ``upd_trial``
     - in
     - 1
     - trial slot, starts the accept stage
   * - ``upd_sweep``
     - in
     - 1
     - sweep row, adds ``J * s`` in place of ``2 * J * s``
   * - ``upd_remote``
     - in
     - 1
     - remote bank (rows 256 to 511)
   * - ``upd_row``
     - in
     - 8
     - row within the bank
   * - ``upd_value``
     - in
     - 1
     - the source spin's new bit
   * - ``temperature``
     - in
     - 16
     - temperature for the next trial's fill
   * - ``capture``
     - in
     - 1
     - copy spins into best spins
   * - ``cand_valid``, ``cand_spin``, ``cand_value``
     - out
     - 1, 6, 1
     - candidate at E6, ``cand_value`` its present spin bit
   * - ``cand_delta``
     - out
     - 20
     - the candidate's ``e / 2 = s * h`` at E7, 0 without a candidate
   * - ``cfg_valid``
     - in
     - 1
     - access request, one cycle
   * - ``cfg_write``
     - in
     - 1
     - write
   * - ``cfg_tile``
     - in
     - 2
     - target tile
   * - ``cfg_addr``
     - in
     - 13
     - bit 12 = 0 coupling, row ``[11:3]``, word ``[2:0]``; bit 12 = 1
       register ``[6:0]``
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``rsp_valid``, ``rsp_data``
     - out
     - 1, 32
     - one response to each request of this tile, write or read; 0 otherwise
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

The owner tile of local row ``r`` is ``r[7:6]``, and it writes spin
``r[5:0]`` at E1 for a slot with ``upd_valid``, ``upd_trial`` clear or set,
``upd_sweep`` and ``upd_remote`` clear. A coupling access uses the SRAM at the
same edges as an update (address at E1, data at E2, and for a write the
merged word written at E3). The top sends a coupling access only in a cycle
whose update slot has ``upd_valid`` low, and sends no update with
``upd_valid`` two cycles after a coupling write. A register access acts at
E1 and answers at E2. A coupling read answers at E3 and a coupling write at
E4. The top sends a new request only after the previous response.

- Register reads return the value held after E1. Indices 71 to 127 read as 0.
  Writes to 66, 67 and unused indices change nothing and are answered.
  ``rsp_data`` is 0 for a write.
- A ``NOISE_SEED`` write replaces its half of the state, and that half is not
  stepped in that cycle. A ``PICK_SEED`` write wins over an advance in the same
  cycle. The group pick takes ``o_g`` from the pick state after E4, and the
  tile pick takes ``p`` from the state after E5.
- The temperature is sampled at E2 of the update that starts a fill and held
  for the whole fill. The top changes it two cycles after a start and at E1 of
  the slot that starts the last trial of a step, so each fill takes the
  temperature of the trial that it serves.
- ``capture`` is sampled at E0, and the best spins load at E1 from the spin
  bits as they stood before that edge.
- ``cand_valid``, ``cand_spin`` and ``cand_value`` are one-cycle pulses at E6.
- The candidate's energy change is taken from the fields as loaded at E4. A correction
  entering one cycle after the trial slot is therefore in ``cand_delta`` but
  not in the accept decision. On a die with no corrections the two agree.
