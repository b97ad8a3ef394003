=======================
kenmare-kf design plan
=======================

kenmare-kf is the cavity-field estimator and drive optimizer of an eight-cavity LLRF controller.
For each cavity in turn it runs one update of an extended Kalman filter that tracks the field, the
beam loading, the detuning and the half-bandwidth, and it turns the new estimate into a drive
correction through a gain schedule looked up by half-bandwidth. The block ``kenmare_kf`` is a flat
hard block on IHP SG13G2 with five kit SRAMs, closed at 120 MHz at the slow corner (1.08 V,
125 C), with a 130 MHz speed grade from release 2.0 on. It is built from two binary32 multiply-add lanes, a reciprocal unit and a 32-entry register
file, stepped by a fixed schedule that a generator derives from the model.

This plan is the specification of the block. Everything that is seen at its ports and registers is
given in the interface specification. The Python model (``model/fp32.py``, ``model/kf_update.py``,
``model/reference.py``) is the reference for every result bit, and the RTL must match it exactly.


Estimator
=========

Model
-----

Each cavity has six states: the field ``V`` (``VI``, ``VQ``) and beam loading ``B`` (``BI``,
``BQ``) in ADC counts, the detuning ``dw`` and the half-bandwidth ``wh`` in rad/s. With the forward
drive ``F`` and the update interval ``T`` (register ``SAMPLE_T``) the field follows ::

    V[k+1] = V[k] + T * ((-wh + j*dw) * V[k] + wh * (2*F - B[k]))

while ``B``, ``dw`` and ``wh`` are random walks. The transition matrix is ``A = I + T*J``, where
``J`` has only two non-zero rows (the Jacobian of the field equation), so prediction changes rows 0
and 1 of the covariance ``P`` and adds the diagonal process noise ``Q0..Q5``. Probe I and probe Q
measure ``VI`` and ``VQ`` directly. Because their noise (``R_I``, ``R_Q``) is uncorrelated they are
applied one after the other as scalar corrections, so each needs one reciprocal and no matrix
inverse. This is the sequential discrete Kalman filter of "A hardware-scalable LQG controller using
a sequential discrete Kalman filter", Section 3.3.3. The drive correction is ``u = -K(bin) x`` for
the I and Q components, with six gains for each.

Order of operations
-------------------

Results are bit-exact, so the order of every operation is part of the specification. Every lane
operation is ``r = (+-a*b) + (+-c)`` with the product and the sum each rounded once. A chain
``c1*p1, c2*p2, ...`` means ``acc = c1*p1 + (-0)``, then ``acc = c2*p2 + acc``, and so on, with a
minus sign on a term meaning that its product is negated. ``P`` is read as symmetric
(``P10 = P01``), and only the upper triangle is stored. Primed values are predicted values.

1. Forcing terms. ``fI_a = FI*2 - VI`` and ``fI = -(BI*1) + fI_a``, so ``fI = 2*FI - VI - BI``.
   ``fQ`` is formed alike from ``FQ``, ``VQ`` and ``BQ``.
2. Rows 0 and 1 of ``J P``, twelve chains for ``j = 0..5``::

       M0j = chain  -wh*P0j, -dw*P1j, -wh*P2j, -VQ*P4j, +fI*P5j
       M1j = chain  +dw*P0j, -wh*P1j, -wh*P3j, +VI*P4j, +fQ*P5j

3. Rows 0 and 1 of ``A P``: ``Brj = T*Mrj + Prj``. For ``j >= 2`` these are already the predicted
   ``P'0j`` and ``P'1j``.
4. Process noise. ``Y00 = B00*1 + Q0``, ``Y11 = B11*1 + Q1`` and ``P'jj = Pjj*1 + Qj`` for
   ``j = 2..5``. The other entries of rows 2 to 5 are unchanged.
5. Entries 00, 01 and 11. For ``(r, s, base)`` = ``(0, 0, Y00)``, ``(1, 0, B01)`` and
   ``(1, 1, Y11)``, with ``Bs`` the row ``s`` of ``A P`` (``Bs0``, ``Bs1``, ``P's2..P's5``):
   ``a`` is the chain of the first three terms of row ``r`` of step 2 applied to ``Bs``, ``b`` the
   chain of the last two, ``X = T*b + base`` and ``P'rs = T*a + X``.
6. Field prediction, with ``aI = -(dw*VQ) + (-0)`` and ``aQ = dw*VI + (-0)``::

       VI' = T*(wh*fI + aI) + VI
       VQ' = T*(wh*fQ + aQ) + VQ

   ``BI``, ``BQ``, ``dw`` and ``wh`` are unchanged, and every coefficient in steps 2 to 6 is a
   prior value.
7. Probe I. ``s_i = P'00*1 + R_I``, ``r_i = recip(s_i)``, ``e_i = ZI*1 - VI'`` and
   ``g_i = r_i*e_i``. Every state is corrected as ``xj = P'0j*g_i + xj``. Then ``kj = P'0j*r_i``,
   ``w = P'01*P'01``, ``ws = P'11*1 + R_Q`` and ``s_q = -(w*r_i) + ws``. The covariance becomes
   ``P0j = -(k0*P0j) + P0j`` on row 0, ``P11 = -(w*r_i) + P11``, and ``Pij = -(ki*P0j) + Pij`` for
   the other entries with ``1 <= i <= j``.
8. Probe Q. ``r_q = recip(s_q)`` (the ``s_q`` of step 7, not recomputed), ``e_q = ZQ*1 - VQ``,
   ``g_q = r_q*e_q``, ``xj = P1j*g_q + xj`` and ``kj = P1j*r_q``. Entries with ``i = 1`` or
   ``j = 1`` become ``Pij = -(k1*Pij) + Pij``, the others ``Pij = -(ki*P1j) + Pij``. All values
   here are those after step 7.
9. Gain bin, from the posterior ``wh``. ``bin_offset = wh*1 - base``, ``bin_scaled = bin_offset*scale + (-0)``, and the bin
   is ``bin_scaled`` floored and clamped to 0..127.
10. Drive, from the posterior states. For each component the gains of words 0, 1 and 2 of the bin
    are used in turn::

        even = chain  -K0*VI, -K2*BI, -K4*dw
        odd  = chain  -K1*VQ, -K3*BQ, -K5*wh
        u    = even*1 + odd

    The drive output is ``u`` converted to int18.
11. Outputs. The posterior ``dw`` goes to the resonance controller, the six posterior states go to
    the history, and the 27 posterior values (6 states, 21 covariance entries) are stored.

The factors 1 and 2 are lane constants or aux operands, and ``T``, ``base``, ``scale``, the noise
values and the gains are aux operands (see `Datapath`_). Counted by kind, one
update is 199 lane operations, 27 loads, 8 noise loads, 4 sample conversions, 2 reciprocals,
1 bin conversion, 3 gain fetches, 2 drive conversions, 1 detuning push, 6 history captures and
27 stores.

Folded T
~~~~~~~~

Forming ``T*J`` would need six coefficients, each used eight or nine times. With 6 states and
21 covariance entries that is 33 live values, one more than the register file holds. The order
above therefore accumulates ``J P`` with the prior states themselves as coefficients (``wh``,
``dw``, ``VI``, ``VQ`` are already in the file) and applies ``T`` once per entry in steps 3, 5
and 6. Only the forcing terms ``fI`` and ``fQ`` need entries of their own.

Innovation fault
~~~~~~~~~~~~~~~~

The reciprocal of a value that is not a positive normal number (zero, negative, infinite or NaN)
returns +0 and raises a fault. With ``r = +0`` the correction leaves finite states and covariance
entries unchanged in value, and the other correction, the drive and the outputs still run. The fault
of an update is the OR of its two reciprocal faults. It sets the cavity's sticky fault bit in
``STATUS``.

Update count
~~~~~~~~~~~~

The update count of an update is the number of updates performed before it since the last ``clk``
reset (the first has count 0), 25 bits wide and wrapping. Held cavities are not counted. Because a
``clk`` reset restarts the count at 0, the history ring can hold records of two reset periods with
overlapping counts.


