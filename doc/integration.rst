============================
kenmare-kf integration notes
============================

``kenmare_kf`` is a flat hard block on IHP SG13G2. It runs on a 120 MHz core clock (``clk``) and a
60 MHz AXI4-Lite clock (``aclk``), and it is a rectangle of 1797.12 x 1281.42 um with its signal pins
on the west, north and south edges, its supply pins on TopMetal1 across the whole outline and five
kit SRAMs in a column along its east side. You feed it from TopMetal2, give it two edge-aligned
clocks and two asynchronous resets, and reach its eight scan chains on the south edge. The ports
and their behaviour are given in the interface specification, and the timing budgets of the ports
in the design plan (section Port budgets).

The outline and the pins below were read from the pin placement database of the current floorplan,
and the supply pins from its power grid database. Figures that only the final layout run can give
are those of run P17 (built from commit bfc2175, the flow of release 1.0), the closing run,
which passed sign-off (SIGNOFF PASS; see the README).


Release 2.3
===========

Release 2.3 is release 2.2 with the round count mended in the RTL. It is one layout signed off
twice, as ``kenmare_kf_130`` at 130 MHz and as ``kenmare_kf`` at 120 MHz (run R8, commit
421f185). What changes for the chip:

- ``ROUND_COUNT`` no longer counts a round whose eighth slot saw ``run`` set again, also when
  ``run`` is cleared once more before that slot ends (release 2.2 counted it then). Nothing else
  changes at the ports: the stop at the slot's end and the new round at cavity 0 are release
  2.2's.
- The outline, the signal and supply pins, their order, the memories and the scan ports are
  release 2.2's. Every ``PIN`` block of the LEF abstract equals release 2.2's but for the antenna
  lines of 44 inputs (``rc_ready``, the AXI4-Lite addresses, some write data bits and
  ``scan_in[0]``). The obstruction on Metal1 to Metal5 ends at x = 1,782.385 um (release 2.2:
  1,784.305 um).
- Use the timing models, SPEF, netlist and GDS of release 2.3 together. Worst setup slack at the
  slow corner is +0.201 ns at 130 MHz and +0.825 ns at 120 MHz, inside the block; worst hold is
  +0.051 ns at the fast corner, and +0.091 ns on the ports' output hold. The block's clock
  insertion delay is 3.63 ns (``clk``) and 3.72 ns (``aclk``) at the slow corner and 1.44 and
  1.54 ns at the fast corner (release 2.2: 3.66 and 3.59 ns slow), which your clock tree must
  balance anew. The worst output setup is +0.684 ns at 130 MHz.
- Power over the workload run is 32.02 mW at 120 MHz and 34.69 mW at 130 MHz.
- The netlist has 6,370 scan flops: the RTL's 6,306 (the new one is the sequencer's pending
  restart) and 64 spare flops. Chains 0 to 6 (``clk``) hold 895 or 896 flops and chain 7
  (``aclk``) 100. Test patterns made for release 2.2 do not fit; the chain order is in the
  layout's ``reports/scan_chains.txt``.
- No delay cell stands in the lanes' clock chains any more: the ECO found no lane register short
  of its margin.

Spare cells
-----------

The base layers hold 640 spare cells in 64 groups of ten, for a metal-only change: in each group
two tie-high cells (``sg13g2_tiehi``), an antenna diode (``sg13g2_antennanp``), an inverter
(``sg13g2_inv_1``), a two-input NAND and NOR (``sg13g2_nand2_1``, ``sg13g2_nor2_1``), an AND-OR
(``sg13g2_a21oi_1``), a multiplexer (``sg13g2_mux2_1``), a buffer (``sg13g2_buf_2``) and a scan
flop (``sg13g2_sdfrbpq_1``). A group's cells are named ``spare_g<group>_<cell>_<k>`` and were
placed in two rows at the group's site, but legalization spread some groups: 113 of the 640 cells
lie more than 20 um (Manhattan) from their group's median place, up to 67 um in group 18, so take
each cell's place from the list. The list of every spare by group, name, cell, lower-left corner
and orientation is ``runs/spares_2_3.tsv``, written by ``make spare-list`` from run R8's final
database. Some groups lie in the SRAM channels and the rest west of the SRAM column, and every
register of the block lies within 140.4 um (straight line) of a group's centre.

