==================================
kenmare-kf interface specification
==================================

kenmare-kf takes per-cavity probe and forward samples from the RF feedback block on its west edge
and returns a drive correction for each cavity after every update. It sends the estimated detuning
of each cavity to the resonance controller on the north edge. On the south edge an AXI4-Lite slave
gives access to the registers and the memories, and an AXI4-Stream master dumps the history ring.
Every port is on ``clk`` except the AXI4-Lite port, which is on ``aclk``. Every output comes
straight from a flop, and every RF input goes into a flop before any logic.

The estimator, its arithmetic and the order of its operations are specified in the design plan.
This document gives what you see at the ports and registers.


Ports
=====

Clocks, resets and scan (south edge)
------------------------------------

=================  ===  =====  =======  ==========================================================
Port               Dir  Width  Clock    Function
=================  ===  =====  =======  ==========================================================
``clk``            in   1               core clock, 8.333 ns
``aclk``           in   1               AXI4-Lite clock, ``clk`` divided by two, edge-aligned
``rst_n``          in   1      async    reset of the ``clk`` domain, active low
``aresetn``        in   1      async    reset of the ``aclk`` domain, active low
``scan_en``        in   1      clk      scan shift enable, 0 in operation
``scan_mode``      in   1      clk      scan test mode, 0 in operation
``scan_in[7:0]``   in   8      clk      scan chain inputs, bit 7 on ``aclk``
``scan_out[7:0]``  out  8      clk      scan chain outputs, bit 7 on ``aclk``
=================  ===  =====  =======  ==========================================================

RF feedback (west edge, ``clk``)
--------------------------------

======================  ===  ===========  =====================================================
Port                    Dir  Width        Function
======================  ===  ===========  =====================================================
``rf_sample_valid``     in   1            a sample is presented
``rf_sample_cavity``    in   3            cavity of the sample
``rf_probe_i``          in   18 signed    probe I
``rf_probe_q``          in   18 signed    probe Q
``rf_forward_i``        in   18 signed    forward I
``rf_forward_q``        in   18 signed    forward Q
``rf_drive_valid``      out  1            a drive correction is presented, one cycle
``rf_drive_cavity``     out  3            cavity of the drive correction
``rf_drive_i``          out  18 signed    drive correction I
``rf_drive_q``          out  18 signed    drive correction Q
======================  ===  ===========  =====================================================

Resonance controller (north edge, ``clk``)
------------------------------------------

==================  ===  =====  ================================================
Port                Dir  Width  Function
==================  ===  =====  ================================================
``rc_valid``        out  1      a detuning pair is presented
``rc_ready``        in   1      the resonance controller takes the pair
``rc_detune``       out  32     posterior detuning ``dw``, binary32, rad/s
``rc_cavity``       out  3      cavity of the pair
==================  ===  =====  ================================================

AXI4-Stream history dump (south edge, ``clk``)
----------------------------------------------

===================  ===  =====  ==================================
Port                 Dir  Width  Function
===================  ===  =====  ==================================
``m_axis_tvalid``    out  1      beat valid
``m_axis_tready``    in   1      beat taken
``m_axis_tdata``     out  64     beat data
``m_axis_tlast``     out  1      last beat of a dump
===================  ===  =====  ==================================

AXI4-Lite slave (south edge, ``aclk``)
--------------------------------------

=====================  ===  =====  ====================================
Port                   Dir  Width  Function
=====================  ===  =====  ====================================
``s_axil_awvalid``     in   1      write address channel
``s_axil_awready``     out  1
``s_axil_awaddr``      in   16     byte address
``s_axil_awprot``      in   3      ignored
``s_axil_wvalid``      in   1      write data channel
``s_axil_wready``      out  1
``s_axil_wdata``       in   32
``s_axil_wstrb``       in   4      byte strobes
``s_axil_bvalid``      out  1      write response channel
``s_axil_bready``      in   1
``s_axil_bresp``       out  2      ``00`` OKAY or ``10`` SLVERR
``s_axil_arvalid``     in   1      read address channel
``s_axil_arready``     out  1
``s_axil_araddr``      in   16     byte address
``s_axil_arprot``      in   3      ignored
``s_axil_rvalid``      out  1      read data channel
``s_axil_rready``      in   1
``s_axil_rdata``       out  32
``s_axil_rresp``       out  2      ``00`` OKAY or ``10`` SLVERR
=====================  ===  =====  ====================================

