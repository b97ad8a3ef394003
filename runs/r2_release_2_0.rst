Run R2: release 2.0, the closing run of the 130 MHz grade
=========================================================

Run R2 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 8c78ad2, with the
locked files copied in (``signoff lock``: LOCK PASS) and an empty build folder, run whole under
make and not changed during the run. It started at 10:53 UTC and ended at 14:25 UTC with exit
status 0 after 212 minutes. It built release 2.0 once, from the RTL to GDS, signed the one final
database off at both grades side by side, wrote the hand-off views and ran every own check:

::

   SIGNOFF PASS kenmare_kf_130: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS kenmare_kf: 30 passed; not applicable: frozen, rebuilt, levels, record

Two earlier starts of the same command were stopped at the clock tree stage, on commits d05f6ef
and b3678d6, when checks on trial T4's final database showed that the run would fail at its end
(the cell classes and the SRAM clock check, ``runs/t_grade_trials.rst``). Each fix was committed
and the run started again from an empty folder.

Stages
------

The flow's own lines, slow / fast corner, with the grade's constraints (7.692 ns):

::

   synthesis: 36,618 cells, 6,268 flops, 608,579 um2
   layout: core 1756.80 x 1236.06 um, die 1797.12 x 1281.42 um (ratio 1.4024, 2302866 um2), utilization 54.7%
   layout: ties shared: 4475 tie-high cells replaced by 896, 892 tie-low by 190
   layout: worst setup slack -0.597 ns, TNS -15.52 ns                                   (placement)
   layout: 11 delay cells at the clock roots
   layout: 114 sink buffers clock the lanes' product and result registers late
   layout: aclk after clk by 0.118/0.089 ns (slow/fast)
   layout: aclk after clk by -0.012/0.026 ns (slow/fast)
   layout: setup slack -0.533 ns, hold slack 0.016 ns                                   (clock tree)
   layout: global route: 36.97% of the derated capacity, overflow 0, 4946306 um of wire
   layout: global route, final setup: WNS -0.776 / 1.691 ns, TNS -26.08 / 0.00 ns (slow / fast), 88 failing endpoints
   layout: detailed route: 0 violations after iteration 4, 3896326 um of wire, 403664 vias
   layout: routed setup: WNS -0.093 / 1.731 ns, TNS -0.95 / 0.00 ns (slow / fast), 15 failing endpoints
   layout: routed hold: WNS -0.035 / -0.089 ns, TNS -0.03 / -1.31 ns (slow / fast), 46 failing endpoints
   layout: 334 cells added, moved or resized, 800 nets touched, 510 wires destroyed      (4_2_eco)
   layout: routed setup: WNS -0.416 / 1.734 ns, TNS -9.29 / 0.00 ns (slow / fast), 32 failing endpoints
   layout: 31 cells added, moved or resized, 87 nets touched, 63 wires destroyed        (4_3_eco)
   layout: routed setup: WNS -0.107 / 1.734 ns, TNS -1.08 / 0.00 ns (slow / fast), 15 failing endpoints
   layout: after the repair on the extraction setup: WNS 0.154 / 1.734 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: extracted setup: WNS 0.153 / 1.734 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints   (finish)
   layout: extracted hold: WNS 0.189 / 0.027 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: 46467 cells, 832073 um2 of cells

Every detailed route, of the whole block and of each ECO round's touched nets, ended with 0
violations and no antenna violation (39 and 3 nets repaired after the first route). The second
ECO round read a worse routed setup (-0.416 ns) than the first round's estimate, because its
rerouted nets came out longer than their estimate; the third round's repair on the extraction
closed it. The finish stage counts 2 slew, capacitance or fanout violations with the flow's
limits; sign-off's electrical check passed 19 of 19 items on the same database.