Arithmetic
==========

Binary32 rules
--------------

The model and the RTL use the same rules, and every result is bit-exact.

- Inputs are flushed to zero. A subnormal input is replaced by a zero of the same sign.
- Multiply returns ``round(a*b)`` and add returns ``round(x+y)``, both rounded to nearest even.
- Tininess is detected after rounding. The exact result is rounded to 24 significant bits with an
  unbounded exponent, and if the rounded magnitude is below 2^-126 the result is a zero with the
  sign of the exact result. A value that rounds up to 2^-126 is returned as 2^-126.
- An exact zero sum of non-zero operands is +0. ``(-0) + (-0) = -0`` and ``(+0) + (-0) = +0``. The
  sign of a zero product is the XOR of the operand signs.
- Overflow after rounding gives an infinity of the result's sign. Infinities propagate as usual
  (``inf*x`` for finite non-zero ``x``, ``inf + x`` for finite ``x``).
- Any NaN input, ``inf*0`` and ``inf - inf`` give exactly ``0x7FC00000``, the only NaN that the
  block produces.

A lane computes ``add(+-multiply(a, b), +-c)``. The sign flips are exact bit flips (a NaN still
gives ``0x7FC00000``). A plain product uses ``c = -0.0``, because ``x + (-0) = x`` for every ``x``
including both zeros, and a plain sum uses ``b = +1.0``.

Reciprocal
----------

The reciprocal is defined by the following integer algorithm, which the model implements as
written. ``x`` is the operand after flushing.

::

    if x is negative, zero, infinite or NaN:
        result = +0 (0x00000000), fault = 1, stop
    e = biased exponent (1..254), m = 23-bit fraction
    X = (1 << 31) | (m << 8)                          # Q1.31, in [1, 2)
    i = m >> 17                                       # seed index, 0..63
    Y = floor(2^16 * 128 / (129 + 2*i) + 1/2) << 15   # 16-bit seed, Q1.31
    repeat 2 times:
        P = (X * Y) >> 31
        E = (1 << 32) - P                             # 2 - X*Y
        Y = (Y * E) >> 31
    if Y >= 1 << 31:
        exponent = 254 - e, fraction = 0
    else:
        fraction = Y[29:7], guard = Y[6], sticky = OR of Y[5:0]
        fraction += guard & (sticky | fraction[0])    # nearest even
        exponent = 253 - e, plus 1 if fraction carried out (fraction = 0)
    if exponent <= 0:
        result = +0, fault = 0                        # only for e >= 253
    else:
        result = (0, exponent, fraction), fault = 0

The seed table holds 64 entries of 16 bits, computed exactly as
``(2 * 2^16 * 128 + d) // (2 * d)`` with ``d = 129 + 2*i``. The RTL keeps every intermediate bit
(``E`` needs 33 bits).

The branch ``Y >= 1 << 31`` is unreachable. After the two Newton steps ``Y`` lies in
``[2^30, 2^31)`` for every one of the 2^23 fractions, which was checked exhaustively, so a result
of exactly ``2^(127-e)`` arises only through the rounding carry. The model keeps the branch as
written, and the RTL does not build it.

Conversions
-----------

- int18 to binary32 is exact, because 18 bits fit the 24-bit significand. Zero gives +0.
- binary32 to int18 (drive outputs) rounds to nearest even and saturates to -131072..131071.
  Infinities saturate and NaN gives 0.
- binary32 to gain bin floors toward minus infinity and clamps to 0..127. Zero, negative values
  and NaN give 0, and +infinity gives 127.


Units
=====

The lane count ``LANES`` (1 to 3, default 2) is the one sizing parameter. The register file has
``2*LANES + 1`` read ports and ``LANES + 1`` write ports. The cell counts in the table are the
planned estimates before scan and repair. The synthesis of run P3 is given below the table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 44 12

   * - Module
     - Instance
     - Contents
     - Planned cells
   * - ``kf_register_file``
     - ``u_register_file``
     - 32 x 32-bit flops, one-hot read selects, write ports, write-through, one clock gate per
       entry
     - 7,500
   * - ``kf_lane``
     - ``u_lane[0]`` to ``u_lane[LANES-1]``
     - operand registers, multiplier (radix-4 Booth, 2 stages), adder (3 stages)
     - 4,500 each
   * - ``kf_aux_select``
     - ``u_aux_select[k]``
     - aux operand source of lane k
     - in the lanes
   * - ``kf_reciprocal``
     - ``u_reciprocal``
     - seed table, two Newton steps on one multiplier
     - 2,200
   * - ``kf_sequencer``
     - ``u_sequencer``
     - slot and round control, schedule ROM (``u_schedule_rom``), read select decode, host access
     - 4,000
   * - ``kf_sample_port``
     - ``u_sample_port``
     - RF capture, sample table, converters, drive registers, gain bin
     - 2,800
   * - ``kf_state_memory``
     - ``u_state_memory``
     - state SRAM with its input, capture and transport registers
     - 600
   * - ``kf_gain_memory``
     - ``u_gain_memory``
     - two gain SRAMs with their registers
     - 900
   * - ``kf_history``
     - ``u_history``
     - two history SRAMs, ring pointer, freeze and dump
     - 1,400
   * - ``kf_resonance_port``
     - ``u_resonance_port``
     - 8-entry detuning FIFO
     - 700
   * - ``kf_axil_slave``
     - ``u_axil_slave``
     - AXI4-Lite front end on ``aclk``
     - 600
   * - ``kf_control_registers``
     - ``u_control_registers``
     - registers, status and counters on ``clk``
     - 1,200
   * - ``kf_reset_sync``
     - ``u_clk_reset_sync``, ``u_aclk_reset_sync``
     - reset synchronizers of ``clk`` and ``aclk``
     - with the wrappers
   * - wrappers
     -
     - ``kf_sram_256x64``, ``kf_sram_512x64``, ``kf_clock_gate``, ``kf_reset_sync``
     - 300
   * - total
     -
     -
     - about 31,000

Run P3 synthesized the two-lane design into 35,917 cells (27,662 logic cells, 5,490 flops,
63 clock gates, 2,694 ABC buffers, 3 tie cells and the 5 SRAMs) with 572,679 um2 of standard cells.
``kf_register_file`` has 9,831 of these cells and 136,948 um2. The floorplan removes the ABC
buffers again (see `Die size`_).

The lane count was set at the first synthesis. Without ABC buffers it gives 23,712 cells with one lane,
31,701 with two and 40,428 with three (RTL of run P2). Two lanes come nearest the planned 31,000
synthesized cells, and the throughput figures of the specification are stated for two lanes, so
``LANES`` stays at 2.

The first plan allowed about 1,000 cells for scan and repair on top of the synthesized logic, for
about 32,000 placed cells. That was too few. Each scan flop replaces its plain flop in place, so
scan costs area rather than cells, while the floorplan removes the ABC buffers and placement, the
clock tree and routing add buffers and tie cells. The planned size is therefore the one measured by
class on release 1.0's final database (``make cell-classes`` in run P19),
with 42,487 cells after placement and 46,442 at sign-off, inside the specification's ceiling of 64,000. No logic was added
or removed to move it.

=============================================  ========  ===========
Class                                          Cells     Area (um2)
=============================================  ========  ===========
synthesized logic, flops and clock gates       33,162    634,510
of these, scan flops (area over a plain flop)  5,483     79,665
clock tree                                     2,305     43,742
hold buffers                                   1,026     17,132
repair buffers (slew, fanout, timing)          7,305     72,161
port buffers                                   352       5,118
tie cells                                      2,006     14,559
antenna diodes                                 286       1,557
total                                          46,442    788,778
=============================================  ========  ===========

Most repair buffers sit on the scan enable, reset and register file select nets, and each flop
reset pin that its register does not use takes a tie cell.

The multiplier and the reciprocal share the sub-modules ``kf_booth_rows`` and
``kf_carry_save_tree``, and the adder uses ``kf_leading_zeros``. Synthesis flattens every module
except ``kf_register_file``, which stays a separate instance through the routed netlist, so its cell
area share and the worst setup slack of each of its ports can be reported at the slow corner.