The timing budgets of every port are given in the design plan (section Port budgets).


Clocks and resets
=================

Every rising edge of ``aclk`` must coincide with a rising edge of ``clk``, within 0.5 ns of skew
between the pins. The block uses no synchronizer between the two clocks.

Each reset port is sampled by a synchronizer on its own clock, for assertion as well as release. The
``clk`` logic enters reset at the fourth ``clk`` edge after ``rst_n`` falls and leaves it at the
fourth edge after ``rst_n`` rises. The ``aclk`` logic does so at the third ``aclk`` edge after
``aresetn`` falls or rises. SRAM accesses issued before that point complete. Hold each
reset port low for at least four cycles of its clock with the clock running, and at power-up assert
both resets with both clocks running. Keep ``scan_en`` and ``scan_mode`` at 0 in operation.


Operation
=========

To start the estimator you write ``SAMPLE_T``, ``BIN_BASE`` and ``BIN_SCALE``, load the state,
covariance and noise words of every cavity and the gain words of every bin in use, clear the hold
bits of the cavities to run, and set ``CONTROL.run``. The estimator then runs rounds of eight slots,
one for each cavity from 0 to 7. A slot is the update of its cavity followed by one host access,
and the next slot starts only after it, so updates never overlap.

The slot cycle of each event is listed below for each lane count (``LANES``). The schedule has 220
ROM steps with one lane, 166 with two and 164 with three. Slot cycle 0 is the cycle in which the
cavity's hold bit is sampled, and step ``s`` of the schedule executes in slot cycle ``s + 1``. A
slot of a held cavity runs for its full length, but its update does nothing: no load, store, drive,
detuning pair, history record or count. The host access is still served.

======================================================================  ======  =======  =======
Event                                                                   1 lane  2 lanes  3 lanes
======================================================================  ======  =======  =======
hold bit sampled                                                        0       0        0
sample snapshot, first state memory read request                        1       1        1
last state or noise read request                                        130     89       88
first store request of the posterior values                             157     122      135
detuning pair pushed                                                    171     143      139
detuning pair on ``rc_*`` if the FIFO is empty                          172     144      140
last store request                                                      220     165      163
``rf_drive_valid`` high, history record committed                       212     166      164
host request taken, for a request with ``t`` two or more cycles before  220     166      164
host memory access                                                      221     167      165
slot length                                                             222     168      166
host response (``host_ack``), slot cycle of the next slot               4       4        4
======================================================================  ======  =======  =======

A memory request received later (``t`` after slot cycle 164 with two lanes) waits for the next slot.

Slot cycle 0 of cavity 0 falls in ``t+3`` of the write that sets ``CONTROL.run`` (``t`` is defined
under Access rules). Rounds follow each other back to back (1,776, 1,344 and 1,328 cycles with one,
two and three lanes) unless ``ROUND_PERIOD`` is larger. A round then starts ``ROUND_PERIOD`` cycles
after the previous one's start, with ``ROUND_PERIOD`` as it stands during the wait.
``STATUS.running`` stays 1 while the estimator waits for the next round.

When you clear ``CONTROL.run`` the current slot runs to its end, host access included, and then
the estimator stops and ``STATUS.running`` falls. This holds even if ``run`` is set again before
the slot ends. A round left unfinished is not completed. Setting ``run`` again starts a new round at
cavity 0 and clears ``ROUND_COUNT``. If the estimator has not yet stopped, slot cycle 0 of that
round falls in the second cycle after the last cycle of the stopping slot.


RF samples
==========

A sample is presented by holding ``rf_sample_valid`` high for one cycle with the cavity and the four
values. Every RF input is captured at every ``clk`` edge. A sample presented in cycle ``c`` is
written into the cavity's entry of an eight-entry sample table at the end of ``c+1``. A later sample
of the same cavity overwrites the entry, and samples may arrive at any rate.

The snapshot in slot cycle 1 (cycle ``t``) copies the cavity's entry as it stands during ``t``. An
update therefore uses the last sample of its cavity presented in cycle ``t-2`` or earlier, that is
up to the cycle before slot cycle 0. A sample presented in ``t-1`` or later waits for the next update
of that cavity. The entry is not cleared by the snapshot, so an update with no new sample reuses the
previous one. After a ``clk`` reset every entry reads as zero until a sample is written.


