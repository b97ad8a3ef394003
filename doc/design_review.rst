==========================
kenmare-kf design review
==========================

The plan was reviewed before design work by working concrete cases through it: area and pins against
the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Only faults shown by a failing case are listed. Cases 1 to 10 were found in the
first plan, and cases 11 to 14 in the plan with those fixes in. Cases 15 to 23 were found when the
floorplan was redesigned after run P8, by a review given only the requirements and the plan. Each fix is part of the design plan
and the interface specification. A test or run marked planned does not exist yet. The testbench
runs are those that sign-off's bench check plays, and the ``numeric`` run adds the ``extremes``
scenario (tiny noise terms, faulting reciprocals, exact cancellation, infinite gains and products
just below a rounding tie), which covers arithmetic cases that no review case names.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A host write to a cavity's states or covariance while running is lost or mixes with old values.
       A write to cavity c+1's ``P00`` in update c's slot lands after c+1 has loaded it, and c+1
       stores its old copy over it. Rewriting 21 words over 21 slots runs the cavity on a mix
       (``P00`` = 1, ``P02`` = 90, ``P22`` = 100 gives ``P22'`` = -3,950).
     - high
     - Per-cavity hold bit. State and covariance writes are accepted only for a held cavity or a
       stopped estimator, otherwise SLVERR. Noise words can be written at any time, and gain words
       take effect as they land, as the interface specification states.
     - Testbench ``+test=host``: refused writes to running cavities, a held cavity rewritten and
       reloaded, hold then write of the next cavity, and half writes to each memory window that
       keep the other half.
   * - 2
     - An asynchronous ``rst_n`` during an SRAM write corrupts a word that survives the reset.
       Address and enables clear inside the macro's hold window (0.99 ns on address, 1.07 ns on data
       at the slow corner), and the write can land at another cavity's address. A zero-delay
       simulation cannot show it.
     - high
     - The registers that drive SRAM inputs have no reset pin. Their enables are cleared
       synchronously, and a write already issued completes.
     - ``make check-sram-inputs`` on the synthesized netlist. Sign-off also applies
       ``signoff/faults/sram_address_reset.patch`` (a reset on the state SRAM's address register)
       and requires the check to fail on that netlist. Testbench ``+test=resets``: ``clk`` reset
       at every store cycle of an update, state read back.
   * - 3
     - ``scan_en`` held constant in both modes breaks sign-off's rule that no inserted enable keeps
       one value in every mode, and leaves the shift paths and the clock gates' ``SCE`` untimed and
       without hold repair.
     - medium
     - ``func`` holds ``scan_en`` and ``scan_mode`` at 0. ``shift`` holds ``scan_mode`` at 1 and the
       resets inactive, and times ``scan_en`` as a port. The flow leaves ``scan_en`` free.
     - ``make test-early`` in both modes in CI. ``make check-scan-shift``: shift simulation of all
       eight chains. Hold in ``shift`` at the fast corner in the full sign-off run (planned).
   * - 4
     - The ``clk`` side does not know the phase of ``aclk``. A one-cycle strobe on an odd ``clk``
       edge is missed by ``aclk``, and a request held for one ``aclk`` period is seen twice by
       ``clk``, so about half of the host accesses hang or repeat.
     - medium
     - Requests to ``clk`` are toggles accepted once. Every signal to ``aclk`` is held until the
       next request, so it is stable across any ``aclk`` edge, and no phase is needed.
     - Testbench ``+test=host +aclk_delay_ns=0.3 +aclk_phase=1``, and accesses over both ``clk``
       parities in ``+test=host``.
   * - 5
     - A reset of one domain with a host request in flight tears the request (bits clear at different
       times) or lets a stale response end the next transfer.
     - medium
     - Each domain's reset state reaches the other as a registered signal, and the registers that
       feed the other domain are reset synchronously. After an ``aclk`` reset the front end waits
       until the ``clk`` side is idle. The front end starts no transfer from one ``clk`` cycle
       before the ``clk`` logic enters reset (the fourth edge after ``rst_n`` falls), so no
       handshake completes after it, and a transfer accepted before gets SLVERR. A write in flight
       at either reset may or may not take effect.
     - Testbench ``+test=resets`` and ``+test=resets +aclk_delay_ns=0.5 +aclk_phase=1``: each reset
       alone with a read pending, an access right after each reset, and an ``aclk`` reset at idle
       followed by a write and a read offered together. ``make test-control``: the fall of
       ``rst_n`` swept over 24 ``clk`` offsets of back-to-back writes and reads, on both ``aclk``
       phases.
   * - 6
     - ``T``, the bin ``base`` and ``scale`` have no path into the lanes, and the bin none to the gain
       address. The transition rows need six coefficients used eight or nine times each, and
       6 states + 21 covariance entries + 6 coefficients = 33 entries, one over the file.
     - high
     - Aux operand sources for ``T``, ``base`` and ``scale``. The converter's bin drives the gain
       address. The schedule folds ``T`` out of the coefficients, and the generator reports the peak
       of live entries (31 with two lanes).
     - ``python3 model/schedule.py --check`` (``make test-schedule``), which fails on more than 32
       live entries or an update over 420 cycles.
   * - 7
     - The update is bound by its dependency chain, so a third lane barely shortens it, while
       throughput is expected to scale with lanes. Lanes added only to reach the cell count would buy
       nothing.
     - medium
     - The generator reports update and round length for 1, 2 and 3 lanes, and the plan states what
       each buys. Two lanes are kept.
     - Generator table in the design plan (section Schedule).
   * - 8
     - The skew between the ``clk`` and ``aclk`` pins has no budget. The upstream divider delays
       ``aclk`` by 0.3 to 0.45 ns at the slow corner, so crossing paths repaired to a few tens of
       picoseconds miss hold.
     - medium
     - The specification allows 0.5 ns of pin skew, added to the uncertainty of every path between
       the clocks (0.75 ns setup, 0.55 ns hold) with its reason in the constraints.
     - Sign-off timing in ``func`` at both corners (planned). Testbench runs with ``aclk`` delayed
       by 0.3 and 0.5 ns.
   * - 9
     - An early SRAM clock of 0.6 to 1.0 ns does not meet the SRAMs' input hold. At 0.6 ns the slack
       is -0.35 ns on data and mask and -0.27 ns on address at the slow corner, so about 680 pins need
       hold cells in the channels.
     - medium
     - The SRAM branch is at least 1.1 ns early at the slow corner and 0.6 ns at the fast corner,
       with the register tree's insertion planned at about 2.3 ns.
     - ``make check-sram-clock`` on the clock tree database at both corners. Run P2 passed it
       with a lead of 1.821 ns (slow) and 0.823 ns (fast). The same check on the final database and
       the hold slack in the full sign-off run are planned.
   * - 10
     - The history cannot be ordered or assigned to cavities after a reset or a freeze in mid-update.
       Every record field was binary32, a reset cleared the pointer and the freeze, and a freeze
       between an update's two entries paired new states with old drive values.
     - medium
     - A record holds the six states, both drive values as sent, the cavity and a 25-bit update
       count. A freeze applies between records. A ``clk`` reset leaves the ring frozen.
     - Testbench ``+test=history``: freezes spread over every part of a slot, ``clk`` reset before a
       dump, order and cavity checked from the records.
   * - 11
     - Asynchronous reset assertion can write an SRAM at a wrong address. The sequencer's flops clear
       at once, and the SRAM input registers, which have no reset, capture a half-cleared address
       while the write enable is still 1.
     - high
     - The reset synchronizer synchronizes assertion as well as release. The SRAM enables are
       cleared one cycle before the rest of the logic is reset.
     - Testbench ``+test=resets`` (reset at every store cycle of an update).
       ``make check-sram-inputs``. ``make check-reset``: four-state simulation of the RTL with both
       resets asserted while the clocks run, no unknown value on a control output.
   * - 12
     - A host state write acknowledged with OKAY can be overwritten by an update already begun,
       because the next cavity's loads could overlap the current one's stores.
     - high
     - No overlap between cavities. The hold bit is sampled at the start of each update, and host
       accesses are served after the update's stores, so the held cavity's next update is skipped.
     - Testbench ``+test=host``: hold then write of the cavity being updated.
   * - 13
     - A ``clk`` reset during the stores leaves a torn covariance that can make the filter diverge
       (``P22`` = 200 - 500,000 in the worked case).
     - high
     - Every hold bit resets to 1, so each cavity must be reloaded, states and covariance, before it
       is released. A history record is written as an atomic two-entry burst that completes once
       started.
     - Testbench ``+test=resets``: no update with every hold set after the reset, and each stored
       half old or new. Testbench ``+test=history``: ``clk`` reset before a dump.
   * - 14
     - The behaviour is undefined when the resonance controller stalls and its FIFO fills.
     - medium
     - The estimator never stalls for this port. When the FIFO is full the new pair is discarded, the
       presented pair stays stable, and a counter counts the discards.
     - Testbench ``+test=resonance``: ready held low over two rounds, 12 discards counted, the eight
       waiting pairs delivered, and ``RC_DISCARDS`` back at 0 after a ``clk`` reset.

A 2.3 ns clock insertion delay was also thought to use up the RF output budget
(8.333 - 0.25 - 5.4 = 2.68 ns from the clock edge at the port), but the case does not hold, because
the specification's port budgets count from the mean clock arrival at the block's registers, so
insertion delay does not consume them as long as the port registers stay near that arrival, which
sign-off's clocks check verifies after the clock tree is built.

Floorplan review
================

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - Nothing keeps other logic, or another SRAM's bus cells, out of a channel. A capture register
       placed in the next channel down is 784 um from its logic, and its net crosses the macro
       between, where no vertical layer is free. The first placement of run P9 did exactly this
       (7,690 of 21,771 global route overflow on edges without capacity).
     - high
     - Each channel is a hard blockage for the global placer. Its SRAMs' bus cells are then fenced
       into it with an exclusive region and start under their own pins. Cells that the flow adds
       inside a fence or its halo join it before each legalization.
     - ``make check-floorplan``: every bus cell lies in its own channel, every pin edge has a fence
       and a mouth with a density cap. Runs P9 and later (``runs/``).
   * - 16
     - The channel depth is checked against one constant (90 um) for every SRAM, not against the
       nets that leave it. A shared channel would need the sum of its edges, though the gain
       memories share 139 of their nets.
     - medium
     - The depth that each channel needs is read from the netlist (distinct untied signal nets on
       its SRAMs, times 1.1, over 2.64 tracks per um, plus a halo for each pin edge). The macro
       stage shares the free height in proportion to it, and the gain memories face one channel.
     - ``check_macros`` in the macro stage and in ``make check-floorplan``. Run on the placement
       of run P8, the check fails (history channel 83.16 um against 119.25 um, state channel 43.02
       um against 49.42 um, two pockets, no fences, die ratio 1.3812).
   * - 17
     - The via stacks from the rails to the TopMetal1 pins may block three of the nine tracks of a
       row, not the 15% of the budget. At 33% a channel carries 2.07 tracks per um, and a channel
       sized at the budget's need would overflow.
     - medium
     - The plan gives the 33% case. Every channel still holds its bus at 2.07 tracks per um
       (gain 101 um of 158.76 um, state 62 of 92.90, history 78 of 119.36).
     - Global route overflow in the channels, in each run's record.
   * - 18
     - The die is derived from the netlist with 0.24% of headroom under the outline
       (2,302,866 um2 against 2,308,400 um2), so a larger netlist fails the floorplan stage.
     - low
     - None needed while the RTL is frozen, because the netlist and the die are then fixed. The
       floorplan stage fails rather than exceed the outline, and picks the rounding nearest 53%
       whose die keeps 1.4:1 within 0.5%.
     - Floorplan stage. ``make check-floorplan`` (die ratio and area).
   * - 19
     - The 53% starting utilization counts the 2,684 ABC buffers that the floorplan then removes,
       and none of the buffers that placement adds, so it describes no placed design.
     - low
     - The plan states that 53% is measured on the synthesized netlist at the floorplan. The placed
       and routed utilization is reported for every run.
     - Floorplan stage log; run table.
   * - 20
     - A strip of core between an SRAM and the core edge with a halo on one side only passes the
       pocket limit of twice the halo (8 um) while holding a row of cells far from the logic.
     - low
     - None needed: the only such strip is 1.44 um above gain I, inside its halo, and has no row.
     - ``check_macros``.
   * - 21
     - A tree buffer moved to x = 992.48 um would sit on an SRAM or in its halo, not in the logic.
     - low
     - The buffer goes 12 um west of the column, into the logic region at the same height. The plan
       now says so.
     - Clock tree stage log.
   * - 22
     - The south edge west of the column is stated as 960.80 um, which matches neither the logic
       region (972.32 um) nor the die west of the column.
     - low
     - Corrected to 972.32 um inside the core. The south groups need about 740 um.
     - ``make check-floorplan`` (pins on their edges).
   * - 23
     - The plan claims the whole 3% static drop per rail for the block, while drops of the levels of
       a hierarchy add.
     - low
     - The block is flat and is the only level this specification covers, so its limit is the 3%
       per rail, and the chip adds the drop of its own grid. The integration notes state the
       block's share.
     - Sign-off's ir check.


Release 1.1 ECO review
======================

The ECO plan (the design plan, Release 1.1 ECO) and the RTL patch were given one review pass by a
reviewer who had only the requirements, the plan and the patch. The pass ran after the ECO script
had been written and tried once (run E1), so its findings were checked against that run. The
saturation condition was worked at every boundary (131071.5, 131071.49, 131072, -131072.5,
-131072.515625, exponents 143 to 145, infinities, NaN, zero and subnormals) against an independent
rounding model, with no mismatch, as were the held cavity, the set and clear order, the read timing
and both resets.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The random-pattern comparison can judge a changed register unchanged. Bit ``16 + k`` of
       ``response_read_data`` differs only when about nine inputs of its cone line up (a STATUS read
       executing, the sticky bit set, no other selected register giving 1), which the reviewer's
       model of the 8,192 patterns hits in only a few of them, so one of the eight bits can be missed
       in some draws. Such a register keeps its release cone.
     - medium
     - None in the script. Its draw is fixed (seed 1), and in run E1 and run P18 it lists all eight
       ``response_read_data[16..23]`` among its 41 changed pins. Sign-off's equivalence check
       proves every register of the final database against the patched netlist, so a missed
       register fails sign-off.
     - ``build/eco/patch.rpt``; sign-off equiv (5,502 of 5,502 registers proved in run E1).
   * - 25
     - A new flop that takes its clock from the nearest flop could land on a gated clock leaf
       (``operand_clk`` beside ``u_float_to_int``), whose gate has no edge when the Q flag is
       captured, so a Q-only saturation would never set a bit.
     - medium
     - No fault in the script: it takes as siblings only flops whose clock and reset come from the
       same source in the patched netlist (the ungated root for all eleven). The plan now says so.
     - Sign-off equiv (clocks of 5,502 registers proved); testbench ``+test=saturation`` on the RTL.
   * - 26
     - ``rf_drive_valid`` and ``rf_drive_cavity`` drive only their ports in release 1.0. The patch
       gives them internal loads far from the west pins, on paths with little of the port budget
       left.
     - medium
     - Kept: sign-off's port budgets pass on the ECO's database, and the worst output setup of the
       RF port moved from +0.987 to +0.967 ns (slow corner).
     - Sign-off timing (output setup and hold of every port).
   * - 27
     - The nearest flop with room can lie far away, so a new flop lengthens a leaf, and its
       neighbours' clock arrival moves.
     - medium-low
     - Each of the clock, reset and scan enable nets is chosen on its own fanout. No distance bound
       is set. Sign-off's clock slew (118.61 ps, unchanged) and port skew (0.254 ns on ``clk``)
       and the SRAM clock check pass on the ECO's database.
     - Sign-off clocks; ``make signoff-checks`` on the ECO's database.
   * - 28
     - With every release cell locked, a new scan flop (16.8 um) may find room only far from its
       cone.
     - medium-low
     - No displacement bound. The stage writes each new cell's place
       (``reports/eco_cells.txt``), and the new flops' paths pass setup.
     - ``reports/eco_cells.txt``; sign-off timing.
   * - 29
     - A dead-cell list taken from the synthesized netlists would miss repair buffers between a
       swept gate and its old load and leave them floating.
     - low
     - No fault: the list is taken from the release's final netlist, repair buffers included (the
       sweep removes ``fanout9288`` and 17 ``wire*`` buffers), and the stage fails if a swept cell
       still drives a live load.
     - ECO stage log; sign-off structure (no undriven input).
   * - 30
     - The positive saturation flag is taken from the carry of the rounding incrementer, the deepest
       part of the converter. It can be written from the operand bits alone (``!nan & (sign ?
       (e >= 145 | e == 144 & f > 32) : (e >= 144 | e == 143 & f[22:6] == 17'h1FFFF))``, equal
       over all 2^32 inputs).
     - low
     - Not applied in release 1.1. Its worst setup path is exactly this one
       (``u_sample_port.operand_value[24]`` to ``drive_hold_saturated_i``, +0.057 ns at the slow
       corner), so the shallow form is the first change for a later ECO.
     - Sign-off timing.
   * - 31
     - ``ID`` reads 0x4B4B0001 in both releases, so software that reads ``STATUS[23:16]`` as 0
       cannot tell release 1.0 from a release 1.1 without saturation.
     - low
     - Not applied. The change request fixes the register map apart from the new bits. The
       integration notes give the way to tell the releases apart (a saturating drive).
     - None.
   * - 32
     - The plan locked release cells only in the patch stage, while the frozen table allows moved
       cells.
     - low
     - The plan now states that the repair rounds lock every cell that they leave as it was, and
       the frozen table names the two cells that the resizer round resized and moved.
     - Sign-off frozen (placement).
   * - 33
     - The converter's unit bench in the patched tree checked only the converted value, so a wrong
       ``saturated`` output of ``kf_float_to_int`` was caught only through ``STATUS`` in the
       top-level bench, where few drives lie at the range's edges. This was found by reading the
       patched tree's benches after run E1's sign-off.
     - low
     - The fourth patch (``eco/4_drive_saturation_unit.patch``) gives each unit vector the model's
       flag and adds both neighbours of the tie at -131072.5. No RTL or layout input changes.
     - ``make test-eco`` (unit benches of the patched tree); four hand mutants of the flag (tie
       bound, exponent bound, NaN guard) each fail it.

Speed grade 130 MHz review
==========================

The plan of the 130 MHz grade (the design plan, Speed grade 130 MHz) was reviewed twice. Cases G1
to G4 were found in the grade's first plan and its limits, before any work, by a reader with the
requirements, the plan, the grade's limits, the locked testbench and the released records. Cases
G5 to G13 were found by one fresh pass over the plan with its proposed changes and the RTL, after
run G1 and before the RTL changes landed. That reviewer had only the requirements, the plan, the
interface specification, the RTL and run G1's record, and also ran a small synthesis of the read
select registers, an exhaustive check of the converter's flag and a replay of the schedule ROM.
It found sound the bypass and return latencies, the load port's select against its enable and
address in every cycle, the schedule's lack of two-port writes, the cycle counts, the SRAM paths,
the hold of the new flops, the four-state reset, the mode changes and the ties.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Release 1.1's worst path, ``u_sample_port.operand_value[24]`` into the saturation flag at
       +0.057 ns, becomes -0.584 ns at 7.692 ns.
     - high
     - The converter decides positive overflow from the operand bits (case 30's equal form) for
       the flag and the drive value.
     - ``tests/formal/converter`` (proof over every input, fails on a bound without the guard
       bit); run G1 gives release 1.0's converter +0.026 ns at 130 MHz.
   * - G2
     - A deeper pipeline passes every bound of the specification while it changes the slot (a lane
       of 7 cycles gives 186 cycles and a round of 1,488; a second converter stage 171).
     - high
     - The time is found within the present stages. A deeper pipeline would be an interface change,
       stated in the interface specification and the integration notes.
     - ``python3 model/check_cycles.py`` (part of ``make test``).
   * - G3
     - The locked testbench measures the slot and the round rather than pinning them, so both
       variants of G2 and a saturation bit set one cycle late pass it.
     - medium
     - A project check pins the slot (168), round (1,344), update (166) and drive step (165).
     - ``model/check_cycles.py``, which fails with a lane latency of 7 and a conversion latency
       of 2.
   * - G4
     - The ``rc_*`` and ``s_axil_*`` budgets of 3.4 and 7.66 ns left the block 15 and 1.5 ps of the
       neighbours' shares.
     - low
     - 3.42 and 7.67 ns in the grade's limits, rounded to the neighbour's side.
     - ``signoff validate`` on the limits.
   * - G5
     - The load port's new write select and the load source selects were still decoded from the
       first ROM on ``slot_cycle``, whose paths into ``load_source`` already fail at 130 MHz
       (run G1), and ``lookup_active`` would fan out to 52 flops.
     - high
     - The load fields come from the second ROM on ``read_cycle``, with a copy of the lookup
       condition.
     - Trial T2 at placement and the clock tree; sign-off timing.
   * - G6
     - Nothing in the changes addresses the lanes (60 endpoints, -0.382 ns). The M2 stage is already
       carry-select, M1 has only +0.11 ns at 130 MHz, and the resizer cannot find 0.38 ns. The
       lane paths lose 0.27 to 0.53 ns to skew and on-chip variation, with 0.07 to 0.25 ns of
       reconvergence credit.
     - high
     - The lanes' product and result registers are clocked late by two sink buffers on each of
       their leaf nets, since product into A1 has +0.525 ns and no lane result path is below
       +1 ns at 130 MHz. No lane stage is moved, because M1, A1 and A2 have at most +0.13 ns. Run
       C1, which hung the clock gates on the register tree, gained nothing and was not kept.
     - Trial T4: the lanes at the clock tree from -0.416 ns (39 endpoints) to -0.146 ns (14), at
       global route -0.420 ns (36), and no failing endpoint on the flow's extraction after the ECO
       rounds (+0.082 ns); sign-off timing still to come.
   * - G7
     - Synthesis merges registers with equal inputs, so four copies of a select can come out as one
       flop, and the merged netlist still passes every simulation and equivalence check.
     - high
     - ``(* keep *)`` on each copied register's ``always_ff``, which the merge pass honours (an
       attribute on the variable does not).
     - ``scripts/check_copies.py`` on the synthesized netlist (800, 20, 32, 64 and 10 flops; it
       fails on the synthesis without copies).
   * - G8
     - A scan flop's Q also drives the next flop's scan input, so a copy driving 8 data bits has 9
       loads against the library's fanout limit of 8, and ``repair_design`` buffers every one.
     - medium
     - Five copies of 7, 7, 6, 6 and 6 data bits for the read selects and the load source selects.
     - ``scripts/check_copies.py``; the placed database's fanout repair; sign-off electrical.
   * - G9
     - The converter's equal form only brings back release 1.0's path (+0.026 ns at 130 MHz). Its
       launch register is behind ``u_operand_gate``, whose clock arrives 0.387 ns after the capture
       register's.
     - medium
     - Open. Run C1, which hung the clock gates on the register tree, raised the credit on this
       path from 0.083 to 0.22 ns but no variant gained after the tree's repair, so it was not
       kept. At trial T2's global route the converter's worst is -0.004 ns. The gate's late clock
       stays; at run R2's sign-off the converter class's worst is +0.297 ns at 130 MHz.
     - Trials T2 and T4 at global route; run R2's sign-off timing (``runs/r2_release_2_0.rst``).
   * - G10
     - About 760 more flops do not fit 53% starting utilization in release 1.0's core. Synthesis of
       the changed RTL gives 609,037 um2 of cells, 54.8% of the core with the SRAMs (54.0% without the synthesis buffers, which the floorplan removes).
     - medium
     - The core stays release 1.0's, because the grade keeps the outline, and the floorplan check's
       bar of 2 points about 53% holds. The plan states the figure.
     - ``make check-floorplan`` on the placed database.
   * - G11
     - If the entry mux became a plain AND-OR of one-hot selects, two ports writing one entry would
       write the OR of both results while the write-through returns the higher port's.
     - low
     - The entry keeps its priority mux, and the schedule never writes one entry from two ports.
     - The top's assertion on two-port writes in every testbench run; ``model/schedule.py --check``.
   * - G12
     - The new registers' reset was not specified. A write select loaded at the edge where the reset
       takes hold writes one entry at the next edge.
     - low
     - The read selects and ``read_address`` have no reset, as before. The write selects and the
       load source selects reset with the registers that they copy. The select assertions are
       checked only outside reset.
     - ``make check-reset``; the testbench's ``resets`` run.
   * - G13
     - The 0.1 ns hold margin at the west pins is the flow's figure; at sign-off it becomes 0.1 ns
       plus the flow-to-sign-off difference, which run G1 does not give.
     - low
     - The sign-off hold of the west capture registers is read at the fast corner. The trials did
       not record it per endpoint. At run R2's sign-off extraction with the grade's ``func`` SDC the
       worst ``rf_*`` input endpoint holds by +0.19 ns (release 1.1: +0.012 ns).
     - Run R2 (``runs/r2_release_2_0.rst``, Hold at the west edge); sign-off hold at the fast
       corner (+0.027 ns, inside the control registers).

Release 2.1 power recovery review
=================================

The plan of release 2.1 (the design plan, Power recovery and spare cells) was reviewed twice.
Cases P1 to P5 were found in its first draft, against the budgets, by a reader with the
requirements, the plan and the released records and RTL. Cases P6 to P17 were found by one fresh
pass over the plan after the power of run R2 had been measured (``runs/r2_power.rst``) and
before the RTL changes landed. That reviewer had only the requirements, the plan, the power record,
release 2.0's RTL, flow and constraints, and also counted the flops of each register with a
synthesis of the RTL and decoded the two-lane schedule ROM for the duty of each unit. It found
sound the power arithmetic and the targets (44.39 and 48.10 mW, 3.34 and 3.62 mW to find), the
closed fractions measured from the ROM (lanes 41%, read ports about 51%, SRAM capture about 95%,
reciprocal 88%), the cost of a gate against its saving, scan shift through gates with ``SCE`` on
``scan_en``, asynchronous resets through closed gates, the SRAM capture enables for schedule,
host and dump reads, the configuration registers gated on their own write strobe, the enable and
recovery timing, and spare groups in the channels' fences.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A 53.0% starting utilization or a 4% area cut needs about 470 of the 766 select copies
       gone, which fails the register file ports at 130 MHz (run G1: -0.430 and -0.440 ns).
     - high
     - No utilization target. Area at most run R2's 832,073 um2 with the spares and gates.
     - Sign-off's ``cell_area_um2`` goal; cell classes before and after.
   * - P2
     - The named sources give at most about 3.6 mW at 120 MHz, short of a 10% cut, and the first
       targets disagreed between grades.
     - high
     - Targets 93% of run R2's at one energy per cycle, and a measured third source.
     - ``runs/r2_power.rst``; sign-off's ``power_mw`` goals at both grades.
   * - P3
     - Spare scan flops in no chain stop the scan shift script and the floorplan check.
     - medium
     - Spare flops stitched into the chains with their data inputs tied.
     - Scan shift simulation and floorplan check on the placed database.
   * - P4
     - Too few spares a group, none by the channels' registers, and no antenna diodes for a change
       that cannot add them.
     - medium
     - At least 320 spares in at least 40 groups of eight or more, each with a tie and a diode,
       denser in the west and south-west, with groups for the channels' registers.
     - ``make check-spares``, seen to fail once.
   * - P5
     - A latch clock gate takes its enable up to the rising edge, so the half-period budget of
       the first draft was wrong.
     - low
     - The enable budget is one period less the arrival difference, the setup and the uncertainty.
     - Sign-off timing of the gate enables at both grades.
   * - P6
     - The reciprocal gated on ``busy`` misses its start cycle: the operand and destination load
       with the gate closed, ``step[0]`` never loads and ``done`` sticks high.
     - high
     - ``step``, ``busy``, ``done`` and ``fault`` stay ungated; the operand and destination load
       on the start cycle; only the datapath and the result are gated on ``busy``.
     - The reciprocal's unit bench with starts 11 cycles apart; the top's load-source assertion;
       the bench's ``numeric`` and ``workload`` runs; ``make test-equivalence``.
   * - P7
     - ``lane_result_write_select`` gated after its operation keeps its one-hot, so an entry is
       written again in every cycle, and a stale select can win a later write. Enabling stages on
       ``stage_write`` drops the bypass-only partial sums.
     - high
     - ``stage_valid``, ``stage_write`` and ``result_write_select`` stay ungated, and every stage
       is enabled on ``stage_valid``.
     - The top's write-select assertion; ``make test-equivalence``; the bench's runs.
   * - P8
     - The read selects and addresses have no reset; gated, they keep their first value until the
       port is first used, and the select assertion fails in the first cycle after reset. Port 4
       has more consumers than the lanes, and the enable of step 0 comes from the slot's last word.
     - high
     - The gates are open through reset and outside the round, and port 4's use bit is made from
       all of its consumers, which ``model/schedule.py --check`` checks.
     - The bench's ``resets`` runs; the top's select assertion; ``make test-equivalence``.
   * - P9
     - Gates early in the tree split the clock paths of lane stages and of the read selects, and
       the derates then cost up to 0.19 ns against +0.153 ns of margin at 130 MHz, which ideal
       clocks at placement do not show.
     - high
     - Gates at the leaf level, one for eight or more flops beside them; stages joined without logic
       share a gate; the lanes' late clock derived again; changes judged at the clock tree with
       propagated clocks.
     - The clock tree stage's setup by class at the slow corner; sign-off timing at both grades.
       The lanes took one gate for the multiplier and one for the adder. Trial S4: -0.549 ns after
       the clock tree and -0.134 ns at global route at 130 MHz, against run R2's -0.533 and -0.776 ns
       (``runs/s_power_trials.rst``); run R4 at sign-off: +0.185 ns at 130 MHz and +0.727 ns at
       120 MHz (``runs/r4_release_2_1.rst``).
   * - P10
     - Hold at the fast corner on paths without logic between flops behind different gates, and
       at the SRAM capture registers behind a new gate.
     - medium
     - Such stages share a gate; hold buffers are counted in the area. Trial S6 showed the same
       case on the scan paths: 370 of its 713 hold cells sat on scan inputs between flops of
       different gates (0.17 to 0.47 ns of skew at the fast corner), so the chains keep a gate's
       flops together (``SCAN_GROUP_PENALTY``, ea51049).
     - Hold at the clock tree stage; cell classes (hold, against run R2's 14,878 um2); sign-off
       hold in both modes. Trial S7: 454 hold cells at the clock tree against S6's 739. Run R4:
       491 hold cells (8,018 um2) at sign-off, hold +0.050 ns (fast) in both modes.
   * - P11
     - A fast designed reset tree fails removal at registers with a late clock, and with the
       resizer kept off the tree nothing can repair it.
     - medium
     - The trees are released to the later stages after placement, so hold repair may add delay,
       and the designed reset buffers are not sized up.
     - Removal and hold at the clock tree stage at the fast corner; sign-off timing in both modes.
   * - P12
     - The fanout limit of 8 sets a floor of about 900 scan-enable and 280 reset buffers, so the
       first area sheet's saving was too large, and the spares and hold buffers were not in it.
     - medium
     - The area sheet is redone from run R2's buffer types, and the area is measured at the clock
       tree stage and global route.
     - Trials S1 to S7 (``runs/s_power_trials.rst``): 3,206 um2 above run R2 at global route after
       the tree's last level was sized down (trial S6), and 5,225 um2 less than S6 at the clock
       tree with the chains kept by clock group (trial S7). Run R4's final database: 829,092 um2
       against the goal of 832,073 um2 (``make cell-classes``, ``runs/r4_release_2_1.rst``).
   * - P13
     - The group of registers with an enable held flops that cannot be gated (host fields that load
       in every idle cycle, flops that follow the ``aclk`` side, counters, output port registers)
       and counted the reciprocal's twice.
     - medium
     - The group is listed register by register, without port registers, idle-loading fields or
       the reciprocal.
     - Sign-off port budgets and skew; ``make power-estimate`` by group.
   * - P14
     - The savings left out the gates, the new enable flops and the spare flops on the clock.
     - low
     - Net savings less the gates' and enable flops' power; the spare flops' power counted.
     - The power estimate at the clock tree stage; sign-off power at both grades.
   * - P15
     - Spares made after stitching are in no chain, the flow's tie sharing removes each group's own
       tie cell, and later repair may resize the spare flops.
     - medium
     - Spares made before stitching; tie sharing skips them; the combinational spares are
       ``dont_touch``; the spare flops stay free for the tree builder, which stops on a
       ``dont_touch`` flop; placement puts the spares back at their sites before its last
       legalization, since the first moved a channel's groups up to 330 um (trial S4).
     - ``make check-spares`` after the placement, clock tree, route, ECO and finish stages;
       ``make check-scan-shift``.
   * - P16
     - 40 groups cannot place a group within 150 um of every register; every spare flop is on
       ``clk``, while the AXI-Lite front end runs on ``aclk``.
     - low
     - The group count follows the distance rule (64 groups in trial S2). Every spare flop is on
       ``clk``; a change on the ``aclk`` side has no spare flop of its own clock, which stays open.
     - ``make check-spares`` (count, mix, distance).
   * - P17
     - The locked bench compares results with the model, so it misses a dropped load that shows
       only at a slot or run start, or a held value equal to the new one.
     - medium
     - The locked bench runs against a wrapper holding release 2.0's RTL beside release 2.1's, and
       any output difference in any cycle fails it.
     - ``make test-equivalence`` (all ten bench runs), seen to fail once.