- Every input of a spare is tied to one of its group's tie-high cells, at most eight inputs a tie;
  a change that uses a spare cuts its inputs from the tie in metal. The outputs of the
  combinational spares are open; each spare flop's output drives the next flop's scan input.
- The combinational spares are ``dont_touch`` in the database, so no repair moved or resized them.
- The spare flops are clocked from ``clk`` through the tree, with their reset and data inputs tied
  high (reset inactive) and their scan input and output in the chains, so scan shift passes
  through them and a change that uses one keeps full scan. There is no spare flop on ``aclk``.
- The spares draw 0.34 mW at 120 MHz over the workload (run R8, sign-off's power by instance read
  by ``scripts/power_by_unit.py``).
- The spares have not been used: release 2.3's change needed a new flop with scan, reset and
  clock, and was laid out again from the RTL.

Release 2.2
===========

Release 2.2 is release 2.1 with two control faults mended in the RTL. It is one layout signed off
twice, as ``kenmare_kf_130`` at 130 MHz and as ``kenmare_kf`` at 120 MHz (run R7, commit
f12ec7e). What changes for the chip:

- The ``clk`` logic enters reset at the fourth ``clk`` edge after ``rst_n`` falls and leaves it at
  the fourth edge after ``rst_n`` rises (release 2.1: the third). The ``aclk`` side is unchanged.
  No AXI4-Lite handshake completes after the ``clk`` logic has entered reset; a transfer offered
  then waits with ready low and is served with OKAY after the reset. Keep ``rst_n`` low for at
  least four ``clk`` cycles, as before.
- A clear of ``CONTROL.run`` that is set again before the slot ends now stops the estimator at the
  slot's end, and a new round starts at cavity 0 two cycles after the slot's last cycle, with
  ``ROUND_COUNT`` counting from it. Software that clears and sets ``run`` to restart rounds no
  longer has to wait for ``STATUS.running`` to fall in between.
- The outline, the signal and supply pins, their order, the memories and the scan ports are
  release 2.1's. Every ``PIN`` block of the LEF abstract equals release 2.1's but for the
  ``ANTENNAGATEAREA`` of 27 AXI4-Lite and scan inputs, and the obstructions are unchanged.
- Use the timing models, SPEF, netlist and GDS of release 2.2 together. Worst setup slack at the
  slow corner is +0.133 ns at 130 MHz and +0.774 ns at 120 MHz, inside the block; worst hold is
  +0.051 ns at the fast corner, and +0.069 ns on the ports' output hold. The block's clock
  insertion delay is 3.66 ns (``clk``) and 3.59 ns (``aclk``) at the slow corner and 1.44 and
  1.49 ns at the fast corner (release 2.1: 3.48 and 3.59 ns slow), which your clock tree must
  balance anew. The worst output setup is +0.675 ns at 130 MHz.
- Power over the workload run is 32.18 mW at 120 MHz and 34.87 mW at 130 MHz.
- The netlist has 6,368 scan flops: the RTL's 6,305 (the two new ones are the fourth reset stage
  and the sequencer's pending stop) and 63 spare flops. Chains 0 to 6 (``clk``) hold 895 or 896
  flops and chain 7 (``aclk``) 100. Test patterns made for release 2.1 do not fit; the chain order
  is in the layout's ``reports/scan_chains.txt``.
- Seven clock buffers ahead of lane 0's product registers are delay cells
  (``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``), put there by the ECO for setup; they
  are part of the block's clock tree and need nothing from the chip.
- Release 2.2's 630 spare cells in 63 groups are listed in ``runs/spares_2_2.tsv`` (run R7).

Release 2.1
===========

Release 2.1 is release 2.0 with clock gating for power and spare cells for a later metal-only
ECO. It is one layout signed off twice, as ``kenmare_kf_130`` at 130 MHz and as ``kenmare_kf``
at 120 MHz (run R4, commit 40532a8). What changes for the chip:

- The outline, the signal and supply pins, their order, the memories and the scan ports are
  those of release 1.0. Every ``PIN`` block of release 2.1's LEF abstract equals release 1.0's
  (run P19's) but for its ``ANTENNA`` lines (``scripts/compare_lef_pins.py``: 364 pins equal);
  the obstructions of five layers now end at x = 1,784.305 um (release 2.0: 1,780.945 um), so
  refresh the abstract in the chip floorplan and antenna check.
- Use the timing models, SPEF, netlist and GDS of release 2.1 together; the views have the same
  files and forms as release 2.0's, with the same port budgets and SDC by grade, mode and corner.
  Worst setup slack at the slow corner is +0.185 ns at 130 MHz and +0.727 ns at 120 MHz, inside
  the block; worst hold is +0.050 ns inside the block and +0.037 ns on the ports' output hold at
  the fast corner. The block's clock insertion delay fell to 3.48 ns (``clk``) and 3.59 ns
  (``aclk``) at the slow corner and 1.38 and 1.50 ns at the fast corner (release 2.0: 3.92 and
  4.00 ns slow), which your clock tree must balance anew. The worst output setup is +0.646 ns at
  130 MHz (release 2.0: +0.728 ns).
- Power over the workload run is 32.03 mW at 120 MHz and 34.71 mW at 130 MHz (release 2.0:
  47.74 and 51.72 mW).
- The function, the registers and the cycle-level behaviour at the ports are release 2.0's: a
  168-cycle slot, a 1,344-cycle round, the drive output at step 165 of the update and the register
  access timing.
- The netlist has 6,367 scan flops: the RTL's 6,303 (35 more than release 2.0's 6,268) and the
  64 spare flops, all on the eight scan chains, whose order now keeps each clock gate's flops
  together. Chains 0 to 6 (``clk``) hold 895 or 896 flops and chain 7 (``aclk``) 100; the longest
  needs 896 shift cycles, 35.84 us at 25 MHz. Test patterns made for
  release 2.0 do not fit; the chain order is in the layout's ``reports/scan_chains.txt``.
- There are 104 clock gates (``sg13g2_slgcp_1``), each with ``SCE`` on ``scan_en``, so scan shift
  clocks every flop.

Release 2.1's 640 spare cells in 64 groups are listed in ``runs/spares_2_1.tsv`` (run R4).

Release 2.0
===========

Release 2.0 is the 130 MHz speed grade of the block, with release 1.1's function in the RTL. It is
one layout signed off twice, as ``kenmare_kf_130`` at 130 MHz and as ``kenmare_kf`` at 120 MHz
(run R2, commit 8c78ad2). What changes for the chip:

- The outline, the signal and supply pins, their order, the memories and the scan ports are those
  of release 1.0. The LEF abstract keeps every pin rectangle of release 1.0; it differs from
  release 1.1's LEF in the ``ANTENNAGATEAREA`` of some input pins and in the extent of the
  obstructions (x up to 1,780.945 um instead of 1,782.865 um), so refresh the abstract in the chip
  floorplan and antenna check.
- Use the timing models, SPEF, netlist and GDS of release 2.0 together. The Liberty models are
  written at 120 MHz with ``kenmare_kf.func.*.sdc``. Each grade has its own SDC by mode and
  corner in the views (``kenmare_kf.*.sdc`` at 120 MHz, ``kenmare_kf_130.*.sdc`` at 130 MHz). The
  grade's port budgets are ``rf_*`` 5.0 ns, ``rc_*`` 3.42 ns, ``m_axis_*`` 3.05 ns and
  ``s_axil_*`` 7.67 ns of ``aclk``, and shift stays at 40 ns.
- Worst setup slack at the slow corner is +0.153 ns at 130 MHz and +0.602 ns at 120 MHz, inside
  the block; worst hold is +0.027 ns at the fast corner. The block's clock insertion delay rose
  to 3.92 ns (``clk``) and 4.00 ns (``aclk``) at the slow corner (release 1.1: 3.69 and 3.94 ns),
  which your clock tree must balance. The worst port path is ``rc_ready`` at +0.241 ns at 130 MHz.
- Power over the workload run is 47.74 mW at 120 MHz and 51.72 mW at 130 MHz (release 1.1:
  40.24 mW).
- ``STATUS`` bits 23:16 (drive saturation) are part of the RTL from release 2.0 on, with the same
  behaviour as in release 1.1.
- The cycle-level behaviour at the ports is release 1.1's: a 168-cycle slot, a 1,344-cycle round,
  the drive output at step 165 of the update and the register access timing.
- The netlist has 6,268 flops, 766 more than release 1.1 (copies of the register file's select
  registers), all on the eight scan chains, so test patterns made for release 1.1 do not fit
  release 2.0.