Drive output
============

Every performed update presents one drive correction. ``rf_drive_valid`` is high for exactly one
cycle, with ``rf_drive_cavity``, ``rf_drive_i`` and ``rf_drive_q``, and these three hold their
values until the next drive correction. Each value is the update's drive sum converted to int18,
rounded to nearest even and saturated to -131072..131071, with NaN giving 0. A saturated value sets
the cavity's drive saturation bit in ``STATUS``. A held cavity gets no drive correction. The values
are 0 after a ``clk`` reset.


Resonance controller port
=========================

Every performed update pushes the pair (posterior ``dw``, cavity) into an eight-entry FIFO whose
head is presented on ``rc_valid``, ``rc_detune`` and ``rc_cavity``. A pair is transferred in a cycle
in which ``rc_valid`` and ``rc_ready`` are both high, and the next pair is presented in the following
cycle without a gap. The presented pair stays stable until it is transferred. ``rc_ready`` acts in the cycle in
which it is sampled, with no register in front of the FIFO control, so it must meet its budget in
the design plan (section Port budgets).

The estimator never waits for this port. A push in a cycle in which all eight places are occupied and
no transfer happens is discarded. The presented pair and the FIFO are unchanged, and the discard
counter (``RC_DISCARDS``, 16 bits, saturating at 0xFFFF) is incremented one ``clk`` cycle later. A push in a cycle with a
transfer is stored. After a ``clk`` reset the FIFO is empty, ``rc_valid``, ``rc_detune`` and
``rc_cavity`` are 0 and the counter is 0.


Registers
=========

Addresses are byte addresses. The protection bits are ignored.

==========  ===================  ========  ============  ==============================================
Address     Name                 Access    Reset         Fields
==========  ===================  ========  ============  ==============================================
0x0000      ``ID``               RO        0x4B4B0001    31:0 identifier
0x0004      ``CONTROL``          RW        0             0 ``run``
0x0008      ``STATUS``           RO, W1C   0             0 ``running`` (RO), 15:8 innovation fault of
                                                         cavity 0..7 (sticky, W1C), 23:16 drive
                                                         saturation of cavity 0..7 (sticky, W1C)
0x000C      ``HOLD``             RW        0x000000FF    7:0 hold bit of cavity 0..7
0x0010      ``ROUND_PERIOD``     RW        0             15:0 cycles between round starts
0x0014      ``SAMPLE_T``         RW        0             31:0 update interval ``T``, binary32, s
0x0018      ``BIN_BASE``         RW        0             31:0 gain bin base, binary32, rad/s
0x001C      ``BIN_SCALE``        RW        0             31:0 gain bin scale, binary32, bins per rad/s
0x0020      ``HISTORY_CONTROL``  WO        none          0 freeze, 1 dump, 2 re-arm (write 1)
0x0024      ``HISTORY_STATUS``   RO        0x00000001    0 frozen, 1 dumping, 15:8 write pointer,
                                                         23:16 record count
0x0028      ``RC_DISCARDS``      RO, W     0             15:0 discarded detuning pairs, cleared by a write
0x002C      ``UPDATE_COUNT``     RO        0             24:0 performed updates since the ``clk`` reset
0x0030      ``ROUND_COUNT``      RO        0             31:0 completed rounds since ``run`` was set
==========  ===================  ========  ============  ==============================================

Bits not listed read 0 and ignore writes. ``STATUS.running`` is 1 from the start of the first round
until the estimator stops. A fault bit is set when either reciprocal of a performed update of that
cavity faults (see the design plan, section Innovation fault).

A drive saturation bit is set when a performed update of that cavity presents a drive correction
whose I or Q value was saturated (see Drive output). The value was saturated when the drive sum was
infinite or its rounded value lay outside -131072..131071. A NaN drive sum gives 0 and does not set
the bit. Because of the rounding to nearest even, a sum of -131072.5 gives -131072 and is not
saturated, while a sum of 131071.5 rounds to 131072 and is. The bits keep their value until you
clear them or a ``clk`` reset clears them, and an ``aclk`` reset alone leaves them. They exist from
release 1.1 of the block. Release 1.0 reads them as 0.