Datapath
========

Register file
-------------

The register file holds the active cavity's 6 states and 21 covariance entries and 5 temporaries.
Entries have no reset. Each read port picks its entry through an AND-OR of the 32 entries under a
one-hot select (``read_select``). The sequencer decodes the select from the next ROM word and
registers it beside the read address, so the select of cycle ``t`` equals ``1 << read_address`` in
``t``, and an assertion in the top checks this. The binary read address is used only for the
write-through compare, so a read of an entry that a write port writes in the same cycle returns the
written data. If two write ports write one entry, the higher port index wins (the schedule never
does this). Each entry is clocked through its own ``kf_clock_gate`` (``gen_entry[e].u_clock_gate``),
enabled when any write port addresses it.

The enable, address and data of every write port come straight from flops, because they feed the
write-through compare of every read port. Write port ``LANES`` takes ``load_destination`` as its
address for every load source. For reciprocal results the schedule writes the reciprocal's
destination into that field, and an assertion checks that the two agree.

==========================  ============================  ==============================================
Port (two lanes)            Used by                       Carries
==========================  ============================  ==============================================
read 0, 1                   lane 0                        multiplicands ``a``, ``b``
read 2, 3                   lane 1                        multiplicands ``a``, ``b``
read 4 (shared)             lanes, units around them      addends ``c``, reciprocal operand, stores,
                                                          drive and bin conversion, detuning, history
write 0, 1                  lane 0, lane 1                results
write 2                     loads                         state SRAM halves, reciprocal result,
                                                          converted samples
==========================  ============================  ==============================================

Lanes
-----

A lane has six stages: R (operand selection into the operand registers), M1 and M2 (rounded
product), A1 (alignment), A2 (addition and leading-zero count) and A3 (normalization and rounding
into the result register). An operation issued in cycle ``t`` reads the register file in ``t``. Its
result stands in the result register during ``t+6``, where any lane's R stage can take it through
the bypass, and it is written to the file at the end of ``t+6``. A read of that entry in ``t+6``
gets it by write-through, and from ``t+7`` it comes from the file. That is within the 10-cycle limit
from operand read to write-back. A result issued without a destination is bypass-only and can be
consumed in cycle ``t+6`` only. Accumulation chains keep their partial sums in flight this way.

=========  =========================  =========================
Code       Operand ``a``, ``b``       Addend ``c``
=========  =========================  =========================
0          own read port              shared read port
1          aux source                 aux source
2 + k      result of lane ``k``       result of lane ``k``
7          +1.0 (``0x3F800000``)      -0.0 (``0x80000000``)
other      +0.0                       +0.0
=========  =========================  =========================

Each lane has one aux source per cycle, chosen by a 4-bit code. At most one aux operand is used by a
lane operation.

====  ===========================  ====  ==================================
Code  Aux source                   Code  Aux source
====  ===========================  ====  ==================================
0     +0.0                         7     gain I word, high half
1     +1.0                         8     gain Q word, low half
2     +2.0                         9     gain Q word, high half
3     ``SAMPLE_T``                 10    state SRAM read, low half
4     ``BIN_BASE``                 11    state SRAM read, high half
5     ``BIN_SCALE``                12    converted sample
6     gain I word, low half
====  ===========================  ====  ==================================

``SAMPLE_T``, ``BIN_BASE`` and ``BIN_SCALE`` reach the lanes straight from the control registers
(``kf_aux_select`` reads them with no copy in between), so a write takes effect at once, also in the
middle of an update.

Reciprocal and converters
-------------------------

``kf_reciprocal`` takes its operand from the shared read port in cycle ``t`` and returns the
result and the fault pulse in cycle ``t+11``, when the result is written through write port
``LANES`` to the entry named by ``load_destination``. It handles one operand at a time. A start in ``t+1`` to ``t+10`` is ignored, so the
schedule never issues one there.

``kf_int_to_float`` and ``kf_float_to_int`` are combinational and are registered by
``kf_sample_port``. A conversion of a sample in cycle ``t`` is written to the file at the end of
``t+1``. A drive or bin conversion loads its operand from the shared read port in ``t`` and holds the
result from ``t+2``. The bin drives the gain SRAM address (``bin*4 + word``). The float-to-int path
is about 3 ns deep at the slow corner, so it always follows a register.


Schedule
========

The sequencer steps one ROM word per cycle through the update of a cavity. A word names, for every
lane, the issue, operand selects, sign flips, read addresses, aux source and destination, and for
the shared resources the shared read address, the load source and destination, the state and gain
SRAM requests, the snapshot, the sample conversions, the reciprocal start, the drive load and send,
the bin load, the detuning push, the history captures and commit, and the last step. Every control
output comes from the microinstruction register, from flops loaded beside it (the one-hot read
selects and the load source) or from registers behind it.

The ROM ``rtl/kf_schedule_rom.sv`` is generated by ``model/schedule.py`` from the operation order
above, for each lane count, and is never edited. The generator is a list scheduler that allocates
register entries, keeps to the port, bypass, memory and reciprocal timing, and replays the ROM
against the model (``python3 model/schedule.py --check``). It fails if the peak of live entries
exceeds 32, or if the two-lane update exceeds 420 cycles or the round 3,400 cycles.

A cavity's slot is the update followed by its host access. The hold bit of the cavity is sampled in
the first cycle of the slot, and a held cavity's slot runs for its full length with every operation
masked. The next cavity's slot starts only after the host access, so updates of different cavities
never overlap. A round is eight slots, cavities 0 to 7. ``ROUND_PERIOD`` sets the number of cycles
between the starts of successive rounds (below the natural length, rounds run back to back), so
that ``T`` is constant in operation.

What each lane count buys is shown by the generator's table (``python3 model/schedule.py`` on the
committed schedule). The update counts the cycles from its first state load request to its drive
output, both included. A slot is the ROM steps plus two cycles, one for the ROM look-up of the first
step and one for the host access.

=====  =========  =========  ======  ====  =====  ============
Lanes  Lane ops   ROM steps  Update  Slot  Round  Peak entries
=====  =========  =========  ======  ====  =====  ============
1      199        220        212     222   1,776  32
2      199        166        166     168   1,344  31
3      199        164        164     166   1,328  32
=====  =========  =========  ======  ====  =====  ============

The second lane shortens the round by 24% (1,776 to 1,344 cycles), and the third by only 1% more,
because with two lanes the update is already close to the length of its dependency chain. A shorter
update would need an operation order with shorter chains, not more lanes, so two lanes are kept. At
120 MHz a round of 1,344 cycles updates every cavity at 89 kHz, against the required 35 kHz
(3,400 cycles). The testbench's workload run measures both at the ports. Its figure
``update_cycles`` is the interval between successive drive outputs, which is the slot length, and
``round_cycles`` the interval between the drive outputs of cavity 0 (goals 420 and 3,400).

Known limits of the lane count:

- Throughput does not scale with the lane count beyond two lanes. The generator gives rounds of
  1,776, 1,344 and 1,328 cycles for one, two and three lanes. The update is bound by its dependency
  chain, so a third lane finds almost nothing to issue. Interleaving the updates of two cavities
  would fill the lanes, but it needs two cavities' states, covariance and temporaries at once, more
  than the 32 register file entries that the specification fixes (one cavity peaks at 31).


Memories
========

======================================  ==================================  ==========================================
Instance (macro inside is ``u_macro``)  Macro                               Contents
======================================  ==================================  ==========================================
``u_state_memory.u_sram``               RM_IHPSG13_1P_256x64_c2_bm_bist     32 words a cavity (states, covariance,
                                                                            noise, spare)