The clock tree of R2 came out longer than T4's: the register tree before its root delays was
3.139 / 1.324 ns against T4's 2.707 / 1.155 ns, so the register clock is 0.6 ns later at the slow
corner (4.163 ns against 3.547 ns in the stage's estimate). The global route's worst slack was
therefore -0.776 ns (T4: -0.420 ns), and the ECO rounds closed it.

Sign-off
--------

Slack at sign-off in ns, one final database, ``func`` and ``shift``, slow / typical / fast:

.. list-table::
   :header-rows: 1

   * - Check, mode
     - ``kenmare_kf_130`` (7.692 ns)
     - ``kenmare_kf`` (8.333 ns)
     - Release 1.1 (8.333 ns, run P19)
   * - setup, func
     - +0.153 / +1.312 / +1.704
     - +0.602 / +1.553 / +1.945
     - +0.057 / +1.578 / +1.960
   * - setup, shift
     - +12.534 / +15.509 / +17.119
     - +12.534 / +15.509 / +17.119
     - +12.120 / +15.232 / +17.020
   * - hold, func and shift
     - +0.189 / +0.114 / +0.027
     - +0.189 / +0.114 / +0.027
     - +0.117 / +0.058 / +0.012

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``kenmare_kf_130``
     - ``kenmare_kf``
   * - power at the workload
     - 51.72 mW (clock 15.14 mW)
     - 47.74 mW (clock 13.97 mW)
   * - static IR drop
     - 0.221% (2.653 mV)
     - 0.204% (2.449 mV)
   * - DRC, LVS, antenna, routing
     - 0 violations; LVS and antenna pass
     - 0 violations; LVS and antenna pass
   * - placed cells, cell area
     - 46,467, 832,073 um2 (utilization 65.0%)
     - same database
   * - wire, vias
     - 3.93 m, 407,803
     - same database
   * - clock arrival ``clk`` / ``aclk`` (slow, fast)
     - 3.916 / 4.005 ns, 1.569 / 1.644 ns
     - same tree
   * - clock slew, port skew (slow)
     - 119.1 ps; ``func`` port skew 0.214 ns (``clk``), 0.010 ns (``aclk``)
     - same tree
   * - update, round (bench)
     - 168 and 1,344 cycles
     - 168 and 1,344 cycles
   * - mutants (survivors)
     - 2 of 2 (9 and 102, as before)
     - 2 of 2

Clock slew is 119.1 ps (limit 150 ps). Port skew in ``func`` is 0.214 ns for ``clk`` and 0.010 ns
for ``aclk`` at the slow corner (limit 0.5 ns, 451 and 95 port registers); in ``shift``, where every
register is a port register, it is 0.496 ns (limit 1.2 ns).

The project's own checks after the two sign-offs all passed: SRAM input registers (292, none with
an asynchronous reset), register copies (800, 20, 32, 64 and 10 flops), floorplan and channels
(54.0% at the floorplan, 782 bus cells in their channels), the four-state reset simulation, scan
shift through 8 chains (6,268 flops), the SRAM clock check on the clock tree and on the final
database, both register file reports, ``make check-views`` (66 comparisons within 20 ps), the cell
classes and the layout picture (``runs/layout_2_0.png``). The LEF's pins are release 1.0's: every
``PIN`` block equals run P19's LEF except its ``ANTENNAGATEAREA`` lines, and the obstructions of
five layers end at x = 1,780.945 um instead of 1,782.865 um. The SRAM clock check on the final
database with sign-off's extraction:

::

   sram_clock_check: slow SRAM lead 2.070 ns, at least 1.10 ns needed
   sram_clock_check: slow aclk minus clk 0.088 ns, at most 0.30 ns allowed
   sram_clock_check: fast SRAM lead 0.843 ns, at least 0.60 ns needed
   sram_clock_check: fast aclk minus clk 0.075 ns, at most 0.30 ns allowed

On the clock tree database, with the placement estimate, it read a lead of 2.106 ns and ``aclk``
0.146 ns after ``clk`` at the slow corner.

The register file reports are ``runs/register_file_2_0.rst`` (130 MHz, worst port +0.208 ns) and
``runs/register_file_2_0_120.rst`` (120 MHz, worst port +0.849 ns). They name the repository as
"8c78ad2 with local changes": the run's ``--record`` had written ``runs/signoff.csv`` before the
reports were made.

Failing path classes before and after
-------------------------------------