Release 1.1
===========

Release 1.1 is an ECO on release 1.0's final database. Its outline, pins, pin order, supply pins,
clocks, memories and scan ports are those of release 1.0, so a chip floorplan and grid made for
release 1.0 take it unchanged. What changes for the chip:

- ``STATUS`` bits 23:16 report drive saturation for cavities 0 to 7, sticky until written with 1
  under ``WSTRB[2]`` (interface specification, Registers). Release 1.0 reads them as 0, and ``ID``
  reads 0x4B4B0001 in both releases, so software tells the releases apart only by a saturating
  drive.
- The netlist has 11 more flops (5,502), all on the eight scan chains. The chains of ``clk`` gain
  11 flops between them, so test patterns made for release 1.0 do not fit release 1.1 (the chain
  order is in ``build/eco/layout/reports/scan_chains.txt``).
- The timing views change with the layout. Worst setup slack falls from +0.206 to +0.057 ns at the
  slow corner (a path inside the block), and worst hold from +0.021 to +0.012 ns at the fast
  corner (an ``rf_probe_q`` input into its capture register). The port budgets still hold, with
  the worst RF output setup at +0.967 ns against +0.987 ns.
- Power over the workload run rises from 40.09 to 40.24 mW.

``make eco-views`` writes release 1.1's views into ``build/eco/views`` in the same files and forms
as release 1.0's (see Views). Use release 1.1's GDS, netlist, Liberty, SPEF and SDC together,
never mixed with release 1.0's. In run P19 the LEF abstract of release 1.1 is byte-identical to
release 1.0's (``diff`` of the two files), so a chip floorplan keeps its abstract. The Liberty
models differ in their timing values and in the cell area (2,125,451.000 against 2,125,451.750
um2), the netlist in the patch's cells, and the SPEF, GDS and SDC files with the layout.


Outline
=======

The origin of the block is the lower-left corner of its die box, and every coordinate in these notes
is in micrometres from that origin with the block in R0.

=====  ==================  ====================  =========================================
Box    Lower left          Upper right           Size
=====  ==================  ====================  =========================================
die    (0, 0)              (1797.12, 1281.42)    1797.12 x 1281.42 um, 2,302,866 um2
core   (20.16, 22.68)      (1776.96, 1258.74)    1756.80 x 1236.06 um
=====  ==================  ====================  =========================================

The die has an aspect ratio of 1.4024 and stays within the 2,308,400 um2 that the chip reserves for
the block. The core holds 327 rows of 3.78 um and 3,660 sites of 0.48 um. The routing tracks of
Metal1 to Metal5 start at the die origin with a pitch of 0.48 um in x and 0.42 um in y, and every
signal pin lies on them, so the pins stay on track if you place the origin on a chip grid of the same
pitches.

The five SRAMs stand in one column flush with the east edge of the core (x = 992.48 to 1776.96 um),
and the east edge has no signal pin. Signals inside the block are routed on Metal2 to
Metal5, and the supply grid uses Metal1, Metal5 and TopMetal1. TopMetal2 holds no shape of the
block and is left to your supply straps and wires.


Signal pins
===========

The 362 signal pins are rectangles at the die edge, 0.72 um deep and 0.2 um wide. Each interface is
one group, and within a group the ports follow the listed order with every bus from bit 0. On the
west edge a group runs from north to south, and on the north and south edges from west to east. The
span gives the centres of the first and the last pin of the group.

