Runs E1, P18 and P19: release 1.1, drive saturation as a functional ECO
========================================================================

Release 1.1 adds the drive saturation bits of ``STATUS`` (interface specification, Registers) as
an all-layer ECO on release 1.0's final database. Release 1.0 has no spare cells, so every layer
of the patch is new: cells, wires and vias.

- Run E1 tried the ECO on run P17's release database in the working build folder, and its
  sign-off (``--record``, then ``--release``) set the figures of ``runs/signoff.csv``.
- Run P18 was ``make signoff SIGNOFF_FLAGS=--record`` on a clone, with release 1.0's stages up to
  the detailed route taken from run P17 by their content stamps. Its release ``5_final.odb`` was
  byte-identical to run P17's, release 1.0's sign-off read SIGNOFF PASS with 30 checks passed and
  its own checks passed, and its ECO databases were byte-identical to run E1's. The machine was
  shut down while its ECO sign-off ran (at the IR drop check, every check passed until then), so
  it has no verdict for release 1.1; its build folder is gone.
- Run P19 is the closing run: ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone at commit
  98aa9e3 with the locked files beside it and an empty build folder, run whole under make and not
  changed during the run. It ended at 02:16 UTC with exit status 0 after 397
  minutes: SIGNOFF PASS for both configurations, and every own check passed on both final
  databases (see Run P19).

The patch
---------

``eco/1_drive_saturation_rtl.patch`` changes four RTL files (46 lines in, 4 out). The model and
testbench patches add the flag to the reference model and the test ``+test=saturation``.
Synthesis of the patched RTL gives 36,035 cells against the release's 35,852 (5,502 flops against
5,491). ``scripts/eco_cones.py`` found 1,955 register, macro and output cones that differ in
structure, of which 41 pins on 19 cells differ in function on its 8,192 random patterns: the
eleven new flops and the ``D`` pins of ``response_read_data[16..23]``.

.. list-table::
   :header-rows: 1

   * - Item (``build/eco/patch.rpt``)
     - Count
   * - cells copied from the patched netlist
     - 188
   * - flops added (as ``sg13g2_sdfrbpq_1``, each stitched into a chain)
     - 11
   * - release pins reconnected
     - 8
   * - nets of the release reused by their structure
     - 141
   * - release cells swept (the old read data cones, ``fanout9288``, 17 ``wire*`` buffers and one
       antenna diode)
     - 67

The patch stage (``flow/eco_function.tcl``, ``6_1_patch``) on release 1.0's ``5_final.odb``::

   layout: patch: 188 cells copied, 11 flops added, 8 pins reconnected, 67 cells to sweep
   layout: 67 cells swept, 66 nets left without pins removed
   layout: 199 new cells placed, 46375 cells locked for the legalizer
   layout: 382 nets touched, 183 wires destroyed
   layout: detailed route: 0 violations after the last iteration, 4077977 um of wire, 410866 vias
   layout: antenna repair round 1: 1 nets
   layout: detailed route: 0 violations after the last iteration, 4077161 um of wire, 411181 vias
   layout: no antenna violations

The eight sticky bits went onto clock leaf ``clknet_leaf_338_clk_regs`` and its neighbours and
into the chain ahead of ``u_sequencer.round_timer[14]`` and ``host_word[0]``, the sample port's
three flops ahead of ``capture_sample[52]``, ``rf_drive_i[8]`` and ``rf_drive_i[4]``. The first
repair round (``6_2_eco``, the resizer's) read routed setup +0.021 ns and 12 slew, capacitance and
fanout misses on the patch's new nets, resized or buffered 27 cells and routed 56 nets again; the
second (``6_3_eco``) found nothing failing and passed the database through. The finish read
+0.057 ns setup and +0.037 ns hold (fast corner) on its extraction, with no electrical miss.
Run P18's ``6_1_patch.odb`` was byte-identical to run E1's. Run P19 printed the same lines, and
its stages the same figures, but its databases are not byte-identical to run E1's (see Run P19).

Size against the goals
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, frozen)
     - Runs E1 and P19
     - Goal
   * - cells added
     - 224
     - at most 260
   * - cells removed
     - 66
     - at most 67
   * - cells resized
     - 2
     - at most 10
   * - cells moved
     - 2
     - at most 10
   * - nets rerouted
     - 907
     - at most 1,150