``u_gain_memory.u_sram_i``              RM_IHPSG13_1P_512x64_c2_bm_bist     128 bins of 4 words, gains of the I drive
``u_gain_memory.u_sram_q``              RM_IHPSG13_1P_512x64_c2_bm_bist     128 bins of 4 words, gains of the Q drive
``u_history.u_sram[0]``                 RM_IHPSG13_1P_256x64_c2_bm_bist     bits 63:0 of 256 history entries
``u_history.u_sram[1]``                 RM_IHPSG13_1P_256x64_c2_bm_bist     bits 127:64 of 256 history entries
======================================  ==================================  ==========================================

The word layouts of the state and gain memories and of the history record are given in the
interface specification (sections Memory windows and History), because the host reads and writes
them. The wrappers ``kf_sram_256x64`` and ``kf_sram_512x64`` tie the BIST inputs inactive, tie
``A_DLY`` to 1 and use ``A_BM`` as a bit mask for 32-bit writes.

Read pipeline
-------------

A request in cycle ``t`` loads the SRAM input registers at the end of ``t``. The macro is clocked at
the end of ``t+1`` (on the early branch of the clock tree), the capture flops at its pins load at
the end of ``t+2``, and the transport register at the end of ``t+3``, so the data can be used in
``t+4``. The transport register then holds until the data of the next read replaces it, and a write
never changes it. A read in ``t+1`` of a word written in ``t`` returns the new data.

The SRAM input registers (address, data, mask, enables) have no reset pin. Their enables load
``request & early_reset_n``, so they are cleared one cycle before the rest of the logic is reset,
and a request accepted at the edge before that still completes inside the macro. This keeps every
macro input still inside the macro's setup and hold window when ``rst_n`` falls.


Clocks, resets and modes
========================

Clocks
------

=========  ==========  ======================================================  =============================
Clock      Period      Source                                                  Registers
=========  ==========  ======================================================  =============================
``clk``    8.333 ns    port ``clk``                                            everything but the front end
``aclk``   16.666 ns   port ``aclk``, ``clk`` divided by two upstream          AXI4-Lite front end
=========  ==========  ======================================================  =============================

Every rising edge of ``aclk`` coincides with a rising edge of ``clk``. The two clocks are timed
together as related clocks, so a path between them is single-cycle at 8.333 ns, and there is no
synchronizer between them. The upstream divider can put the ``aclk`` pin up to 0.5 ns before or
after the ``clk`` pin. The functional constraints add this skew to the clock uncertainty of every
path between the clocks, so those paths see 0.75 ns for setup and 0.55 ns for hold. Requests from
``aclk`` to ``clk`` are toggles, accepted once, with their payload held until the response. Every
signal from ``clk`` to ``aclk`` is held until the next request, so it is stable across any ``aclk``
edge.

Resets
------

Each domain has its own asynchronous active-low reset port (``rst_n`` for ``clk``, ``aresetn`` for
``aclk``). ``kf_reset_sync`` synchronizes both the assertion and the release. On ``aclk`` the port
passes through ``reset_meta`` and ``reset_sync`` to ``early_reset_n`` two cycles later, and through
``reset_delay`` to ``reset_n`` one cycle after that. On ``clk`` a fourth stage (``reset_final``)
follows, so ``early_reset_n`` comes from ``reset_delay`` three cycles after the port and ``reset_n``
four cycles after it. The SRAM enables are cleared by ``early_reset_n``, and every other flop with a
reset uses ``reset_n`` on its asynchronous reset pin. The ``clk`` synchronizer also gives
``warning_n``, low while any of its last three stages is low. The front end starts no transfer while
it is low or ``clk_reset`` is high, because a transfer started one ``aclk`` cycle earlier completes
its handshake in the next, and so no handshake completes after the ``clk`` logic has entered reset.
In ``scan_mode`` every output follows the port. Because assertion is synchronized, the clock
must run while the port is low, for at least four cycles, or the reset never reaches the logic.

Each domain's reset state reaches the other as a registered signal (``clk_reset`` and
``aclk_reset``), and the registers that feed the other domain are reset synchronously, so no
half-cleared word crosses. A reset of ``clk`` alone stops the estimator, returns the control
registers to their defaults, sets every hold bit to 1, freezes the history ring and quiets every
``clk`` output, while the SRAM contents are kept. A history record that has started is completed.
Because a reset in the middle of the stores can leave a cavity's covariance torn, each cavity must
be reloaded before its hold bit is cleared. A reset of ``aclk`` alone resets the front end while
the estimator runs on. The outcomes at the ports are given in the interface specification.

Modes
-----

======  ==========================================  ====================================================
Mode    Held                                        Timed
======  ==========================================  ====================================================
func    ``scan_en`` = 0, ``scan_mode`` = 0          ``clk`` 8.333 ns, ``aclk`` 16.666 ns, port budgets
shift   ``scan_mode`` = 1, ``rst_n`` = ``aresetn``  both clocks at 40 ns from the tester, every port
        = 1                                         including ``scan_en`` at 50% of the period
======  ==========================================  ====================================================

Scan is full. Every flop becomes a scan flop, stitched by the flow into eight chains
(``scan_in[7:0]`` to ``scan_out[7:0]``). Chains 0 to 6 are on ``clk`` and chain 7 on ``aclk``, so
no chain crosses a domain. The RTL declares the scan ports and ties ``scan_out`` low. Clock gates
are ``sg13g2_slgcp_1`` behind ``kf_clock_gate`` (instance ``u_cell``), with ``SCE`` on
``scan_en``. The gate samples its enable while the clock is low, so the enable must meet setup to
the rising edge at the gate. ``scan_mode`` routes the reset ports past the synchronizers.

The flow reads the functional constraints with ``scan_en`` and ``scan_mode`` left free, so the
shift paths also get hold repair. Its own constraints (``constraints/kenmare_kf.flow.sdc``) give
``scan_en`` a zero input delay, which leaves the whole ``clk`` period to the buffer tree that
reaches every scan flop. This is still tighter than both modes, because ``func`` holds ``scan_en``
at 0 and ``shift`` gives it 20 ns of 40 ns. The sign-off constraints keep the budgets of the table
under `Port budgets`_.


Timing
======

Port budgets
------------

The budgets are the specification's external delays. They count from the mean clock arrival at the
block's registers (sign-off's ``at_mean_arrival``), so the clock insertion delay does not consume
them. The registers on port paths must therefore stay near the mean arrival, which sign-off's
clocks check measures after the clock tree is built. What is left inside is the period less the
budget and the 0.25 ns setup uncertainty.

=====================  ======  ==============  ============  =============================================
Interface              Clock   Budget          Left inside   Registers
=====================  ======  ==============  ============  =============================================
RF samples (in)        clk     5.4 ns          2.68 ns       capture flops at the west pins, no logic
RF drive (out)         clk     5.4 ns          2.68 ns       output flops at the west pins
Resonance controller   clk     3.7 ns          4.38 ns       FIFO head flops, ``rc_ready`` into the FIFO control
AXI4-Stream            clk     3.3 ns          4.78 ns       stream flops, ``m_axis_tready`` into control
AXI4-Lite              aclk    8.3 ns          8.12 ns       front-end flops
Scan, func             own     50% of period   3.92 ns       ``scan_*`` of the ``clk`` chains
                                               (clk)
Scan, shift            both    20 ns (50%)     19.75 ns      every port
=====================  ======  ==============  ============  =============================================

At the slow corner a flop's clock-to-output is about 0.4 ns and a port buffer and its wire about
0.5 ns more, so the RF output flops keep about 1.7 ns of the 2.68 ns, provided they stand at the
pins. The 65% budget leaves no room for logic on either side, so conversion always happens a stage
inward. Each port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. The reset ports are bounded
to one ``clk`` period to the first synchronizer flop, with no hold check.

``rc_ready`` is the one input that drives logic before its first flop. It enters the FIFO's pop
decision in the cycle in which it is sampled, and from there the slot valid bits, the enables of the
eight slot clock gates and a one-flop record of a discard, which the discard counter adds a cycle
later. These paths must fit in the 4.38 ns left by the budget.

Internal paths
--------------

A lane stage has about 7.9 ns (the period less uncertainty and flop overhead). The planned stage
depths are 4.5 to 6.5 ns, and the register file read path, select flop to operand register, about
4.9 ns. Paths between ``clk`` and ``aclk`` have 8.333 - 0.75 = 7.58 ns.