The ``HISTORY_STATUS`` write pointer is the entry index of the next record's first entry (always
even), and the record count is the number of records written since the last ``clk`` reset,
saturating at 128.

Access rules
------------

- A register write writes byte lane ``n`` only if ``WSTRB[n]`` is set. On a writable register
  ``WSTRB = 0`` gives OKAY and no effect. The SLVERR rules below apply whatever the strobes.
- ``STATUS`` clears the fault bits written with 1, and only when ``WSTRB[1]`` is set. It clears the
  drive saturation bits written with 1 only when ``WSTRB[2]`` is set.
  ``HISTORY_CONTROL`` acts only when ``WSTRB[0]`` is set, and reads return 0 with OKAY.
  ``RC_DISCARDS`` is cleared by a write with any strobe set, whatever the data.
- A write to ``ID``, ``HISTORY_STATUS``, ``UPDATE_COUNT`` or ``ROUND_COUNT`` gets SLVERR and has no
  effect.
- An access to an unmapped address (0x0034 to 0x3FFF, 0x4800 to 0x7FFF, 0xA000 to 0xFFFF) or to
  an address with bits 1:0 not 0 gets SLVERR, returns 0 and has no effect.
- Every SLVERR read returns 0.

Let ``t`` be the ``clk`` cycle in which the ``clk`` side receives a request. A register write takes
effect at the end of ``t+1``, and a register read samples its source in ``t+1``. The freeze, dump and
re-arm requests and the discard clear reach their units in ``t+2``. The response of a register
access is presented in the second ``aclk`` cycle after the address and data handshake.

A drive saturation bit is set at the end of the cycle ``d`` in which ``rf_drive_valid`` is high with
the saturated correction. A read of ``STATUS`` therefore returns the bit when ``t`` is ``d`` or later,
that is, when it samples in ``d+1`` or later. A read with ``t`` at ``d-1`` or earlier returns the bit as
it stood before that correction. A clear of the bit that takes effect at the end of ``d``, the same
edge that sets it, leaves it set. Only a clear with ``t`` at ``d`` or later removes that saturation.

``UPDATE_COUNT`` steps at the end of the cycle in which ``rf_drive_valid`` is high, and
``ROUND_COUNT`` at the end of the last cycle of the round's eighth slot. A read therefore returns the
new count when ``t`` is that cycle or later.

``SAMPLE_T``, ``BIN_BASE`` and ``BIN_SCALE`` take effect at once, because the lanes read them
straight from the registers. A write while an update runs can therefore give that update the old
value in some operations and the new value in others. Change them while the estimator is stopped or
every cavity is held.


Memory windows
==============

================  ==================  ==========================================  ========
Window            Addresses           Word and half                               Macro
================  ==================  ==========================================  ========
``STATE_MEMORY``  0x4000 to 0x47FF    word = addr[10:3] (0..255), half = addr[2]  256 x 64
``GAIN_I``        0x8000 to 0x8FFF    word = addr[11:3] (0..511), half = addr[2]  512 x 64
``GAIN_Q``        0x9000 to 0x9FFF    word = addr[11:3] (0..511), half = addr[2]  512 x 64
================  ==================  ==========================================  ========

Half 0 is bits 31:0 of the 64-bit word and half 1 bits 63:32. A write to a memory window must have
``WSTRB = 0xF``, otherwise it gets SLVERR and nothing is written. The SRAMs are not initialized, so
every word you have not written is undefined.

State memory
------------

Cavity ``c`` owns words ``32c`` to ``32c + 31``, so its half ``h`` of offset ``o`` is at
``0x4000 + 256c + 8o + 4h``. States are in ADC counts (``V``, ``B``) and rad/s (``dw``, ``wh``), and
the noise values are variances per update in the same units squared.

======  ==========  ==========
Offset  Half 0      Half 1
======  ==========  ==========
0       ``VI``      ``VQ``
1       ``BI``      ``BQ``
2       ``dw``      ``wh``
3       ``P00``     ``P01``
4       ``P02``     ``P03``
5       ``P04``     ``P05``
6       ``P11``     ``P12``
7       ``P13``     ``P14``
8       ``P15``     ``P22``
9       ``P23``     ``P24``
10      ``P25``     ``P33``
11      ``P34``     ``P35``
12      ``P44``     ``P45``
13      ``P55``     spare
14      ``Q0``      ``Q1``
15      ``Q2``      ``Q3``
16      ``Q4``      ``Q5``
17      ``R_I``     ``R_Q``
18..31  spare       spare
======  ==========  ==========