The goals were set from the patch's size after run E1 and before runs P18 and P19. Nets rerouted counts
the touched nets of both routes and the neighbours that the detailed router moved.

Timing before and after
-----------------------

Slack at sign-off, release 1.0 (runs P17 and P19) and release 1.1 (runs E1 and P19), in ns:

.. list-table::
   :header-rows: 1

   * - Check, mode
     - Corner
     - Release 1.0
     - Release 1.1
   * - setup, func
     - slow / typical / fast
     - +0.206 / +1.579 / +1.961
     - +0.057 / +1.578 / +1.960
   * - setup, shift
     - slow / typical / fast
     - +12.186 / +15.270 / +17.041
     - +12.120 / +15.232 / +17.020
   * - hold, func and shift
     - slow / typical / fast
     - +0.147 / +0.074 / +0.021
     - +0.117 / +0.058 / +0.012

Release 1.0's worst setup path runs from ``lane_result_destination[7]`` through write port 1 into
``u_register_file/entry[277]``. Release 1.1's runs through the patch's new cone, from
``u_sample_port.operand_value[24]`` (behind the operand clock gate) through the release's shifter
muxes into the copied saturation logic and ``drive_hold_saturated_i``::

     0.4575    4.2380 ^ u_sample_port.operand_value[24]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     0.4884    4.7264 ^ fanout13829/X (sg13g2_buf_1)
     0.4829    5.2093 ^ fanout7708/X (sg13g2_buf_1)
     0.3049    6.1376 ^ _29422_/X (sg13g2_mux4_1)
     0.3215    6.4591 ^ _29477_/X (sg13g2_mux2_1)
     0.2311    6.6902 ^ eco_cell_134/X (sg13g2_mux2_1)
     ...
     0.2986    8.6240 v eco_cell_175/Y (sg13g2_nand2_1)
                                    +0.057   slack (MET)

The flag is taken from the carry of the rounding incrementer, the deepest part of the converter.
The design review (case 30) gives an equal form on the operand bits alone, which is the first
change for a later ECO. The worst hold path is the same in both releases (``rf_probe_q[17]`` into
``u_sample_port.capture_sample[35]``), 9 ps closer at the fast corner. That register sits on
``clknet_leaf_1_clk_regs``, and ``drive_saturated`` joined the neighbouring leaf
``clknet_leaf_2_clk_regs``. Whether the added load on their common branch delays the capture clock
was not traced.

Run P19
-------

``make signoff SIGNOFF_FLAGS=--record`` on a clone of the repository at commit 98aa9e3, with the
locked files copied in beside it and ``build/`` a link to an empty folder, started at 19:38 UTC on
15 cores and run whole under make, its checkout not changed during the run. It ended at 02:16 UTC, exit status 0, after 397 minutes.

Each stage's database was written at (UTC, minutes since the one before):

