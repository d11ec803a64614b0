Design review
=============

Before design work, three reviewers who had no part in the plan were given
only the requirements and the plan and asked to break it. They worked concrete
cases through it step by step, recomputed its budgets and reported only the
faults they could show with a failing case. The plan was fixed for each of the
twelve findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A flip's new value never reached the top. A candidate ``{valid, spin}``
       with an energy change of 0 or -6 fits either spin value. Neither the
       update bus nor the link message could say which way the spin went. The
       sweep also had no source bits for the 256 local rows.
     - medium
     - The candidate carries the spin's present bit and the top broadcasts its
       inverse. The top keeps a 256-bit local spin image, toggled on each
       issued flip, for the sweep.
     - bench part ``capture`` (every flip on ``link_tx_data`` against the
       model's, from -1 and from +1), part ``anneal`` (sweep from mixed
       initial spins, fields against the model)
   * - R2
     - ``fakeram_256x64`` has no write mask. Writing word 1 of row 5 after
       word 0 rewrote the whole 64-bit macro word and destroyed word 0.
     - medium
     - The tile access unit reads the word, merges the 32-bit half and writes
       it back. A write changes only its own 32 bits.
     - bench run ``axi`` (both halves of one macro word written in either
       order and read back, local and remote rows)
   * - R3
     - Capture on a new minimum compares one die's share of the energy. With
       two dies of one spin each, the host could read a best state of energy
       +1 although -1 had been visited.
     - medium
     - Capture on a new minimum stays and is exact on one die. A capture-mode
       bit copies spins and running energy at each step end instead, and the
       host adds the dies' shares.
     - bench parts ``anneal`` (capture on minimum) and ``capture`` (capture at
       step end), both against the model
   * - R4
     - A die with no link partner stopped after 64 flips, because its TX FIFO
       never drained and the arbiter holds flips while the FIFO is full.
     - medium
     - A link-enable bit in run control keeps the die's flips off the link.
     - bench part ``anneal`` (link disabled, no credit ever granted, the
       schedule runs to its end and raises ``core_irq``)
   * - R5
     - A reset of one domain alone broke the two-clock FIFOs. Clearing one
       pointer mid-traffic let the other side see up to 84 beats or return 64
       false credits, so old flips were replayed and words overwritten.
     - high
     - Each FIFO resets as one unit through synchronized reset requests. Both
       pointers clear, neither side runs until both are out of reset, flushed
       beats are returned as credits, and a link reset raises the link fault.
     - bench parts ``reset_core``, ``reset_axi`` and ``reset_link`` (each reset
       alone in mid-traffic with both FIFOs partly full, a partner that fails
       on a lost credit or a repeated message, an access in the first cycle
       after release)
   * - R6
     - Corrections drained only inside trials. A die whose schedule ended, or
       whose ``core_run`` was low or TX FIFO full, stopped returning credits,
       and its partners stalled about 136 flips later (128 in the RX FIFO and
       8 in the queue).
     - high
     - Corrections drain in all update cycles that no local flip, sweep row or
       coupling access uses, whether or not trials issue.
     - bench part ``workload`` (schedule ends and ``core_run`` goes low while
       the partner keeps sending, and credits keep returning)
   * - R7
     - With 7 of the 8 queue entries full, a beat with two mapped messages was
       read and the second message was lost.
     - medium
     - A beat is read only while two entries are free after counting the
       lookups in flight.
     - bench part ``workload`` (the sweep holds the queue while two-message
       beats stream in, then every field is checked against bias plus the
       couplings of the read-back state, and ``corrections_per_trial`` is 8)
   * - R8
     - Clock gates with SE on ``scan_en`` could not be inferred in this flow.
       Yosys ties SE low, the platform bars ``ICG*`` and ``SDF*``, and a gate
       with SE low drops the shift edges of its flops.
     - medium
     - ICGs are instantiated in the RTL through a wrapper with SE on
       ``scan_en`` and the enable ORed with the synchronous reset. Our stages
       set a separate dont-use list.
     - scan shift simulation through all chains, gated flops included,
       gate-level simulation
   * - R9
     - Writes were refused only for couplings and the map while running. A
       field or spin write while the update bus loads fields lost a flip or
       broke the field sums, and a die-number write mid-run mislabelled flips.
     - medium
     - The core counts as running from the start of the sweep until the host
       stops it. Writes to couplings, map, fields, spins, boundary state and
       die number are refused with SLVERR while running.
     - bench part ``anneal`` and run ``axi`` (each refused window written
       while running, during the sweep too, returns SLVERR and keeps its
       contents)
   * - R10
     - ``axi_clk`` as a small tree of about 80 ps against ``core_clk`` at
       about 380 ps at the AXI slave. The hand-over missed hold by about 265 ps
       on 56 bits and lost about 320 ps of setup in the other direction.
     - medium
     - ``axi_clk`` is built to the insertion of ``core_clk`` at the AXI slave,
       and the flow reports the skew between the two.
     - CTS run record with the skew between the clocks, sign-off hold at FF
       on the AXI to core paths
   * - R11
     - 5% OCV on two 300 ps clock branches across a tile edge takes about
       30 ps. A further 40 ps of imbalance between the top and a routed tile
       failed hold at FF on about 570 edge bits, seen only in a flat run.
     - medium
     - The tile's constraints keep about 40 ps of extra hold margin on port
       paths. The top's latency target comes from the routed tile's measured
       insertion.
     - flat timing script, hold at FF on all tile edge paths
   * - R12
     - The unit table summed to 19,100 tile cells and 10,800 top cells, not
       the 25,000 and 12,000 planned, and the choice between 64 and 48 spins
       per tile rested on a wrong base.
     - medium
     - The unit table now sums to the plan. The specification's cell limits
       stay at twice the estimate, since synthesis settings alone move the
       count by half.
     - first synthesis record (cells per unit and the chosen
       ``SPINS_PER_TILE``)