Setup endpoints at 130 MHz at the slow corner, by the classes of run G1 (count under the limit,
worst slack in ns). Before is run G1 on release 1.1 (failing endpoints, limit 0). After is
``scripts/grade_paths.tcl`` on R2's final database with sign-off's slow extraction and
``constraints/kenmare_kf_130.func.sdc`` (``SLACK_LIMIT=3.0``, so the count is the endpoints under
+3.0 ns, none failing).

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 130 MHz (run G1), failing
     - Release 2.0 (run R2), under +3.0 ns
   * - register file read ports
     - 46, -0.430
     - 47, +0.626
   * - register file write ports
     - 204, -0.440
     - 987, +0.289
   * - write-through bypass
     - 25, -0.364
     - 449, +0.208
   * - drive converter
     - 30, -0.584
     - 42, +0.297
   * - SRAM reads
     - 0, +1.909
     - 128, +2.194
   * - SRAM writes
     - 0, +1.722
     - 42, +1.366
   * - port interfaces
     - 0, +0.276
     - 384, +0.241
   * - lanes
     - 60, -0.382
     - 470, +0.153
   * - reciprocal
     - 6, -0.100
     - 214, +0.389
   * - sequencer and control
     - 70, -0.414
     - 1,198, +0.202
   * - other
     - 0, +0.449
     - 31, +1.019
   * - all
     - 441, -0.584
     - 3,992, +0.153

The worst port path is ``rc_ready`` into ``rc_cavity[2]`` at +0.241 ns (run G1: +0.276 ns). The SRAM
writes lost 0.36 ns against release 1.1 because the register clock is later; the reads gained
0.29 ns for the same reason.

Hold at the west edge
---------------------

Release 1.1's worst hold endpoint was ``rf_probe_q[17]`` into ``u_sample_port.capture_sample[35]``
at +0.012 ns (fast corner). Release 2.0's flow SDC takes the inputs' minimum delay 0.1 ns early.
An OpenSTA session on R2's final database with sign-off's fast extraction and the grade's
``func`` SDC (``report_checks -path_delay min -from [get_ports rf_*]``, not committed) gives the
sample port's capture registers +0.19 ns as their worst (``capture_sample[66]``, ``[42]``,
``[10]``, ``capture_cavity[1]``, ``[2]``). The block's worst hold, +0.027 ns, is now inside the
control registers (``access_register[9]``) and on a scan input of the resonance port. The 120 MHz
SDC's input delays were not read this way.

Cell classes
------------

``make cell-classes`` on the final databases of release 1.1 (run P19) and release 2.0 (run R2):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1: cells, um2
     - Release 2.0: cells, um2
   * - synthesized
     - 33,123, 634,710
     - 34,437, 686,028
   * - clock tree
     - 2,305, 43,742
     - 2,682, 50,351
   * - hold
     - 1,028, 17,164
     - 888, 14,878
   * - repair
     - 7,500, 74,018
     - 6,685, 65,990
   * - ports
     - 352, 5,118
     - 352, 5,109
   * - ties
     - 2,006, 14,559
     - 1,086, 7,882
   * - antenna
     - 286, 1,557
     - 337, 1,834
   * - all placed cells (no fill)
     - 46,600, 790,868
     - 46,467, 832,073

``make repair-nets`` sorts the repair buffers by the root of the net they distribute:

.. list-table::
   :header-rows: 1

   * - Root
     - Release 1.1 (run P19)
     - Release 2.0 (run R2)
   * - scan enable
     - 980
     - 1,124
   * - resets
     - 337
     - 361
   * - register file selects
     - 2,159 (1,002 of them on ``read_select``)
     - 1,085 (none on ``read_select``; 389 on ``load_write_select``, 211 on ``lane_result_write_select``)
   * - clock gate enables
     - 5
     - 5
   * - other
     - 3,844
     - 4,110
   * - release 1.1's ECO logic (``eco_*``)
     - 175
     - 0

The register copies halved the repair buffers on the select nets. The scan enable and reset
trees are still built by the resizer; they grew with the flop count and are not designed trees.

Not checked
-----------

- Detailed routing was not run twice, so its repeatability on release 2.0 is not shown.
- The hold figures at the west edge were read at 130 MHz only, with a script that is not
  committed.
- The ``--release`` runs of both configurations (SIGNOFF PASS, 31 checks each) are in
  ``runs/release_2_0.rst``.