.. list-table::
   :header-rows: 1

   * - Stage
     - Written
     - Minutes
   * - synthesis, floorplan, pins, macros, scan
     - 19:40
     - 2
   * - placement (``2_place``)
     - 19:47
     - 6
   * - clock tree (``3_cts``)
     - 19:55
     - 8
   * - global route (``4_1_global_route``)
     - 20:10
     - 14
   * - detailed route and antenna repair (``4_route``)
     - 22:24
     - 134
   * - release ECO rounds ``4_2_eco``, ``4_3_eco``, ``4_4_eco``
     - 23:00, 23:20, 23:33
     - 35, 20, 12
   * - release finish (``5_final``)
     - 23:34
     - 1
   * - patched tree, synthesis of the patched RTL, cone copy (``patch.tcl``)
     - 23:38
     - 4
   * - patch (``6_1_patch``)
     - 00:00
     - 22
   * - ECO rounds ``6_2_eco`` and ``6_3_eco`` (passed through), ECO finish
     - 00:13, 00:16
     - 12, 3
   * - release 1.0 sign-off run, own checks, views and view check, cell classes, picture
     - 01:17
     - 61
   * - release 1.1 sign-off run, own checks, views and view check, cell classes, picture
     - 02:16
     - 59

The release's stages printed the figures of run P17: +0.118 ns placed, -1.287 ns at global route
with no overflow, router violations of 26,905, 9,704, 8,856, 500 and 145 after iterations 0 to 4
and 0 after iteration 42, 30 antenna nets in the first round, -1.478 ns routed, -0.590 and
-0.004 ns after the two resizer rounds, and 4,046,449 um of wire with 408,392 vias after the last
round. Run P17's record gives iteration 37 for the router's last; the run's log is no longer
there to read again. The ECO's stages printed run E1's lines, quoted above.

The databases are not byte-identical to those of the earlier runs: the md5 sum of run P19's
release ``5_final.odb`` (74bb0a99...) is not that of run P17's (c2e2392b...), which run P18
matched, and neither its ECO ``6_1_patch.odb`` (ccc2e4ef...) nor its ECO ``5_final.odb``
(4d82a5c4...) has the sum read from run E1's (980deab0...). The
cause was not found; the folders of runs P17, P18 and E1 are gone. Every figure that the stages
print and that sign-off records is the same.