Second review
-------------

A second reading of the plan against the requirements gave six more cases.
Each was worked by hand, and each has a directed bench part that runs it on
the design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - outcome
     - fix or reason
     - covered by
   * - R13
     - A die's core reset held 1 us past both link resets. The partner's 64
       initial grants would be lost if the credit count waited for the FIFO,
       and beats that arrive during a long core reset would never be
       credited. The link would then hang.
     - already handled
     - The TX credit count and the RX credit return sit on the link side and
       count through a core reset. Beats dropped during the reset are counted
       and credited once the core is out of reset.
     - bench part ``credits_core_reset``
   * - R14
     - A remote flip that reaches a stopped die before its start would add
       ``2 * J`` to a field that the sweep then completes, counting the
       source twice.
     - already handled
     - While the core is stopped, corrections only set the boundary state
       bit. The sweep adds each bit's current value once.
     - bench part ``stopped_flip``
   * - R15
     - Two coupled spins on two dies flip within one link delay. Each die
       adds its change against the other's old spin, so the dies' running
       energies sum to -3 where the board's energy is +1, and the error stays.
     - fixed in the specification
     - The running energy is the die's share and is exact only without
       remote flips. The host computes the board's energy from the captured
       spins and the couplings.
     - bench part ``board_energy``
   * - R16
     - The top's power limits give no current to the four tiles, so the top
       grid's drop would leave out most of the load.
     - already handled
     - Sign-off counts each hardened tile at the top with the power of the
       tile's own run (48.2 mW each). The top's drop is read from the top's
       whole run.
     - top sign-off run, ``power`` and ``ir`` (1.12%, passed)
   * - R17
     - A second start after a stop adds the couplings again to fields that
       already hold them, since the biases live only in the fields.
     - fixed
     - A start is refused with SLVERR until every field has been written
       since the last start or core reset. STATUS bit 5 shows it.
     - bench part ``fields_ready``
   * - R18
     - With the TX FIFO full, a picked candidate waited while corrections
       changed its field, and then issued a flip that raised the energy at
       zero temperature.
     - fixed
     - A picked flip never waits. A trial starts only while the transmitter
       can take every flip still to come from it.
     - bench part ``tx_stall``