SRAM paths
----------

At the slow corner the 512x64 macro's clock-to-output is 6.4 to 6.7 ns and the 256x64 macro's about
5.2 ns, of the 8.333 ns period. Their input hold times are up to 1.07 ns on data and mask and
0.99 ns on address. Both are handled by clocking the macros early on a branch of their own.

- Hold. The input registers are on the normal tree, so their data changes one clock-to-output after
  the register edge. With the macro clock 0.6 ns ahead of the registers the slack is -0.35 ns on
  data and mask and -0.27 ns on address, which would need hold cells on about 680 macro pins in the
  channels. At 1.1 ns ahead the same paths have about +0.15 ns and +0.23 ns. At the fast corner the
  hold times are about half as large, so 0.6 ns ahead is enough there.
- Read. The macro's output starts 1.1 ns before the register edge, so a 6.7 ns access reaches the
  capture flops about 5.6 ns after the register edge, and with the 5% late derate about 5.9 ns. That
  leaves about 2 ns of the 8.08 ns for the wire from the pin and setup, so the capture flops must
  stand within tens of micrometres of the macro pins. A full cycle of transport then carries the
  data across the block.
- Setup at the macro inputs. The input path has 8.333 - 1.1 - 0.25 = 6.98 ns less the macro's
  setup time (up to about 1 ns on the enables), which leaves wide margin for the placement of the
  input registers.

The SRAM branch must therefore be at least 1.1 ns early at the slow corner and at least 0.6 ns at the
fast corner (``SRAM_CLOCK_LEAD``), and the ``clk`` and ``aclk`` trees are balanced to within 0.3 ns.
The register tree's insertion delay was planned at about 2.3 ns at the slow corner. The clock tree of
run P2 met both limits:

======  ===================  ===================  ============  =========  ==============
Corner  ``clk`` registers    ``aclk`` registers   Latest SRAM   SRAM lead  ``aclk`` - clk
======  ===================  ===================  ============  =========  ==============
slow    3.083 ns             3.109 ns             1.262 ns      1.821 ns   0.026 ns
fast    1.390 ns             1.303 ns             0.568 ns      0.823 ns   -0.087 ns
======  ===================  ===================  ============  =========  ==============


Floorplan
=========

Die size
--------

``flow/floorplan.tcl`` sizes the die from the netlist it reads. It adds up the standard cells and
the macros as OpenROAD's floorplan and sign-off count them and divides by the starting utilization
of 53% (``CORE_UTILIZATION``). The die is the outline that the chip reserves, so the 1.4:1 ratio
(``DIE_ASPECT_RATIO``) holds for the die, margins included. The 20 um margin (``CORE_MARGIN``) is
rounded up to whole sites (0.48 um) and rows (3.78 um), so the tracks and rows share the die origin.
Of the four roundings of the core to whole sites and rows, the stage takes the one nearest 53% whose
die stays within 0.5% of 1.4:1 and within the specification's outline of 2,308,400 um2
(``DIE_AREA_LIMIT``), and fails if there is none. For the netlist of run P9 the floorplan stage
gives:

=================================================  ===========================
Item                                               Run P9 netlist
=================================================  ===========================
standard cells (35,852 instances)                  572,567 um2
SRAMs (3 x 784.48 x 118.78 + 2 x 784.48 x 191.34)  579,746 um2
core, 3,660 sites by 327 rows                      1,756.80 x 1,236.06 um
starting utilization                               53.1%
margin, 42 sites and 6 rows                        20.16 um and 22.68 um
die                                                1,797.12 x 1,281.42 um
die ratio and area                                 1.4024, 2,302,866 um2
=================================================  ===========================

The cell area is counted before the ABC buffers are removed and before the tie cells are split, so
the core is sized with some spare room. The floorplan then removes the 2,684 ABC buffers, because
repair sizes the nets afresh. The three synthesized tie cells are split into one tie cell for each
pin (the tool's ``repair_tie_fanout`` ignores its fanout limit), and placement gathers the pins into
square bins of 20 um by their own position and drives each bin's pins, eight at most, from one tie
at their centre. Most of the loads are the unused reset pins of flops without reset and the SRAMs'
tied BIST and spare pins, whose ties then sit at the SRAM's own edge.

``repair_design`` builds the reset fanout from ``sg13g2_buf_1``, which put 7 ns between the reset
synchronizers and the far ``RESET_B`` pins at global route. Placement sets every buffer of the
reset trees to ``sg13g2_buf_8``.

SRAM column
-----------

The SRAMs are 784.48 um wide strips that block Metal1 to Metal4 and carry every signal pin on one
long edge, on Metal2. Metal5 runs east-west over them, so no signal crosses the column from north
to south. They stand in one column flush with the east edge of the core (x = 992.48 to
1,776.96 um), so no logic path has to cross a macro, and the column spans the whole core height.
Every pin edge faces a channel, each channel opens to the logic at its west end, and no strip of
core beside the column is left that no pin edge faces. The gain memories share their address,
mask, data and enable registers, so they face each other across one channel. The state and
history memories face south into channels of their own, the last along the south edge beside the
stream pins, and gain Q stands back to back with the state memory. From north to south:

=========  ===========  ===========  ======================  ==========  ==========
SRAM       Size         Pins face    Channel (y)             Depth       Needs
=========  ===========  ===========  ======================  ==========  ==========
gain I     512 x 64     south        907.20 to 1,065.96 um   158.76 um   80.92 um
gain Q     512 x 64     north        (shared with gain I)
state      256 x 64     south        500.56 to 593.46 um     92.90 um    49.42 um
history 0  256 x 64     south        262.42 to 381.78 um     119.36 um   61.92 um
history 1  256 x 64     south        22.68 to 143.64 um      120.96 um   61.92 um
=========  ===========  ===========  ======================  ==========  ==========

``flow/macros.tcl`` shares the 497.04 um of core height that the SRAMs leave among the channels in
proportion to what each needs (below), and snaps each pin edge onto a row boundary. Gain I lies
1.44 um below the north edge of the core and gain Q 3.62 um above the state memory, both inside the
4 um halo (``MACRO_HALO``). Placement density is capped at 50% (``CHANNEL_DENSITY``) in the mouth
of each channel, 80 um west of the column (``CHANNEL_MOUTH``).

A channel holds only its SRAMs' bus cells, the cells that drive or load their signal pins. Global
placement sees each channel as a hard blockage. Placement then opens it, fences the bus cells into
it with an exclusive region, and starts each cell at the mean position of its SRAM pins. The
legalizer keeps them inside, and buffers and tree cells that the flow adds inside a fence join it
before each legalization. A cell that serves both history memories (their shared address and
enable registers) stays in the history 1 channel.

Channel budget
--------------

Each channel must carry its SRAMs' bus out through its mouth. The count that leaves is read from
the netlist by ``channel_need``: the distinct nets on the SRAMs' signal pins that are neither
supply, clock nor tied, with a margin of 10% (``CHANNEL_NET_MARGIN``) for the channel's own clock,
scan and enable nets.

==========  ==================================================  =============  ==========
Channel     Nets on the signal pins                             Nets leaving   Needs
==========  ==================================================  =============  ==========
gain        DOUT of each memory, shared ADDR, BM, DIN, enables  175            80.92 um
state       DOUT, DIN, BM, ADDR and enables (some shared)       109            49.42 um
history     DOUT 64, DIN 64, ADDR 8, enables 3 (mask tied)      139            61.92 um
==========  ==================================================  =============  ==========

The tied pins (142 to 206 an SRAM, BIST and spare) take no track out of the channel, because their
ties sit at the SRAM's edge. The channel's horizontal layers are Metal3 and Metal5 at a pitch of
0.42 um, 2.38 tracks per um of depth each. The budget counts with global route keeping 50% of Metal3 and
15% of Metal5 for the detailed router, more than the flow keeps (40% and 5%,
``ROUTE_LAYER_ADJUSTMENTS``), and the core's Metal5 straps (two 2 um straps
every 98.28 um) take another 5% of Metal5:

======================================================  =========================
Item                                                    Tracks per um depth
======================================================  =========================
Metal3, 2.38 x (1 - 0.5)                                1.19
Metal5, 2.38 x (1 - 0.15) x 0.95                        1.92
both, less 15% for the via stacks from the rails to
the TopMetal1 pins (one on every rail every 75.6 um)    2.64 (``CHANNEL_TRACKS``)
======================================================  =========================

A channel needs its nets times 1.1 over 2.64, plus a halo for each pin edge. The via stack
deduction is an estimate. If a stack blocked three of the nine tracks of its row on both layers
(33%), a channel would carry 2.07 tracks per um, and every channel still holds its bus: the gain
channel would need 101 um of its 158.76 um, the state channel 62 um of 92.90 um and a history
channel 78 um of 119 um. The macro stage fails if the height that the SRAMs leave is less than the
sum of the needs.

``make check-floorplan`` fails if a channel is shallower than it needs for the pin edges that face
it, if a strip of core across the column that no pin edge faces is deeper than twice the halo (a
pocket), if a pin edge has no fence or its mouth no density cap, if a bus cell lies outside its
channel, or if the die's ratio or area leaves its bounds. Run on the placement of run P8 it fails with
the die ratio at 1.3812, the shared history channel at 83.16 um against 119.25 um, the state
channel at 43.02 um against 49.42 um, two pockets (288.72 um above the column and 8.14 um between
the state and history memories) and no fence in front of any pin edge.

The logic region west of the column is 972.32 x 1,236.06 um, 1.20 mm2, and holds every cell but the
SRAM buses (about 0.6 mm2 at global placement). The sample port lies along the west edge, the
resonance port under its pins on the north edge, the AXI4-Lite front end and control registers in
the south-west, and the history readout and stream registers by the south edge near the history
memories. The register file and the lanes are placed where the global placer puts them.

Clock tree
----------

The SRAM clock branch runs up a spine 10 um west of the column with one tap for each SRAM, and a
leaf along each SRAM's channel 8 um from its pin edge. Tree buffers that the tree builder puts east of
the column's west edge stay where they are when all their loads are in their own channel or west
of the column. A buffer that drives into another channel is moved to the column's west edge,
because its net would otherwise leave one channel and enter the next through their mouths.

The register trees are built from ``sg13g2_buf_8`` at the root and the inner levels and
``sg13g2_buf_4`` at the leaf clusters (at most 8 flops within 60 um). Every net of a tree drives
at most eight loads a few tens of um apart, which a ``sg13g2_buf_16`` serves at nearly twice the area
of a ``sg13g2_buf_8`` and three times that of a ``sg13g2_buf_4``. Left to choose, the tree builder
used ``sg13g2_buf_16`` everywhere, and each of the register file's 32 gated entry clocks got about
fourteen of them around its clock gate, in the register file's own band (run P10; ``runs/``).

Pins
----

``flow/pins.tcl`` places the 362 pins by query, each interface as one group.

=====  =====  ======  =======  ===========================================================================
Edge   Pins   Layer   Pitch    Groups, in order
=====  =====  ======  =======  ===========================================================================
west   116    Metal3  3.36 um  RF inputs, then 20 um apart the RF outputs, centred on the core height
north  37     Metal2  3.84 um  resonance controller, centred over the logic region
south  209    Metal2  2.88 um  AXI4-Lite channels from the south-west corner, clocks, resets and scan,
                               AXI4-Stream ending at the mouth of the history channel
=====  =====  ======  =======  ===========================================================================

The south edge west of the column is 972.32 um long inside the core, and the south groups need about 740 um with
their gaps. Signals are routed on Metal2 to Metal5.

Power grid
----------

=================  ===========  ============  ===========  ==============================================
Layer              Direction    Width         Pitch        Role
=================  ===========  ============  ===========  ==============================================
Metal1             horizontal   0.44 um       row          rails on the standard cell rows
Metal5             horizontal   2.0 um        98.28 um     straps across the core
Metal5 (SRAMs)     horizontal   2.0 um        18.9 um      straps over each SRAM's Metal4 supply pins
TopMetal1          vertical     2.2 um        75.6 um      straps, the block's supply pins
=================  ===========  ============  ===========  ==============================================

The SRAM strap pitch is under 38 um, so every ``VDD!`` segment of a macro (the shortest is 38.8 um)
meets a strap. TopMetal2 is left to the chip, which is assumed to feed the block where its
TopMetal2 straps cross the TopMetal1 pins. The static drop on each rail must stay within 3% of the
supply. That figure is the block's own share, and the chip adds the drop of its own grid. The
planned drop is well under 1%, and sign-off's ir check measures it at the power of the testbench's
workload run.


Checks
======

================================================  ==================================================
Check                                             Command
================================================  ==================================================
arithmetic and reference model                    ``python3 model/test_fp32.py``,
                                                  ``python3 model/test_reference.py``
schedule replay, peak entries, update and round   ``python3 model/schedule.py --check``
arithmetic units against the model                ``tests/unit/run``
top-level testbench                               sign-off's bench check, runs ``workload``,
                                                  ``resets`` (two), ``host`` (two), ``history``,
                                                  ``resonance``, ``numeric`` (with the
                                                  ``extremes`` scenario after a ``clk`` reset),
                                                  ``timing``
no asynchronous reset on SRAM input registers     ``make check-sram-inputs``, and sign-off shows
                                                  it failing on a netlist with a reset on the state
                                                  SRAM's address register
                                                  (``signoff/faults/sram_address_reset.patch``)
floorplan, pins, macros, scan chains, layers      ``make check-floorplan``
constraints and taps on the placed design         ``make test-early``
four-state reset simulation of the RTL            ``make check-reset``
scan shift through every chain                    ``make check-scan-shift`` (placed database),
                                                  ``make signoff`` (final database)
SRAM clock lead and ``clk`` to ``aclk`` balance   ``make check-sram-clock`` on the clock tree
at both corners                                   database, ``make signoff`` on the final one
register file area share and port slack           ``make register-file-report``, ``make signoff``
                                                  on the final database
================================================  ==================================================


Speed grade 130 MHz (release 2.0)
=================================

Release 2.0 is one layout signed off twice: as ``kenmare_kf_130`` at 130 MHz and as
``kenmare_kf`` at 120 MHz, so a 120 MHz part gets the margin that the faster grade needs. The
outline, the pins and their order, the memories, the function (release 1.1's, with the drive
saturation bits) and the cycle-level behaviour at the ports are those of release 1.1. The layout is
built with the grade's constraints (``constraints/kenmare_kf_130.*.sdc``), and the 120 MHz
constraints are unchanged.

Grade
-----

Every port budget keeps at least the neighbour's share of the period, rounded up to the
neighbour's side. The uncertainty (0.25 ns setup, 0.05 ns hold, 0.75 and 0.55 ns between the
clocks), the derates, the drivers and the loads are the same at both grades.

=====================  ======  ===========  ===========  ====================
Interface              Clock   120 MHz      130 MHz      Left inside at 130
=====================  ======  ===========  ===========  ====================
``clk``                        8.333 ns     7.692 ns
``aclk`` (``clk``/2)           16.666 ns    15.384 ns
scan shift             both    40 ns        40 ns        19.75 ns
``rf_*``               clk     5.4 ns       5.0 ns       2.44 ns
``rc_*``               clk     3.7 ns       3.42 ns      4.02 ns
``m_axis_*``           clk     3.3 ns       3.05 ns      4.39 ns
``s_axil_*``           aclk    8.3 ns       7.67 ns      7.46 ns
=====================  ======  ===========  ===========  ====================

Every ``clk`` to ``clk`` path loses 0.641 ns. Hold does not depend on the period.

Paths that the grade fails
--------------------------

Run G1 timed release 1.1's final database at 7.692 ns with sign-off's extraction
(``runs/g1_grade_paths.rst``). It fails 441 setup endpoints at the slow corner and none at the
typical and fast corners.