Sign-off of release 1.0, ``signoff/kenmare_kf.toml``: **SIGNOFF PASS**, 30 checks passed; not
applicable: frozen, rebuilt and levels, and record (``--record`` wrote the 17 figures, and
``runs/signoff.csv`` came out unchanged, so they equal run P17's). Setup +0.206 ns (slow, ``func``),
hold +0.021 ns (fast), 46,442 cells, 788,778 um2, 40.095 mW. The own checks on its final database
passed::

   PASS: 292 SRAM input registers, none with an asynchronous reset
   check_floorplan: PASS
   reset_four_state: PASS no control output unknown in 588 cycles from reset through an idle and a running estimator
   scan_shift: PASS 8 chains, 5491 flops shifted on build/layout/5_final.odb
   sram_clock_check: PASS SRAM lead and clock balance met at both corners on build/layout/3_cts.odb
   sram_clock_check: PASS SRAM lead and clock balance met at both corners on build/layout/5_final.odb
   register_file_report: PASS report of 8 ports written to build/checks/register_file/register_file.rst (worst port slack 0.206 ns)
   check_views: PASS: every model within 20 ps of flat timing in 66 comparisons

The cell classes (``make cell-classes``) gave the table of the design plan (Units), growth
216,211 um2 (37.8%) and 10,590 cells over synthesis. ``runs/register_file.rst`` and
``runs/layout.png`` are this run's.

Sign-off of release 1.1, ``signoff/kenmare_kf-saturation.toml``: **SIGNOFF PASS**, 30 checks
passed; not applicable: rebuilt, levels, faults, and record (``--record`` wrote 17 figures, and
``runs/signoff.csv`` came out unchanged, so they equal run E1's). Frozen against release 1.0 and
goals as in the table above; setup +0.057 ns (slow, ``func``), hold +0.012 ns (fast), DRC clean
(862 rules), LVS 124,772 instances, 46,807 nets and 364 ports, antenna 0 nets. The own checks on
its final database passed::

   PASS: 292 SRAM input registers, none with an asynchronous reset
   check_floorplan: PASS
   reset_four_state: PASS no control output unknown in 588 cycles from reset through an idle and a running estimator
   scan_shift: PASS 8 chains, 5502 flops shifted on build/eco/layout/5_final.odb
   sram_clock_check: PASS SRAM lead and clock balance met at both corners on build/layout/3_cts.odb
   sram_clock_check: PASS SRAM lead and clock balance met at both corners on build/eco/layout/5_final.odb
   register_file_report: PASS report of 8 ports written to build/eco/checks/register_file.rst (worst port slack 0.201 ns)
   check_views: PASS: every model within 20 ps of flat timing in 66 comparisons

The cell classes gave 46,600 cells and 790,868 um2 with 7,500 repair cells (the patch's copied
cells among them), growth 215,923 um2 (37.6%) over the patched synthesis, and the picture
highlighted the 199 new instances.

``runs/register_file_1_1.rst`` and ``runs/layout_1_1.png`` are this run's. ``make eco-views``
wrote release 1.1's views into ``build/eco/views``: GDS 69.5 MB, LEF 83 kB (byte-identical to
release 1.0's), netlist 7.3 MB, Liberty 292 kB and SPEF 62 MB at each corner, and SDC of 21 kB
for each mode and corner.

The release run of release 1.1 (``runs/release_1_1.rst``) ran on this run's ECO database.

Round logs of release 1.0
-------------------------

Two lines of release 1.0's ECO rounds could not be trusted, and release 1.1 corrects them (commit
b775e41). The release rounds were rebuilt with the correction in runs P18 and P19.

- ``MISS: incremental global route overflows`` in every round. The global router writes its
  congestion report from the markers that the database holds and replaces them only when its own
  route overflows. Round 4_2_eco overflowed on two tiles (``_19561_`` and ``_16831_``, capacity 0,
  usage 1), and rounds 4_3_eco and 4_4_eco wrote those two markers out again without any overflow
  of their own (no GRT-0115). The check now reads the report only after GRT-0115, fails where
  overflow is not allowed, and fails the stage when the detailed router leaves violations after
  taking the overflow. Runs P18 and P19 log the two tiles as handed on in round 4_2_eco, and no overflow in
  the later rounds ("no overflow (the report held an earlier route's markers and was removed)").
- ``after the repair, estimated hold: WNS -0.255 / -0.435 ns ... 507 failing endpoints`` in round
  4_3_eco. The figure was read after the global route of the touched nets, which leaves every
  other net without wire parasitics (``clknet_leaf_153_clk_regs`` 25.1 fF to 0, ``fanout11007``
  105 fF to 10 fF), so the data of the clk to aclk paths arrived 0.9 ns early. It is now read
  before the route, with the extraction read again and only the touched nets estimated: +0.164 /
  +0.024 ns on 0 endpoints in round 4_3_eco, against +0.164 / +0.035 ns on the next round's
  extraction. A rebuild of round 4_3_eco with the change gave a database byte-identical to run
  P17's.

What failed or went unchecked
-----------------------------

- In run E1, the ECO's own checks were first started with ``-o`` on the command line only. A lower
  make takes no ``-o`` from its caller, so the SRAM clock check's make judged the ECO's stages with
  the ECO's folders, took the ECO's synthesis for the release's, and began to lay out an empty
  patch in the working build folder before it was stopped. Commit eecfc14 hands the options down
  (``MAKE_OLD``) and names the release netlist by its path. Run P18's checkout was fast-forwarded
  to that commit while its ECO stages ran, before either sign-off step; no input of a build stage
  changed.
- The four-state reset check read its sources relative to the design description's folder, which
  failed on the patched copy; it now reads them from the project's root.
- The cell classes check counts the patch's copied cells (``eco_cell_*``) as repair, since the
  release's ECO buffers share the ``eco_`` prefix.
- The random-pattern judgement of changed cones is not a proof (design review, case 24). Sign-off's
  equivalence check proved all 5,502 registers of the ECO's database against the patched netlist.