Third review, of the layout
---------------------------

A reading of the landed flow and run records gave five more findings. Each
is covered by a stage of the flow, a check or a run record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - outcome
     - fix
     - covered by
   * - R19
     - The top's tree stage found the repeaters that the tree builder lays on
       the core_clk root by their ``wire`` name prefix. Under another naming
       it would remove none and hang the port's loads on the array centre.
     - fixed
     - The repeaters are found by connectivity, as the chain of single-load
       buffers from the port to the first net that branches. The stage stops
       (FLW-0056, FLW-0057) on a non-buffer before the branch or on no
       repeater.
     - top tree stage log, FLW-0052 lines (runs, top backend record)
   * - R20
     - At FF ``axi_clk`` reached the AXI slave 56 ps before ``core_clk``,
       because its chain of 18 to 21 BUFx2 delay cells tracks the corners
       unlike the tree, whose delay is half wire.
     - fixed
     - ``axi_clk`` runs up a trunk of BUFx12f cells about as long as
       ``core_clk``'s and back, and the remaining delay is BUFx12f cells.
     - top tree stage log, FLW-0045 at SS and FF (runs, top backend record)
   * - R21
     - The top's own registers spread from 549 to 719 ps at SS in the tree
       stage, and the late tail was not traced.
     - traced, open
     - The tail is the registers at the array centre (``u_schedule``
       temperature, ``u_arbiter`` update, ``u_energy``), whose leaf hangs
       on a 128 um spur from the register tree's root in the west strip,
       and two link registers behind a clock slew buffer. On the closure
       pass's final tree the registers span 474.0 to 611.2 ps at SS (mean
       511.5 ps), and the centre registers, about 100 ps after the mean,
       carry the run's thinnest hold path (+2.2 ps at FF).
     - top backend record, register latency tail and closure run
   * - R22
     - The tile's Liberty views were optimistic on port arcs. Flat timing
       missed setup at ``scan_in[17]`` by 22.8 ps where the view passed it
       by 130 ps, since ``write_timing_model`` writes setup and hold at zero
       slew and without derates, and the top's wire gave that pin 551 ps of
       slew.
     - fixed
     - The views rebuild setup and hold over data and clock slew with the
       sign-off derates, clock-to-output over clock slew and load, and give
       every input a 320 ps transition limit. An early view a corner carries
       the early clock-to-output, and the transition tables carry the port's
       slew after the internal wire. Flat timing on the closure pass's
       databases meets setup and hold in both modes at SS and FF. The
       top's views are written from the flat netlists with each tile's
       SPEF, since the tile's view put the tiles' clock about 6 ps late in
       the top's context.
     - ``scripts/compare_views.tcl`` (``make view-check-tile``, 2,608 arcs
       within 2.3 ps at each corner; ``make view-check-top``, 4,024 arcs
       within 0.5 ps at each corner, both on the views of release 1.0), own
       flat timing, views check record
   * - R23
     - The hand-off SDCs sourced the sign-off command's own ``sdc.tcl`` for the
       mean clock arrival, which a chip flow does not have.
     - fixed
     - ``make handoff`` writes each mode's SDC for each corner with the port
       delays as plain numbers against the clocks.
     - ``make handoff-sdc-check`` (slack through every port within 0.5 ps
       of the project's SDC, SS and FF), integration notes

Review of the release 1.1 plan
------------------------------

A reading of the release 1.1 plan, the identification register as a
functional ECO on release 1.0's routed top, against the requirements and
the landed interface, RTL, constraints and run records gave five findings.
The plan was fixed for each, and the release 1.1 build ran the runs that
cover them (*Release 1.1 ECO*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - A plain incremental detailed route of the ECO's nets reroutes far
       more than the patch. A trial on release 1.0's top touched 48 nets,
       worked over the whole top and stopped on DRT-1231 at an untouched
       scan input beside the new cells. The router also moves neighbours
       and clock trunks, so the thin hold path at FF can go negative.
     - fixed
     - Only the patch's nets are routed, in a scratch session that holds
       every net near the patch as FIXED wiring and leaves the rest out.
       Their wiring is spliced into the patched database, and every other
       net is compared wire by wire with release 1.0's.
     - ``frozen`` figures ``nets_rerouted`` and ``cells_moved`` in the
       ECO's sign-off run, the route stage's wire comparison, hold at FF
       (*Release 1.1 ECO*)
   * - R25
     - Each constant bit puts a gate in front of a response register, so
       every path into that register gains about 18 ps at SS. At the host
       access unit's ``response_data``, with the top's setup WNS at
       +10.3 ps, that margin is not there by construction.
     - fixed
     - We read the SS slack at every candidate D pin first and put the gates
       in front of the AXI slave's ``rdata``, ``rresp`` and ``bresp``
       registers, with 286 ps or more to spare.
     - slack table in *Release 1.1 ECO*, setup at SS in the ECO's
       sign-off run
   * - R26
     - ``make signoff`` with the ECO and a second top sign-off would run
       about 6 h 30 min serially, against a build that already takes
       5 h 19 min.
     - fixed
     - ``make signoff`` signs off the tile and the ECO's top, and compares
       the rebuilt release 1.0 with content digests of its finals
       (``make release-record``). Release 1.0's top sign-off is the target
       ``signoff-release-1.0``.
     - build-time record of the release 1.1 build
   * - R27
     - CI at 1,145 s already shares 15 cores. A third function run of the
       top with mutants pushes it past 20 minutes.
     - fixed
     - The ECO's configuration takes the function checks, and release 1.0's
       top keeps lock and design, since its RTL and bench are locked.
     - CI record
   * - R28
     - "Readable at any time, never refused" contradicts the interface. A
       ``CORE_ID`` read held in the AXI slave when ``core_rst_n`` asserts is
       cut and answers SLVERR with data 0.
     - fixed
     - Every read that the core answers returns the value with OKAY. A read
       cut by a core reset answers SLVERR, as at any address.
     - bench test ``reset_core`` (a ``CORE_ID`` read with the core and one
       just taken by the AXI slave, each cut by a core reset)

Review of the release 1.2 plan
------------------------------

A reading of the release 1.2 plan, a metal-only change of release 1.1's
final top, against the requirements, the landed release 1.1 scripts and
records and the sign-off command's help gave four findings. The plan was
fixed for each, and the release 1.2 build ran the runs that cover them
(*Release 1.2 change*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - The frozen check counts only cells with a connected signal pin.
       After the swap, bit 0's and bit 1's spare ties gain a net and the
       ties that they replace lose theirs, so goals of 0 added and 0
       removed fail after a full build.
     - fixed
     - Each net keeps its name and only its driver moves to the spare.
       The goals are exactly 2 cells added and 2 removed, with the reason
       beside them, none moved or resized, and 2 nets rerouted. Placement
       and ``base_layers`` prove that nothing moved.
     - ``frozen`` and ``goals`` in release 1.2's sign-off run, after a
       ``--only frozen`` run on the first database (17 of 17 items, 2 added,
       2 removed, 2 rerouted)
   * - R30
     - The sign-off draws its DRC windows from the design and a seed. If
       the route stage excuses new router markers by their kind, a real
       sliver at another via of a rerouted tie net passes the stage, lies
       outside every drawn window and ships.
     - fixed
     - The route stage stops on any router marker that the change adds.
       A marker is excused only by the geometry read at its own place.
       The drc check runs again with other seeds until every window that
       the release 1.1 patch and the release 1.2 change touch has been
       drawn.
     - route stage log (no new marker), drc runs with ``--seed`` on the
       release 1.2 and release 1.1 GDS files in the release 1.2 record
   * - R31
     - Rewriting the comment in release 1.1's route script changes its
       content stamp, so make reruns release 1.1's route, finish and GDS in
       every build folder. A failure rule added there would stop the
       rebuild of 1.1 on its own marker, and release 1.2 would have no
       start database.
     - fixed
     - Release 1.1's route script stays as it is. Its claim is corrected
       in release 1.1's run record and the integration notes. Release
       1.2's route, ``flow/eco/change_route.tcl``, runs it and then fails
       on any new marker.
     - the rebuilt release 1.1 top equal to its record in ``make signoff``
       (``make release-record-1.1``)
   * - R32
     - After release 1.2 the cells named ``spare_*`` drive bits 0 and 1. A
       later change that follows the names reconnects ``B1`` to the tie
       that already drives it, the bit keeps its value, and the error shows
       only when ``equiv`` fails after a full build.
     - fixed
     - ``flow/eco/release_change.py`` finds the tie in use from the net on
       ``B1``, reads the whole release field before and after the change,
       and stops unless it reads the new release. The record and the
       integration notes list the tie that drives each bit.
     - change stage log (``0x0101`` before, ``0x0102`` after), bench reads
       ``0x1004_0102``, ``equiv``

Faults of the release 1.2 top
-----------------------------

Five faults of release 1.2's top RTL break rules of *Ising core interface* or
of the requirements. The tiles are not involved. Release 1.3 mends each at its
cause and lays the top out again. Each test below fails on release 1.2's RTL
and passes on release 1.3's (``make release-1.2-misses``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R33
     - A reset of one domain alone made the other side read a stale FIFO word.
       Each pointer was cleared by its own domain's reset, while the other
       side stopped only on the reset request. Pointer and request cross on
       separate synchronizers, each bounded only by its own 1.0 ns maximum
       delay, so the cleared pointer could land an edge first. With both FIFOs
       empty at pointer 70, a core reset sent the TX beat written 64 positions
       earlier (``0x0000c506``, die 5, row 6), and a link reset made the core
       push an old correction. The same held for both read pointers.
     - high
     - Pointers, their Gray registers and the other side's copies hold through
       the domain reset. A side clears its pointers only while it sees the
       other side stopped, and releases its request or acknowledge only once
       it sees the other side's pointers at zero. At power-on the same
       handshake gives every pointer its first value.
     - link skew bench (``make link-skew``), runs ``request_late`` (16 stale
       TX beats and 28 stale corrections in 40 resets of each domain on
       release 1.2, none on release 1.3) and ``pointer_late``, the bound check
       ``pointer_copy_check`` and the link messages model (*Link protocol
       model*)
   * - R34
     - Link enable cleared and set again while trials wait on a full
       transmitter (64 beats, two flips staged, no credit). The push took link
       enable at the flip's slot, not at the trial's start where the room rule
       had read it, so the stage count wrapped and flips 127 and 128 were
       never sent.
     - high
     - The arbiter keeps the link enable of the trial in flight from its start
       and pushes the flip by it. The room rule counts the carried flip only
       when it goes to the link.
     - bench part ``link_reenable``, also under the stage check in the
       ``tx_stall`` run of the extra bench
   * - R35
     - Step 0 of two trials at T = 0 and step 1 of one trial at T = 0xFFFF
       gave no flip. The fill for the first trial of a step took the previous
       step's temperature, since the temperature moved two cycles after the
       tiles' E2.
     - medium
     - The schedule loads its temperature output at the end of the step
       search, at E1 of the slot whose fill serves the step's first trial.
     - bench part ``step_temperature``
   * - R36
     - A stop in any of the nine cycles of the loop lost the flip of the trial
       in flight, with its push, its step of the top pick generator and, in
       capture mode 1, the step-end capture.
     - medium
     - A stopping state lets the trial in flight reach its slot and starts no
       trial. Running clears two cycles after that slot, so no refused write
       meets the flip's updates.
     - bench part ``stop_phases`` (nine phases, a stop with ``core_run`` low
       and one in the sweep)
   * - R37
     - A core reset falling after the core edge in the second half of an AXI
       cycle left AWREADY, WREADY and ARREADY high at the second ``axi_clk``
       edge, and a write was taken there. The ready registers followed
       ``core_up``, which the core reset clears one core edge after the pin.
     - medium
     - The core reset also passes a reset synchronizer of its own on
       ``axi_clk``, which the slave ANDs with ``core_up`` for its ready
       registers and for launching and cutting an access.
     - bench part ``reset_core_ready`` (a long reset and a pulse shorter than
       a core cycle), and the bench's ready monitor from the first edge after
       either reset falls
   * - R38
     - A core reset alone raised the link fault. After one beat without
       credit, cleared from ``STATUS``, a core reset of 2 to 11 cycles with
       the link up and the partner silent left ``STATUS`` at ``0x8``. The core
       side detects an overflow as a change of the link side's toggle, which
       only the link reset clears, and the core reset cleared the core side's
       copy of the toggle and its reference.
     - medium
     - The toggle's synchronizer has no reset and keeps following the link
       side. During a core reset the reference takes the copy every cycle, so
       the core side leaves the reset with the toggle's present value,
       whatever the synchronizer's delay.
     - bench part ``reset_core_fault`` (``STATUS`` 0x8 after each of the ten
       resets on release 1.3, 0 on release 1.4)
   * - R39
     - A core reset that began a few ns after a link reset could leave the
       partner one credit short until the next link reset. The core reset
       cleared the core side's acknowledge of the link request, which the link
       side took as the end of its handshake. It started for a cycle and sent
       a credit before it saw the core request. The core side, out of its
       reset, saw the withdrawn link request through its synchronizer and
       acknowledged it again, so the link side went back into its unit reset
       and ignored the beat sent on that credit.
     - high
     - No reset clears a request, an acknowledge or a synchronized copy of the
       unit reset handshake. A domain's reset stops its side and marks a
       request as pending, and the request rises once the acknowledge of the
       previous one is seen low. Only an acknowledge that rises after that
       ends it. After a stop a side runs again only once it has cleared its
       pointers.
     - link skew bench run ``overlap`` (12,800 pairs of overlapping resets in
       four orders, every wire with a drawn delay within the bound; 7 of the
       3,200 with a link reset first and a core reset second left the partner
       at 63 credits on release 1.3, none on release 1.4), and the link
       messages model with resets at any time (*Link protocol model*)
   * - R40
     - Two core resets a few ns apart made the core side read stale RX words.
       The ``overlap`` run found it on release 1.3, with 764 stale
       corrections. In the link messages model's trace of the same order, the
       second reset raises the core request again while the core side still
       sees the link side's acknowledge of the first, and takes it as the
       answer.
     - high
     - As R39. A new request waits until the previous acknowledge is seen
       low.
     - link skew bench run ``overlap``, the trials with two core resets, and
       the link messages model's choice of a fresh acknowledge
   * - R41
     - A link reset within a core reset raised the link fault. After an odd
       number of beats without credit, a link reset falling over the end of a
       core reset or just after it, while the synchronized core reset still
       held the core domain, left ``STATUS`` at ``0x8``. The link reset
       clears the overflow toggle, and the clear reached the core side's copy
       after the core reset had ended. The core side took it for a beat
       without credit, although it had not run since the core reset.
     - medium
     - The core side takes a change of the toggle's copy as a beat without
       credit only while it runs. Its acknowledge of a link request waits for
       the copy to show the link reset's clear, so the core side does not run
       before the clear has arrived, whatever the toggle's wire delay.
     - bench part ``reset_link_in_core_fault`` (32 pairs, the link reset
       over the end of the core reset and just after its release; ``STATUS``
       0x8 after each pair on release 1.4, 0 on release 1.5), and the
       link skew bench run ``toggle_late``, with the toggle's wire delay at
       40 ns
   * - R42
     - With only the mend of R41, a link reset that outlasted the core side's
       acknowledge of its request still raised the link fault. The link side
       took an acknowledge that rose within its own reset for a stale one,
       dropped its request and raised it again. The core side, with its own
       handshake done, ran for a few cycles in between and then saw the new
       request, which raises the fault by its own term.
     - medium
     - A request raised during a reset against a low acknowledge counts as
       answered by the next acknowledge, within that reset or after it. A
       reset marks a request as pending only while the request is down, so a
       reset that meets a handshake in progress joins it.
     - bench part ``reset_link_in_core_fault`` (the pairs with the longest
       link resets) and the link skew bench run ``toggle_late``, and the link
       messages model with the pending mark taken up in a reset