.. list-table::
   :header-rows: 1
   :widths: 20 36 7 9 6 8 14

   * - Group
     - Ports, in order
     - Edge
     - Layer
     - Pins
     - Pitch (um)
     - Span (um)
   * - RF inputs
     - ``rf_sample_valid``, ``rf_sample_cavity``, ``rf_probe_i``, ``rf_probe_q``, ``rf_forward_i``,
       ``rf_forward_q``
     - west
     - Metal3
     - 76
     - 3.36
     - y 845.46 to 593.46
   * - RF outputs
     - ``rf_drive_valid``, ``rf_drive_cavity``, ``rf_drive_i``, ``rf_drive_q``
     - west
     - Metal3
     - 40
     - 3.36
     - y 570.36 to 439.32
   * - Resonance controller
     - ``rc_valid``, ``rc_ready``, ``rc_cavity``, ``rc_detune``
     - north
     - Metal2
     - 37
     - 3.84
     - x 435.36 to 573.60
   * - AXI4-Lite write address
     - ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_awaddr``, ``s_axil_awprot``
     - south
     - Metal2
     - 21
     - 2.88
     - x 50.88 to 108.48
   * - AXI4-Lite write data
     - ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_wdata``, ``s_axil_wstrb``
     - south
     - Metal2
     - 38
     - 2.88
     - x 126.72 to 233.28
   * - AXI4-Lite write response
     - ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_bresp``
     - south
     - Metal2
     - 4
     - 2.88
     - x 251.52 to 260.16
   * - AXI4-Lite read address
     - ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_araddr``, ``s_axil_arprot``
     - south
     - Metal2
     - 21
     - 2.88
     - x 278.40 to 336.00
   * - AXI4-Lite read data
     - ``s_axil_rvalid``, ``s_axil_rready``, ``s_axil_rdata``, ``s_axil_rresp``
     - south
     - Metal2
     - 36
     - 2.88
     - x 354.24 to 455.04
   * - Clocks, resets and scan
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``, ``aclk``, ``aresetn``,
       ``scan_out``
     - south
     - Metal2
     - 22
     - 2.88
     - x 589.44 to 649.92
   * - AXI4-Stream
     - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tdata``
     - south
     - Metal2
     - 67
     - 2.88
     - x 768.96 to 959.04

West pins are centred at x = 0.36, south pins at y = 0.36 and north pins at y = 1281.06. The RF
inputs and outputs are 23.10 um apart, and the AXI4-Lite channels 18.24 um. The single pins of the
clock, reset and scan group are placed as follows.

===============  ===========
Port             Centre x
===============  ===========
``scan_in[0]``   589.44
``scan_in[7]``   609.60
``scan_en``      612.48
``scan_mode``    615.36
``rst_n``        618.24
``clk``          621.12
``aclk``         624.00
``aresetn``      626.88
``scan_out[0]``  629.76
``scan_out[7]``  649.92
===============  ===========


Power
=====

Supply pins
-----------

``VDD`` and ``VSS`` are brought out as vertical TopMetal1 stripes, 2.2 um wide, that run the full
height of the die (y = 0 to 1281.42). They alternate 37.8 um apart with ``VSS`` first, so each net
repeats every 75.6 um. The first stripe is centred 13.6 um east of the west edge of the core. Each
pin is the whole stripe, and inside the block the stripes connect down to the Metal5 straps, the
Metal1 rails and the straps over the SRAMs' own supply pins.

=======  ====  ==================================  ===========  ==========
Net      Pins  Centre x of pin n                   First pin    Last pin
=======  ====  ==================================  ===========  ==========
``VSS``  24    33.76 + 75.6 n, n = 0 to 23         33.76        1772.56
``VDD``  23    71.56 + 75.6 n, n = 0 to 22         71.56        1734.76
=======  ====  ==================================  ===========  ==========

Feed assumed by the static-drop analysis
----------------------------------------

The static-drop analysis assumes that your TopMetal2 straps run east-west across the block, one
``VDD`` and one ``VSS`` strap every 151.2 um, alternating 75.6 um apart. It feeds each rail only at
the points where a strap of its net crosses one of its TopMetal1 pins west of x = 1700 um, so the
easternmost pin of each net (``VDD`` at 1734.76, ``VSS`` at 1772.56) is not fed.

.. list-table::
   :header-rows: 1
   :widths: 10 42 10 26 12

   * - Net
     - Strap centre y
     - Straps
     - Pins fed
     - Feed points
   * - ``VDD``
     - 75.6 + 151.2 n, n = 0 to 7 (75.6 to 1134.0)
     - 8
     - 22, x = 71.56 to 1659.16
     - 176
   * - ``VSS``
     - 151.2 + 151.2 n, n = 0 to 7 (151.2 to 1209.6)
     - 8
     - 23, x = 33.76 to 1696.96
     - 184

A chip grid that crosses the pins less often than this is not covered by the figures below.

Static drop
-----------

The block may drop at most 3% of the supply on each rail (36 mV at the nominal 1.20 V), counted from
the feed points above to its cells at the power of the testbench's workload run. That 3% is the
block's own share. The drop of your grid from the supply pads to the TopMetal2 crossings comes on
top of it, and its size is set by the chip's supply budget, not by the block.