Offsets 0 to 13 hold the states and covariance. Every performed update rewrites them, except the
spare half of offset 13. The estimator never writes offsets 14 to 31.

Gain memories
-------------

Bin ``b`` owns words ``4b`` to ``4b + 3`` of each gain memory, so its half ``h`` of word ``w`` is at
``0x8000 + 32b + 8w + 4h`` (I) and ``0x9000 + 32b + 8w + 4h`` (Q). Word ``w`` of 0 to 2 holds gain
``K(2w)`` in half 0 and ``K(2w+1)`` in half 1, and word 3 is spare. ``K0`` to ``K5`` multiply
``VI``, ``VQ``, ``BI``, ``BQ``, ``dw`` and ``wh``. The I memory gives the gains of ``rf_drive_i``
and the Q memory those of ``rf_drive_q``.

Access while running
--------------------

While ``STATUS.running`` is 1, memory accesses are served one at a time in the host access of the
current slot (slot cycle 167 with two lanes), after that update's last store and before the next
update's first load. An access can therefore wait up to one slot. While the estimator is stopped or
waiting for the next round, an access is served at once. Reads are always served.

- A write to offsets 0 to 13 of cavity ``c`` gets SLVERR and has no effect while the estimator is
  running and ``HOLD[c]`` is 0. With ``HOLD[c]`` at 1 it is written, and because the held cavity's
  updates are skipped the value stays until you clear the hold bit.
- The hold bit is sampled at the start of each slot. If you set ``HOLD[c]`` while cavity ``c`` is
  being updated, that update runs to its end and stores, and a write to ``c`` that you issue after
  setting the hold lands after those stores. The next slot of ``c`` is then skipped.
- Noise and spare words (offsets 14 to 31) and gain words can be written at any time. Each write lands
  between two updates, so no update sees a word change while it runs. A group of words written one by
  one while running, such as the six gains of a bin or the eight noise values of a cavity, can be
  used partly old and partly new by the updates in between. To change a group at once, write it while
  the estimator is stopped, write the gains into a bin that is not in use, or hold the cavity.
- A read of a cavity's words returns the values stored by its last performed update, or written by
  you since.


History
=======

Each performed update writes one record of two 128-bit entries into a ring of 256 entries
(128 records). ``u_history.u_sram[0]`` holds bits 63:0 and ``u_history.u_sram[1]`` bits 127:64 of
every entry.

=================  ===========  ==================================
Entry              Bits         Content
=================  ===========  ==================================
``2r`` (even)      31:0         ``VI``
                   63:32        ``VQ``
                   95:64        ``BI``
                   127:96       ``BQ``
``2r+1`` (odd)     31:0         ``dw``
                   63:32        ``wh``
                   81:64        ``rf_drive_i`` as sent
                   99:82        ``rf_drive_q`` as sent
                   102:100      cavity
                   127:103      update count
=================  ===========  ==================================

The states are the posterior values of the update, in binary32. The update count is the count before
the update (the first update after a ``clk`` reset has count 0, and held slots do not count), so
records of one reset period are ordered by it. The record is committed in the cycle in which
``rf_drive_valid`` is high. Its first entry reaches the SRAMs one cycle later and its second entry
two cycles later, and once the first entry has been written the second is written even if ``rst_n``
falls. The write pointer advances by two and the record count by one at the end of the commit cycle,
so a dump that starts in the next cycle already begins at the new pointer.

Freeze, dump and re-arm
-----------------------

A freeze takes effect only between records. Every record committed in or before the cycle in which the
freeze reaches the history is completed, and later records are dropped. A dump requires a frozen ring
and never unfreezes it. Re-arm unfreezes the ring and keeps the write pointer and record count. The
outcome of every request, alone or written together in one ``HISTORY_CONTROL`` write:

===========================  ========================  ===========================================
Request                      State                     Outcome
===========================  ========================  ===========================================
freeze                       not frozen                frozen from the next cycle
freeze                       frozen                    no effect
dump                         frozen, not dumping       dumping from the next cycle, stream starts
dump                         not frozen                ignored, no error
dump                         dumping                   ignored
re-arm                       frozen, not dumping       unfrozen from the next cycle
re-arm                       dumping                   ignored
re-arm                       not frozen                no effect
freeze and re-arm            any                       freeze wins
freeze and dump              not frozen                freeze takes effect, dump ignored
dump and re-arm              frozen, not dumping       dump starts, re-arm ignored
===========================  ========================  ===========================================

Dump stream
-----------

A dump streams the whole ring, 256 entries in 512 beats, starting at the entry at the write pointer
and wrapping. Every entry gives two beats, bits 63:0 first. While the ring has not been reset since it
wrapped, the dump therefore starts with the oldest record and ends with the newest. A record gives four
beats:

=====  ====================================================================
Beat   ``m_axis_tdata``
=====  ====================================================================
0      63:32 ``VQ``, 31:0 ``VI``
1      63:32 ``BQ``, 31:0 ``BI``
2      63:32 ``wh``, 31:0 ``dw``
3      63:39 update count, 38:36 cavity, 35:18 ``rf_drive_q``, 17:0 ``rf_drive_i``
=====  ====================================================================

``m_axis_tlast`` is high on beat 511 only. ``m_axis_tvalid`` stays high with stable data and
``m_axis_tlast`` until ``m_axis_tready`` is high, and you may hold ``m_axis_tready`` low for as long
as you like. An entry is read only when the previous one has left the transport register, so with
``m_axis_tready`` held high the stream gives two beats in every six cycles, about 1,540 cycles for a
dump. ``HISTORY_STATUS.dumping`` falls in the cycle after the handshake of the last
beat.

Entries that have never been written since power-up are streamed as they stand (undefined). The
record count tells how many records have been written since the last ``clk`` reset.

After a clk reset
-----------------

A ``clk`` reset freezes the ring, sets the write pointer and record count to 0 and keeps the SRAM
contents, so the records from before the reset can still be dumped. Such a dump starts at entry 0.
Within those records the update counts give the order, and once the ring has wrapped the oldest record
follows the one with the highest count. ``UPDATE_COUNT`` restarts at 0, so after a re-arm the new records carry counts from 0
and are written from entry 0. The record count tells how many of them lie at the start of the ring,
and the entries above hold older records.


AXI4-Lite transfers
===================

The slave serves one transfer at a time. A write is accepted only when ``AWVALID`` and ``WVALID`` are
both high, and then ``AWREADY`` and ``WREADY`` are high together for one cycle. A read is accepted
when ``ARVALID`` is high. Nothing else is accepted until the ``B`` or ``R`` handshake of the current
transfer has completed. When a write and a read are both waiting, the kind not served last goes first.
A kind is waiting when its valids (``AWVALID`` and ``WVALID``, or ``ARVALID``) are high at the
``aclk`` edge at which the slave chooses, one cycle before the handshake.
``BVALID`` and ``RVALID`` stay high with their response until ``BREADY`` or ``RREADY``. Responses are
OKAY or SLVERR only.


Resets
======

No port accepts a transfer while the logic behind it is in reset. The reset of one domain alone has
these outcomes, counted from the point at which the block's logic enters reset (the fourth ``clk``
edge after ``rst_n`` falls, or the third ``aclk`` edge after ``aresetn`` falls):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reset of ``clk`` alone (``rst_n``)
   * - estimator
     - Stops at once. SRAM requests already issued complete, so each stored half holds its value from
       before or from after the update. A cavity's covariance can be left torn.
   * - registers
     - Reset values, so every hold bit is 1, ``CONTROL.run`` is 0 and ``UPDATE_COUNT`` and
       ``ROUND_COUNT`` restart at 0. Reload each cavity's offsets 0 to 13 before you clear its hold
       bit.
   * - ``clk`` outputs
     - ``rf_drive_valid``, ``rc_valid`` and ``m_axis_tvalid`` low, the data outputs 0. A dump in
       progress ends without ``m_axis_tlast``.
   * - ``clk`` inputs
     - Samples, ``rc_ready`` and ``m_axis_tready`` are ignored. The sample table and the FIFO are
       emptied.
   * - memories
     - Contents kept. The history ring is frozen as described above.
   * - AXI4-Lite
     - The front end starts no transfer from the ``clk`` cycle before the logic enters reset, so
       no handshake completes after that edge, and no ready is raised while the ``clk`` side is in
       reset. A transfer accepted at or before that edge, or waiting for its memory access, gets
       SLVERR with read data 0. A transfer whose response was already on its way when the reset began can end
       with OKAY or SLVERR. A write that ends with SLVERR here may or may not have taken effect.
   * - first access after
     - Held off with ready low until the front end sees the ``clk`` side out of reset, 1 to 2
       ``aclk`` cycles after the ``clk`` logic leaves reset, then served normally with OKAY.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reset of ``aclk`` alone (``aresetn``)
   * - AXI4-Lite
     - ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and ``RVALID`` low. A transfer in flight gets
       no response and may or may not take effect. A memory access that had already been passed to
       the estimator completes in its host access.
   * - first access after
     - Held off with ready low for at least two ``aclk`` cycles after the front end leaves reset,
       and longer while a passed memory access completes (at most one slot), then served normally.
   * - everything else
     - Unchanged. The estimator keeps running and the registers keep their values.