==========================  =========  ===========  =============================================
Class                       Failing    Worst (ns)   Cause
==========================  =========  ===========  =============================================
register file write ports   204        -0.440       write address compare behind the fanout of
                                                    ``lane_result_destination`` and ``load_source``
register file read ports    46         -0.430       ``read_select`` driving 32 mux inputs each
write-through bypass        25         -0.364       ``load_source`` through the load data mux
drive converter             30         -0.584       release 1.1's flag from the rounding carry
lanes                       60         -0.382       multiplier M2 (50), adder A3 (10)
sequencer and control       70         -0.414       ``slot_cycle`` through the ROM into
                                                    ``read_select``, 4.3 ns of it in buffers
reciprocal                  6          -0.100       Booth rows into the product sum
SRAM reads, writes          0          +1.909,      the early SRAM clock serves the grade as it is
                                       +1.722
port interfaces             0          +0.276       ``rc_ready`` into the FIFO control
==========================  =========  ===========  =============================================

Two causes run through every class. Fanout buffers take a median 4.6 ns of the write-port paths
and 3.6 ns of the bypass paths. The capture clock reaches the failing paths' end registers 0.24
to 0.43 ns (median by class) before the launch clock with the on-chip variation derates, which
costs more than all of their wire.

Changes
-------

The time is found within the present stages. No lane, converter or memory stage is added, so the
slot stays at 168 cycles, the round at 1,344, the update at 166 and the drive output at step 165
(``python3 model/check_cycles.py`` pins these and fails on a lane latency of 7 or a conversion
latency of 2).

========================  ================================================================  =============
Class                     Change                                                            Gain needed
========================  ================================================================  =============
drive converter           overflow decided from the operand bits (equal form, proven by     0.58 ns
                          ``tests/formal/converter``); release 1.0's converter reads
                          +0.026 ns at 130 MHz in run G1
write ports               one-hot write selects registered a cycle ahead, enable included,  0.44 ns
                          so no entry compares an address; the binary address stays for
                          the write-through compare
write-through bypass      one-hot load source in five copies of 7 or 6 data bits            0.36 ns
read ports                each read select in five copies of 7, 7, 6, 6 and 6 data bits,    0.43 ns
                          so no select net needs a buffer (the library's fanout limit is
                          8, and the next flop's scan input is one load)
sequencer                 the read-address and load fields of the ROM read from a second    0.41 ns
                          ROM on their own copy of the step counter and lookup condition
lanes                     the product and result registers clocked late by two sink         0.38 ns
                          buffers on each of their leaf nets, since the stages after them
                          have time to spare (``LANE_CLOCK_DELAY_STAGES``)
host access               the control registers' request fields load in every idle cycle,   (trial T2:
                          so the acceptance no longer enables about 80 flops                -1.111 ns)
hold at the west pins     the flow's input minimum delay 0.1 ns early, so hold repair       (+0.012 ns
                          leaves 0.1 ns at the capture registers                            now)
ties                      one tie per eight pins in 40 um squares (917 ties in the first    area
                          130 MHz placement, against 2,006)
========================  ================================================================  =============

The copies add 640 read select flops, 96 write select flops, 20 load source flops and a 10-bit
step counter, 766 flops in all. Synthesis then gives 36,601 cells and 609,037 um2 (573,650 um2
before), so the starting utilization in release 1.0's core is 54.8% rather than 53% (54.0%
without the synthesis buffers, which the floorplan removes), within the floorplan check's 2
points. Each copy is kept apart from its twins in synthesis by a keep
attribute on its register, ``scripts/check_copies.py`` counts them in the netlist, and an assertion
in the top checks every copy against the binary address in every cycle of the testbench.

Hanging the clock gates on the register tree, so that gated and ungated registers share more of
the tree, raised the reconvergence credit on gated paths by up to 0.2 ns but gained nothing on
setup after the clock tree's repair (run C1 in ``runs/t_grade_trials.rst``), so the tree
builder's own tree stays. The reciprocal (-0.365 ns at trial T2's global route) has no change yet.

The two latencies that the specification fixes hold as before: a lane's result is readable by
either lane's operand register in the next cycle through the write-through bypass, and a
multiply-add returns to the register file 7 cycles after its operand read.

If a class cannot close this way, the alternative is a deeper pipeline, which is an interface
change: a lane of 7 cycles gives a slot of 186 cycles and a round of 1,488, within the 420 and
3,400 cycle limits, and the interface specification and the integration notes would then give the
new figures, which ``model/check_cycles.py`` would pin.

Margins
-------

At 120 MHz the placement stage's estimate ended at +0.118 ns and sign-off at +0.206 ns (run P19),
so the flow gains about 0.1 ns from placement to sign-off. The grade is judged at placement and
global route against the same margins (``PLACE_SETUP_MARGIN`` 0.3 ns). The SRAM clock lead stays
at 1.1 ns (slow) and 0.6 ns (fast), since the reads keep 1.9 ns and the writes 1.7 ns at 130 MHz.

The clock tree stage judges the lead and the ``clk`` to ``aclk`` balance on its own estimate, and
trial T4's extraction came out 0.088 ns shorter on the fast lead and put ``aclk`` 0.166 ns further
after ``clk`` at the slow corner. The stage therefore builds the fast lead to 0.12 ns over its limit
and trims a later ``aclk`` from 0.1 ns on. Run R2's final database reads a lead of 2.070 / 0.843 ns
and ``aclk`` 0.088 / 0.075 ns after ``clk`` (slow / fast) with sign-off's extraction.

Release 1.1 ECO
===============

Release 1.1 was made as an all-layer functional ECO on release 1.0's final database, with its RTL,
model and testbench changes as patches, and it is built from its own commit (98aa9e3). From
release 2.0 on the change is part of the RTL, and the ECO stage and its scripts are removed.

Power recovery and spare cells (release 2.1)
============================================

Release 2.1 is release 2.0 with less power at both grades and spare cells in the base layers for
a metal-only ECO. The outline, the pins and their order, the memories, the function and every
port-visible cycle stay those of release 2.0, and the slot (168), round (1,344), update (166) and
drive step (165) stay pinned by ``model/check_cycles.py``.

Targets
-------

Each target is a goal in the project's own sign-off configurations, beside the locked limits,
except the spares, which ``make check-spares`` measures.

======================================  ===================  ===================
Target                                  ``kenmare_kf``       ``kenmare_kf_130``
======================================  ===================  ===================
power at the workload (``power_mw``)    at most 44.4 mW      at most 48.1 mW
standard-cell area (``cell_area_um2``)  at most 832,073 um2  at most 832,073 um2
setup slack, ``func``, slow             the limits'          at least +0.10 ns
hold slack, fast, both modes            at least +0.02 ns    at least +0.02 ns
spare cells                             320 in 40 groups     320 in 40 groups
======================================  ===================  ===================

The power targets are 93% of run R2's 47.74 and 51.72 mW. Both grades run the same workload of
10,763 cycles, and their powers differ by the ratio of the periods (1.083), so one energy per
cycle sets both. The area target is run R2's, so the gates, enable registers and spares are paid
for by the designed scan-enable and reset trees and by the enable multiplexers that clock gating
removes. No utilization target is set, because the select copies cannot come out without losing
the register file's ports at 130 MHz (run G1).

Where the power goes
--------------------

Run R2's power by unit and class is in ``runs/r2_power.rst``. The clock network draws 13.97 mW
and the flops 21.33 mW at 120 MHz. Of the 6,268 flops, 2,725 sit behind the 63 clock gates and
draw 1.01 mW, while the other 3,543 are clocked in every cycle and draw 20.32 mW. A flop whose
data does not change still draws 4.5 to 5 uW in its clock pin, and its share of the tree adds 2
to 3.6 uW, so a flop gated off in a cycle saves about 7 uW at 120 MHz. Clock gating of the
groups that load in few cycles is therefore the main source, and the third source beside the
lanes and the read selects is the SRAM capture registers and the registers with an enable.

Changes
-------