=======  =====  ==================  ==================
Rail     Limit  Static drop         Share of the limit
=======  =====  ==================  ==================
``VDD``  3%     0.16% (1.92 mV)     5%
``VSS``  3%     0.31% (3.67 mV)     10%
=======  =====  ==================  ==================

The current that your grid must deliver follows from the power of the same workload run.

=================================================  ==================
Figure                                             Value
=================================================  ==================
power over the workload run (typical corner)       40.09 mW
=================================================  ==================


Clocks
======

=========  =========  ===========  ================================================
Clock      Period     Pin          Registers
=========  =========  ===========  ================================================
``clk``    8.333 ns   x = 621.12   everything except the AXI4-Lite front end
``aclk``   16.666 ns  x = 624.00   AXI4-Lite front end (scan chain 7)
=========  =========  ===========  ================================================

``aclk`` is ``clk`` divided by two upstream of the block, and every rising edge of ``aclk`` must
coincide with a rising edge of ``clk``. The block times every path between the two as a single
``clk`` cycle and has no synchronizer between them. The constraints allow the ``aclk`` pin to arrive
up to 0.5 ns before or after the ``clk`` pin, and they add that skew to the uncertainty of every path
between the clocks. Such a path therefore sees 0.75 ns for setup and 0.55 ns for hold, against
0.25 ns and 0.05 ns within one clock. You must keep the two pins within 0.5 ns of each other at every
corner. Inside the block the two trees are balanced to within 0.3 ns.

Insertion delay
---------------

The insertion delay of a clock is the mean arrival of its edge at the block's registers, measured
from its pin. The port budgets count from that mean arrival, not from the pin. To use the budgets as
written, align the block's registers (not its clock pins) with the registers of the neighbouring
blocks, which means that your clock reaches the block's pins earlier by the insertion delay.

=========  ==================  ==================
Clock      Slow corner         Fast corner
=========  ==================  ==================
``clk``    3.676 ns            1.473 ns
``aclk``   3.942 ns            1.636 ns
=========  ==================  ==================

Ports
-----

The timing of the block assumes that every input is driven by ``sg13g2_buf_4`` and that every output
drives 20 fF, with on-chip variation derates of 0.95 (early) and 1.05 (late). If your drivers are
weaker or your loads larger, time the ports with the Liberty models. The reset ports are bounded to
one ``clk`` period from the pin to the first synchronizer stage and have no hold check, so your reset
source needs no timing relation to either clock.

Slack of the final database
---------------------------

=======  ======  ==================  ==================
Mode     Corner  Worst setup slack   Worst hold slack
=======  ======  ==================  ==================
func     slow    +0.206 ns           +0.147 ns
func     fast    +1.961 ns           +0.021 ns
shift    slow    +12.186 ns          +0.147 ns
shift    fast    +17.041 ns          +0.021 ns
=======  ======  ==================  ==================


Resets
======

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are asynchronous and
active low. Each port is sampled on its own clock by ``kf_reset_sync``, for assertion as well as for
release. The ``clk`` logic enters reset at the fourth ``clk`` edge after ``rst_n`` falls and leaves
it at the fourth edge after ``rst_n`` rises, and the ``aclk`` logic does so at the third ``aclk``
edge. The SRAM enables are cleared one cycle earlier, so that an SRAM access already issued
completes. The AXI4-Lite front end starts no transfer from one cycle before that, so no handshake
completes after the ``clk`` logic has entered reset. Because assertion is synchronized, a reset never reaches the
logic while its clock is stopped.

- Hold each reset port low for at least four cycles of its own clock with that clock running.
- At power-up assert both resets with both clocks running.
- Keep ``scan_mode`` at 0 in operation, because with ``scan_mode`` at 1 the ports bypass the
  synchronizers and drive the flops' reset pins directly.