Where requests meet
===================

Wherever two requests can meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - sample of cavity ``c`` presented one cycle before ``c``'s snapshot, or later
     - Not used by that update. It is used by the next update of ``c`` unless overwritten.
   * - two samples of one cavity before its snapshot
     - The later one is used.
   * - state write to offsets 0 to 13 of a running cavity (hold bit 0)
     - SLVERR, no effect.
   * - state write to a held cavity, or any write while stopped
     - Written in the next host access.
   * - ``HOLD[c]`` set during the update of ``c``, then a state write to ``c``
     - The update completes and stores, then the write lands. The next slot of ``c`` is skipped.
   * - ``HOLD`` write and the start of a slot
     - The hold bit as it stands in slot cycle 0 decides for the whole slot.
   * - noise or gain write while running
     - Lands between updates. A group written word by word can be used partly old, partly new.
   * - host memory access and the estimator's loads and stores
     - Never in one cycle. The host access has its own cycle after the update's last store.
   * - dump and record writes
     - Never meet, because a dump runs only while the ring is frozen.
   * - ``SAMPLE_T``, ``BIN_BASE`` or ``BIN_SCALE`` write while an update runs
     - The update can use both the old and the new value.
   * - memory read while running
     - Served in the next host access. It returns the values after the last performed update or
       host write.
   * - AXI4-Lite write and read waiting together
     - One at a time, alternating between the kinds.
   * - ``CONTROL.run`` cleared during a slot
     - The slot, host access included, runs to its end, and the estimator then stops, also when
       ``run`` is set again before the end. A round whose eighth slot ends after ``run`` was set
       again is not counted.
   * - ``ROUND_PERIOD`` written while running
     - Takes effect at once. The next round starts when the cycles since the current round's start
       reach the new value, or with slot cycle 0 in ``t+3`` if they have already passed it.
   * - innovation fault and a W1C of the same ``STATUS`` bit in one cycle
     - The bit stays set.
   * - drive saturation (``rf_drive_valid`` high) and a W1C of the same ``STATUS`` bit taking effect
       in that cycle
     - The bit stays set.
   * - discard in the cycle before an ``RC_DISCARDS`` clear reaches the counter
     - The counter becomes 1 (the count follows the discard by one cycle).
   * - push into a full FIFO with a transfer in the same cycle
     - The pair is stored.
   * - push into a full FIFO without a transfer
     - The new pair is discarded and counted. The presented pair is unchanged.
   * - record commit and freeze
     - A record committed in or before the freeze cycle is completed, later ones are dropped.
   * - two history requests in one write, or a request while dumping
     - As in the table under Freeze, dump and re-arm.
   * - ``clk`` reset during a record write
     - The record is completed. No later record starts.
   * - ``clk`` reset during the stores of an update
     - Each stored half is old or new. The cavity must be reloaded before release.
   * - ``clk`` reset during a dump
     - The stream ends without ``m_axis_tlast``.
   * - any access while the ``clk`` side is in reset
     - Held off, or SLVERR if already accepted (a write may or may not have taken effect).
   * - transfer in flight at an ``aclk`` reset
     - No response, and the write may or may not take effect.