A group's net saving at 120 MHz is its flops times 7 uW times the fraction of workload cycles in
which its gate is closed, less about 2.7 uW for each closed gate and 8 uW for each new enable
flop. Savings are 1.083 times as large at 130 MHz. The closed fractions below are read from the
schedule ROM and the memory traffic of one slot; the RTL changes report the fractions that the
workload measures.

============================  =====  ===========================================  ======  ======
Group                         Flops  Enable (a register, one cycle ahead)         Closed  mW
============================  =====  ===========================================  ======  ======
SRAM capture and read data    512    the SRAM's registered read strobe, delayed   95%     3.3
lane stages                   about  the issue bit, registered from the ROM a     41%     2.5
                              880    cycle ahead, and the stage valids after it
read selects and addresses    825    a registered use bit per read port from the  50%     2.8
                                     ROM one step ahead, open through reset and
                                     outside the round
registers with an enable      about  the registered write strobe of the           90%     1.5
                              250    register, where it is known a cycle ahead
reciprocal datapath           about  the registered start and busy bits           85%     0.9
                              170
============================  =====  ===========================================  ======  ======

The sum, about 11 mW, is three times the 3.34 mW needed at 120 MHz, so the release reaches its
targets with the first two groups and one more. Not every register of a unit is gated. The lanes'
``stage_valid``, ``stage_write`` and ``result_write_select`` load in every cycle, since the
register file's entry gates take their enables from them. The reciprocal's ``step``, ``busy``,
``done`` and ``fault`` load in every cycle, and its operand and destination load on the start
cycle itself. The fields of a host access that load in every idle cycle (trial T2), the flops that
follow toggles from the ``aclk`` side, counters that count in every cycle, and every register that
drives an output port stay ungated, since a gate would move a port register's clock off the mean
arrival that its budget counts from.

Every new gate is ``kf_clock_gate`` (``sg13g2_slgcp_1``) with ``SCE`` on ``scan_en``, as the
present 63 are, so scan shift clocks every flop as before. Its enable comes straight from a
register, and a gate drives at least eight flops. The latch holds the enable while the clock is
high, so the enable has one period less the launch register's clock arrival after the gate's,
the gate's setup and the 0.25 ns uncertainty, about 5 ns at 130 MHz for a gate early in the tree.
A register with a synchronous reset or clear behind a gate has its gate open whenever the clear
acts, and registers without a reset that must follow their source through reset (the read
selects) have their gates open during reset.

A gate splits the clock path of its flops from their neighbours' at the gate, and the on-chip
variation derates then cost up to 0.19 ns on a path whose launch and capture flops sit behind
different gates early in the tree, against 0.02 to 0.04 ns on one leaf net. Paths between lane
stages and from the ROM into the read selects have less margin than that at 130 MHz. Gates are
therefore placed at the leaf level, one gate for a cluster of eight or more flops beside them,
and stages joined by paths without logic (the addend and sign carried beside the multiplier) share
one gate, which also keeps their hold at the fast corner. The lanes' late clock on their product
and result registers is derived again on the gated tree. Each change is judged at the clock tree
stage, with propagated clocks, and at global route.

Holding the operands and selects in idle cycles also stops the multiplier trees and the read
multiplexers from toggling, which is not counted above. The tree builder's 385 dummy loads draw
0.574 mW; they balance the tree and stay.

Scan enable and reset trees
---------------------------

The scan enable reaches 6,331 pins through 1,126 repair buffers (8,303 um2, nearly all
``sg13g2_buf_1``), and the two resets reach their reset pins through 361 repair buffers that
the flow sizes up to ``sg13g2_buf_8`` (run R2). They are static in the workload, so a designed
tree saves area, not power. The library's fanout limit of 8 sets the floor: the scan enable needs
about 900 buffers in four levels and the resets about 280. After global placement the flow
clusters each net's sinks by position into groups of at most eight, puts a buffer at each
cluster's centre, builds the levels above in the same way, and keeps the resizer's
``repair_design`` off these nets during placement. The reset trees meet recovery with about 5 ns to
spare, but a fast tree can fail removal at registers whose clock arrives late (gated and
late-clocked registers), so the trees are released to the later stages after placement, where
hold repair may add delay and antenna repair may add diodes, and the reset buffers are not sized
up. Trial S2 built 937 scan-enable and 300 reset buffers, with 0.98 ns of removal slack on the
``clk`` reset at placement (``runs/s_power_trials.rst``).

Spare cells
-----------

The spares are placed after global placement and before the scan chains are stitched, in groups
of at least eight cells. At least 42 groups are needed for a group within 150 um of every
register (about 30 in the logic region and 3 along each channel), and about 60 are placed, at
least 480 cells. Each group holds a tie cell, an antenna diode (a metal-only change cannot add
one, and every routed change so far needed antenna repair) and the mix of release 1.1's ECO:
inverters, two-input NAND and NOR, AND-OR and multiplexer cells, buffers and a scan flop. The
groups are denser in the west and south-west, where the sample port and control registers took
199 of release 1.1's 224 ECO cells. Inputs are tied to the group's own tie cell, outputs are
open, and the instance names begin with ``spare_``. The legalizer moved the groups of the gain
channel up to 330 um (trial S4), so placement puts every spare back at its site before the last
legalization. Every combinational spare is ``dont_touch``, and the
sharing of tie cells and the sizing of reset buffers leave them alone. The spare flops are
clocked from ``clk``, left to the tree builder, have their reset tied inactive and are stitched
into the scan chains with their data inputs tied, so that a change using one keeps full scan.
``make check-spares`` counts the spares, their mix and groups, and the largest distance from a
register to a group, after every stage that could remove one, and ``make cell-classes`` gives them
a class of their own. The integration notes list every spare by name, cell and place.

Area
----

==============================================  ===============
Change                                          Area, um2
==============================================  ===============
designed scan-enable and reset trees            about -6,800
enable multiplexers removed by clock gating     about -3,000
new clock gates and enable registers            about +3,000
spares (about 60 groups of 8 to 10 cells)       about +8,000
hold buffers on the gated branches              not known
==============================================  ===============

The sheet does not close on these estimates alone, so the area is measured at the clock tree
stage and at global route against run R2's. The gates cost more tree than planned: under a clock
gate the tree builder drives the registers from inner buffers, and trial S1's tree grew from
40,641 to 52,953 um2. The flow now sizes a tree buffer that drives at most eight registers within
240 um down to the sink buffer and leaves out the dummy loads, which brought trial S6 to 829,477
um2 at global route, 3,206 um2 above run R2. The remaining gap was the hold cells and the larger
tree (43,116 against 40,641 um2).

Most of S6's hold cells sat on scan inputs between flops of different clock gates, whose
branches the tree leaves 0.17 to 0.47 ns apart at the fast corner. The chains followed placement
alone, and in the interleaved tables of the sample port nearly every hop changed gate. The
stitching now goes from each flop to the nearest one left and counts a flop of another clock
group 40 um further away than it lies, which keeps a gate's flops together at 30% more chain
wire: trial S7 came to 454 hold cells at the clock tree against S6's 739 and 821,011 um2 against
826,236 um2, with the same setup and hold (``runs/s_power_trials.rst``, Scan order and hold).
Test patterns follow the new chain order, which the scan chain report of the layout gives.

Verification
------------

The locked bench runs unchanged against a wrapper that holds release 2.0's RTL (tag v2.0) beside
release 2.1's, drives both from the ports, and fails on any difference of their outputs in any
cycle of ``clk`` or ``aclk`` (``make test-equivalence``). This finds a gate that drops a load
even where the result checks of the bench would not. Since the ``clk`` logic now enters and leaves
reset one edge later (section Resets), the wrapper delays release 2.0's ``rst_n`` by one ``clk``
cycle. Each gate also has an assertion in the RTL
that its register never drops a load that is read later.

Judging the changes
-------------------

Each change is judged at the clock tree stage and at global route, with the workload's power
estimated on that database (``make power-estimate``), and the block is routed only with timing
nearly met. Sign-off measures the power on the final database at both grades.