The two domains can be reset one at a time. The outcomes at the ports are given in full in the
interface specification (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Reset
     - What it does
     - First AXI4-Lite access after it
   * - ``rst_n`` alone
     - The estimator stops at once and the control registers return to their reset values
       (``CONTROL.run`` = 0, ``HOLD`` = 0xFF, ``UPDATE_COUNT`` and ``ROUND_COUNT`` = 0).
       ``rf_drive_valid``, ``rc_valid`` and ``m_axis_tvalid`` go low and the data outputs go to 0.
       The sample table and the detuning FIFO are emptied, and a dump in progress ends without
       ``m_axis_tlast``. The SRAM contents are kept and the history ring is frozen. An AXI4-Lite
       transfer accepted before the reset takes hold ends with SLVERR and read data 0,
       unless its response was already on its way, and a write that ends with SLVERR may or may not
       have taken effect. A cavity's covariance can be left
       torn, so software must reload offsets 0 to 13 of each cavity before it clears that cavity's
       hold bit.
     - Held off with ready low until the front end sees the ``clk`` side out of reset, 1 to 2
       ``aclk`` cycles after the ``clk`` logic leaves reset. It is then served normally with OKAY.
   * - ``aresetn`` alone
     - Only the AXI4-Lite front end is reset. ``AWREADY``, ``WREADY``, ``ARREADY``, ``BVALID`` and
       ``RVALID`` go low. A transfer in flight gets no response and may or may not take effect, and a
       memory access already passed to the estimator completes. The estimator runs on and the
       registers keep their values.
     - Held off with ready low for at least two ``aclk`` cycles after the front end leaves reset,
       and longer while a passed memory access completes (at most one slot, 168 ``clk`` cycles).
       It is then served normally.


Scan
====

Every flop of the block is a scan flop, stitched into eight chains. Chains 0 to 6 are on ``clk`` and
chain 7 on ``aclk``, so no chain crosses between the clocks. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``.

=====  ========  =====
Chain  Clock     Flops
=====  ========  =====
0      ``clk``   770
1      ``clk``   770
2      ``clk``   770
3      ``clk``   771
4      ``clk``   770
5      ``clk``   770
6      ``clk``   771
7      ``aclk``  99
total            5,491
=====  ========  =====

The lengths follow from the 5,392 ``clk`` and 99 ``aclk`` scan flops of the current netlist, which
the stitching splits by position into chains of equal length. The longest chain needs 771 shift
cycles, which take 30.84 us at 25 MHz.

Test protocol
-------------

- Set ``scan_mode`` to 1 for the whole test. It is a static strap, so change it only while both
  clocks are stopped.
- Hold ``rst_n`` and ``aresetn`` at 1. In ``scan_mode`` they act on the flops directly, and the shift
  constraints assume both at 1.
- Set ``scan_en`` to 1 to shift and to 0 to capture. ``scan_en`` also drives the test enable of every
  clock gate, so the gates are open while the chains shift.
- Run both clock ports at 25 MHz (40 ns) with aligned rising edges. In test mode ``aclk`` must
  therefore come at the ``clk`` frequency, not divided, and the 0.5 ns pin skew still applies.
- The constraints give every port, ``scan_en`` included, an external delay of 20 ns (50% of the
  tester period), counted from the mean clock arrival at the registers of its own clock.

Because the shift constraints time ``scan_en`` as a port instead of holding it, capture cycles at
25 MHz are covered by the same constraints. No at-speed capture is constrained. In operation
``scan_en`` and ``scan_mode`` must be 0, ``scan_in`` is then ignored, and each ``scan_out`` follows
the last flop of its chain and toggles with the functional logic.


SRAM test pins
==============

The five SRAMs are kit macros with a BIST port, which is tied off inside the wrappers
``kf_sram_256x64`` and ``kf_sram_512x64``. ``A_DLY`` is tied to 1, the delay setting that the kit
recommends. No BIST pin reaches the block's ports.

================  =============  =============  =======
Macro pin         Bits, 256x64   Bits, 512x64   Tied to
================  =============  =============  =======
``A_BIST_CLK``    1              1              0
``A_BIST_EN``     1              1              0
``A_BIST_MEN``    1              1              0
``A_BIST_WEN``    1              1              0
``A_BIST_REN``    1              1              0
``A_BIST_ADDR``   8              9              0
``A_BIST_DIN``    64             64             0
``A_BIST_BM``     64             64             0
``A_DLY``         1              1              1
================  =============  =============  =======

======================================  ===================================
Instance (macro inside is ``u_macro``)  Macro
======================================  ===================================
``u_state_memory.u_sram``               RM_IHPSG13_1P_256x64_c2_bm_bist
``u_gain_memory.u_sram_i``              RM_IHPSG13_1P_512x64_c2_bm_bist
``u_gain_memory.u_sram_q``              RM_IHPSG13_1P_512x64_c2_bm_bist
``u_history.u_sram[0]``                 RM_IHPSG13_1P_256x64_c2_bm_bist
``u_history.u_sram[1]``                 RM_IHPSG13_1P_256x64_c2_bm_bist
======================================  ===================================

The state and gain memories can be written and read through the AXI4-Lite memory windows. The
history memories are written only by the estimator and read through the dump stream.


Views
=====

``make views`` writes the hand-off views into ``build/views`` from the final database, and
``make check-views`` compares each Liberty model with the block's flat timing.

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 42

   * - View
     - File
     - Size
     - Contents
   * - GDS
     - ``kenmare_kf.gds``
     - 69.0 MB
     - the routed block with the kit's standard cell and SRAM layouts merged in, without seal ring
       or metal fill
   * - LEF abstract
     - ``kenmare_kf.lef``
     - 83 kB
     - outline, pins on their edges and layers with the gate and diffusion areas behind each pin,
       obstructions on Metal1 to Metal5, the TopMetal1 supply pins, nothing on TopMetal2
   * - netlist
     - ``kenmare_kf.v``
     - 7.3 MB
     - the final netlist without fill and well taps (the antenna diodes stay in, since the SPEF
       names their pins)
   * - Liberty
     - ``kenmare_kf_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 292 kB each
     - timing models of the final database, each written with only its own corner loaded
   * - SPEF
     - ``kenmare_kf_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 62 MB each
     - parasitics of the final database
   * - SDC
     - ``kenmare_kf.func.CORNER.sdc``, ``kenmare_kf.shift.CORNER.sdc``
     - 21 kB each
     - the block's constraints for each mode and corner, with every port budget resolved to a number


The sizes are those of run P17's views (built from commit bfc2175, the flow of release 1.0), on
which ``make check-views`` passed: every model within 20 ps of flat timing in 66 comparisons.

======  ================  ================  ===================
Corner  Standard cells    SRAMs             SPEF capacitance
======  ================  ================  ===================
slow    1.08 V, 125 C     1.08 V, 125 C     nominal x 1.12
typ     1.20 V, 25 C      1.20 V, 25 C      nominal
fast    1.32 V, -40 C     1.32 V, -55 C     nominal x 0.88
======  ================  ================  ===================

The parasitics come from one extraction with nominal rules. The SPEF files differ only in their
capacitance unit, and the resistances are the same in all three.

Each Liberty model is written with only its own corner loaded, from the functional constraints
without input drivers, because the chip times its own drivers. The input margins are recomputed with
the constraints' timing derates, which the model writer leaves out. The functional constraints hold
``scan_en`` and ``scan_mode`` at 0, so the models describe the functional mode only.
``make check-views`` reads each model with its func SDC into OpenSTA as a one-instance top and fails
if the worst slack of any port group differs from the block's flat timing of the same corner by more
than 20 ps.

The port budgets of the specification count from the mean clock arrival at the block's registers,
which differs between corners, so each SDC view is written for one mode and one corner. Each is
plain SDC that reads on its own, with the budgets as numbers for that corner's arrivals.

What was not checked
====================

- No chip-level timing was run with these views. The Liberty models were compared with the block's
  own flat timing by port group (``make check-views``), and the shift mode is timed only with the
  block's own constraints.
- DRC and LVS cover the block alone. The GDS holds no seal ring and no metal fill, so the
  density rules can only be checked once the chip's fill is in.
- The antenna check covers the block's own wires and ends each net at its pin. A chip wire that
  reaches an input pin adds to the gates behind that pin, so your antenna check must include it.
  The LEF abstract gives each pin the gate and diffusion areas on its net, but not the block's own
  metal area on it.
- The static drop is computed for the block alone, fed at the crossings listed under Power, at the
  power of one workload run. The block's checks include no dynamic drop and no electromigration
  analysis.
- Scan shift was checked by a zero-delay simulation of the netlist that shifts a pattern through
  every chain. No test patterns were generated and no fault coverage was measured. The chain order
  is written into the stitching report of the layout build and is not one of the views.
- The chain lengths were derived from the scan flops of the current floorplan database and the
  stitching rule. The stitched database of the final run was not read for these notes.
- The SRAM arrays have no test access beyond the AXI4-Lite memory windows and the history dump.
