Run R4: release 2.1, the closing run of the power recovery and the spare cells
==============================================================================

Run R4 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 40532a8, with the
locked files copied in (``signoff lock``: LOCK PASS) and an empty build folder, run whole under
make and not changed during the run. It started at 22:10 UTC and ended at 02:42 UTC with exit
status 2 after 272 minutes. It built release 2.1 once, from the RTL to GDS, signed the one final
database off at both grades side by side, wrote the hand-off views and ran every own check. Both
sign-offs passed, goals included, and every own check passed but ``make cell-classes``, whose
failure is the check's own (below), so make's status was 2:

::

   SIGNOFF PASS kenmare_kf_130: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS kenmare_kf: 30 passed; not applicable: frozen, rebuilt, levels, record
   cell_classes: FAIL 8 added cells match no class

Run R3, the same command on a clean clone of commit e76ebf7 (the flow of trial S6), was started
at 21:32 UTC and stopped at 23:19 UTC in its detailed route (41 violations left in its later
iterations), when run R4's clock tree showed 454 hold cells against R3's 739 and its global
route 824,714 um2 of cells against trial S6's 829,477 um2 (R3's global route read the same
timing and wire as S6's). Had R3 added the 5,802 um2 that run R2 added after global route, it
would have ended at about 835,300 um2, over the goal. R3's placement and clock tree databases
were byte-identical to trial S6's. The two runs shared the machine until R3 was stopped, and a CI
run of ``make test`` at the lowest priority also ran from 22:11 to 22:33, so R4's times up to
23:19 are not an idle machine's.

Stages
------

The flow's own lines, slow / fast corner, with the 130 MHz constraints (7.692 ns):

::

   synthesis: 36,707 cells, 6,303 flops, 104 clock gates, 612,118 um2
   layout: core 1756.80 x 1236.06 um, die 1797.12 x 1281.42 um (ratio 1.4024, 2302866 um2), utilization 54.9%
   layout: spare cells: 640 in 64 groups, 8941 um2                                         (global placement)
   layout: chain 0 on clk: 895 flops, 22211 um between flops, 202 hops between clock groups (stitching;
           chains 0 to 7: 137,476 um and 1,032 hops between clock groups)
   layout: ties shared: 4472 tie-high cells replaced by 654, 892 tie-low by 154
   layout: scan_enable_tree: 6471 SCE pins of net5527, 937 buffers in 5 levels
   layout: reset_clk_tree: 1922 RESET_B pins of _06610_, 293 buffers in 4 levels
   layout: reset_aclk_tree: 42 RESET_B pins of _08334_, 7 buffers in 2 levels
   layout: 201 spare cells put back at their sites
   layout: worst setup slack -0.057 ns, TNS -0.06 ns                                     (placement)
   layout: 42369 cells, 761794 um2 of cells, 579746 um2 of SRAM, utilization 61.8%
   layout: 1098 tree buffers that drive only registers set to sg13g2_buf_4
   layout: 78 sink buffers clock the lanes' product and result registers late
   layout: setup slack -0.453 ns, hold slack 0.042 ns                                   (clock tree)
   layout: global route: 37.83% of the derated capacity, overflow 0, 5021719 um of wire
   layout: global route, final setup: WNS -0.165 / 1.635 ns, TNS -3.70 / 0.00 ns (slow / fast), 47 failing endpoints
   layout: global route, final hold: WNS 0.023 / -0.024 ns, TNS 0.00 / -0.02 ns (slow / fast), 1 failing endpoints
   layout: detailed route: 0 violations after iteration 5, 4017866 um of wire, 407754 vias
   layout: routed setup: WNS 0.008 / 1.686 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: routed hold: WNS 0.169 / -0.058 ns, TNS 0.00 / -0.36 ns (slow / fast), 10 failing endpoints
   layout: 216 cells added, moved or resized, 525 nets touched, 352 wires destroyed     (4_2_eco)
   layout: routed setup: WNS 0.217 / 1.681 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: routed hold: WNS 0.171 / 0.036 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: 3 slew, capacitance and fanout violations
   layout: 21 cells added, moved or resized, 42 nets touched, 21 wires destroyed        (4_3_eco)
   layout: routed setup: WNS -0.574 / 1.683 ns, TNS -2.78 / 0.00 ns (slow / fast), 7 failing endpoints
   layout: repair on the extraction: 0 buffers, 1 cells resized                         (4_4_eco)
   layout: extracted setup: WNS -0.574 / 1.683 ns, TNS -2.78 / 0.00 ns (slow / fast), 7 failing endpoints   (finish)
   layout: extracted hold: WNS 0.200 / 0.050 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: 0 slew, capacitance and fanout violations
   layout: 46315 cells, 829092 um2 of cells

The detailed route ended with 0 violations in its ninth iteration (a stubborn-tiles iteration):
28 Metal2 violations (26 spacing, 2 shorts) stood through two iterations at one spot of the register file
(x = 227.6 um, y = 1,117 to 1,121 um), between the non-default-rule clock net of entry 13's gate
and ``read_select[620]``. The flow's line reads "after iteration 5" because it counted only the
router's optimization iterations; the count is fixed at 6e060a6 (the database is not changed by
it). Every detailed route of the ECO rounds ended with 0 violations and no antenna violation.

The flow's own extracted setup, -0.574 ns on 7 endpoints, is on paths that sign-off does not
time. The seven failing endpoints are ``u_history.sram_address[1]`` to ``[7]``; the worst path,
read again with the flow's SDC on the second ECO round's extraction (an OpenSTA session on
``4_3_eco.odb``, not committed), starts at the ``scan_mode`` port and passes a hold delay cell
(``hold11295``, 0.64 ns) into the history memory's address logic. The flow's SDC leaves
``scan_en`` and ``scan_mode`` free of case analysis so that every stage also repairs the shift
paths, so ``scan_mode`` is timed as an input launched by ``clk`` with no external delay;
sign-off holds ``scan_mode`` at 0 in ``func`` and at 1 in ``shift`` (design plan, section Modes),
where this path carries no transition. The last
ECO round's repair on the extraction could not take it back (0 buffers kept, 1 cell resized), and
the finish stage reports it as it stands. This is a weakness of the flow's SDC: a static strap is
timed as a clocked input, and hold repair at the fast corner may add delay on it.

Sign-off
--------

Slack at sign-off in ns, one final database, ``func`` and ``shift``, slow / typical / fast
(``scripts/slack_table.py`` on both ``report.json`` files):

.. list-table::
   :header-rows: 1

   * - Check, mode
     - ``kenmare_kf_130`` (7.692 ns)
     - ``kenmare_kf`` (8.333 ns)
     - Release 2.0 at 130 / 120 MHz (run R2)
   * - setup, func
     - +0.185 / +1.254 / +1.666
     - +0.727 / +1.495 / +1.907
     - +0.153 / +1.312 / +1.704 and +0.602 / +1.553 / +1.945
   * - setup, shift
     - +13.815 / +16.197 / +17.444
     - +13.815 / +16.197 / +17.444
     - +12.534 / +15.509 / +17.119
   * - hold, func and shift
     - +0.200 / +0.108 / +0.050
     - +0.200 / +0.108 / +0.050
     - +0.189 / +0.114 / +0.027
   * - output hold, func and shift
     - +0.158 / +0.083 / +0.037
     - +0.158 / +0.083 / +0.037
     - +0.399 / +0.239 / +0.137
   * - output setup, func
     - +0.646 / +1.397 / +1.815
     - +0.887 / +1.638 / +2.056
     - +0.728 / +1.448 / +1.854 and +0.969 / +1.689 / +2.095
   * - recovery / removal, func
     - +3.381 / +4.996 / +5.891; +1.794 / +1.074 / +0.669
     - +4.022 / +5.637 / +6.532; same removal
     - +3.028 / +4.805 / +5.772; +1.583 / +0.864 / +0.495 (130 MHz)

The worst setup path at 130 MHz is ``u_history.u_transport_gate.enable`` into
``u_history.sram_address[7]`` (slow corner); at 120 MHz it is ``rc_ready`` into
``u_resonance_port.gen_pair[1].pair[32]``. The worst register hold is a spare flop's output into
the next flop's scan input (``spare_g17_sdfrbpq_0`` into ``read_select[47]``, +0.050 ns, fast
corner). Sign-off's hold figure, +0.037 ns, is the output hold of the ports at the fast corner;
the goals ask at least +0.02 ns in both modes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``kenmare_kf_130``
     - ``kenmare_kf``
   * - power at the workload
     - 34.71 mW (clock 11.21 mW); goal at most 48.1 mW
     - 32.03 mW (clock 10.34 mW); goal at most 44.4 mW
   * - static IR drop
     - 0.091% VSS (1.1 mV), 0.084% VDD
     - 0.084% VSS (1.01 mV), 0.077% VDD
   * - DRC, LVS, antenna, routing
     - 862 KLayout rules, 0 violations; LVS 121,040 instances, 46,369 nets, 364 ports; 0 antenna
       nets; 0 opens, shorts and rule violations
     - same database, same results
   * - placed cells, cell area
     - 46,315, 829,092 um2; goal at most 832,073 um2
     - same database
   * - wire, vias
     - 4.03 m, 410,982
     - same database
   * - clock arrival ``clk`` / ``aclk`` (slow, fast)
     - 3.477 / 3.594 ns, 1.376 / 1.500 ns
     - same tree
   * - clock slew, port skew (slow)
     - 115.4 ps; ``func`` port skew 0.324 ns (``clk``), 0.118 ns (``aclk``); ``shift`` 0.534 ns
     - same tree
   * - update, round (bench)
     - 168 and 1,344 cycles
     - 168 and 1,344 cycles

The project's own checks after the two sign-offs: SRAM input registers (292, none with an asynchronous
reset), register copies (800, 20, 32, 64 and 10 flops; 6,367 flops in all), floorplan and channels
(54.2% at the floorplan, 661 bus cells in their channels, 7 chains on ``clk`` and 1 on ``aclk``),
the four-state reset simulation, scan shift through 8 chains (6,367 flops), the spare check
(below), the SRAM clock check on the clock tree and on the final database, both register file
reports, ``make check-views`` (66 comparisons within 20 ps) and the layout picture passed. The
SRAM clock check on the final database with sign-off's extraction read a lead of 1.652 ns (slow,
at least 1.10 ns) and 0.656 ns (fast, at least 0.60 ns), and ``aclk`` 0.116 and 0.124 ns after
``clk`` (at most 0.30 ns).

``make cell-classes`` failed with "8 added cells match no class": its count of the synthesized
class exceeded what synthesis kept. Commit b885da1 had taken the RTL's eight ``hold[0..7]`` flops
out of the hold class, and with them counted right the check found 13 added cells that no class
pattern named: 11 clock tree delay buffers inside the register file (``*/delaybuf_*``) and the
floorplan's 2 per-pin tie cells (``kenmare_kf``, ``kenmare_kf_186``), which the 8 flops had
hidden in every earlier count. The patterns are fixed at 8739c18, and the check then passes on run
R4's final database (the table below). The database, the sign-offs and the other checks are not
touched by this, but the closing run's own make did not end with status 0.

The register file reports are ``runs/register_file_2_1.rst`` (130 MHz, 18.7% of standard-cell
area, worst port +0.372 ns) and ``runs/register_file_2_1_120.rst`` (120 MHz, worst port
+1.013 ns), both naming the repository as 40532a8 without local changes. Every ``PIN`` block of
run R4's LEF equals run P19's (release 1.0) but for its antenna lines
(``scripts/compare_lef_pins.py``: 364 pins equal); the obstructions of Metal1 to Metal5 end at x =
1,784.305 um (release 2.0: 1,780.945 um).

Power before and after
----------------------

Sign-off's classes, mW (release 2.0 is run R2's database, ``runs/r2_power.rst``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0, 120 MHz
     - Release 2.1, 120 MHz
     - Release 2.0, 130 MHz
     - Release 2.1, 130 MHz
   * - clock (tree buffers and clock gates)
     - 13.974
     - 10.342
     - 15.140
     - 11.205
   * - sequential (flops)
     - 21.330
     - 12.706
     - 23.110
     - 13.766
   * - combinational
     - 11.445
     - 7.997
     - 12.400
     - 8.664
   * - SRAM macros
     - 0.986
     - 0.990
     - 1.069
     - 1.072
   * - leakage (in the above)
     - 0.013
     - 0.013
     - 0.013
     - 0.013
   * - total
     - 47.735
     - 32.035 (-32.9%)
     - 51.718
     - 34.707 (-32.9%)

The workload window is the same as run R2's: 106,915 to 196,605 ns at 8.333 ns and 98,679 to
181,460 ns at 7.692 ns, 10,763 cycles at either period. The ratio of the totals, 1.0834, is again
the ratio of the frequencies.

By unit and class at 120 MHz, ``scripts/power_by_unit.py`` on sign-off's
``power/instances.tsv`` and the final netlist (the same heuristic attribution as in
``runs/r2_power.rst``), mW:

::

   unit               clock buffers clock gates flops select copies combinational repair buffers spares  total
   register file              0.000       0.000 0.387        0.000         0.596          1.332  0.000  2.316
   lanes                      0.000       0.000 5.108        0.340         2.970          1.128  0.000  9.552
   reciprocal                 0.000       0.000 0.308        0.000         0.167          0.074  0.000  0.549
   sequencer and ROMs         0.000       0.000 1.030        2.591         0.534          0.298  0.000  4.453
   ports                      0.000       0.000 1.604        0.000         0.027          0.303  0.000  1.941
   memories                   0.000       0.000 0.999        0.000         0.135          0.203  0.000  2.327
   clock network             10.084       0.258 0.000        0.000         0.000          0.000  0.000 10.342
   top level                  0.000       0.000 0.000        0.000         0.009          0.207  0.339  0.555
   total                     10.084       0.258 9.436        2.931         4.438          3.546  0.339 32.035

(hold buffers 0.013 mW and the SRAM macros 0.990 mW, in memories, are left out of the columns.)
Against run R2 at 120 MHz, by unit: register file 2.950 to 2.316, lanes 12.339 to 9.552,
reciprocal 3.349 to 0.549, sequencer and ROMs 7.079 to 4.453 (read-select copies 4.686 to
2.591), ports 2.981 to 1.941, memories 4.813 to 2.327, clock network 13.974 to 10.342, top level
0.252 to 0.555 (the spare cells 0.339). By class: flops 16.307 to 9.436, select copies 5.023 to
2.931, combinational 6.604 to 4.438, repair buffers 4.779 to 3.546. The clock network by the unit
of the registers it drives: register file 0.597, lanes 2.797, reciprocal 0.266, sequencer 2.785,
ports 1.500, memories 1.375, and 1.023 mW in buffers above the unit level (run R2: 0.949, 3.504,
0.814, 3.406, 1.868, 2.859, and 0.574 in dummy loads, which release 2.1 leaves out). At 130 MHz
every entry is 1.083 times as large; the full table is the script's output on the 130 MHz folder.

Area by class before and after
------------------------------

``make cell-classes`` on the final databases; release 2.0's figures are run R2's record, made
before b885da1 and 8739c18 (its hold class held the RTL's eight ``hold[0..7]`` flops, 508 um2,
and its synthesized class the delay buffers inside the register file and two per-pin ties).
Release 2.1's are the fixed script's on run R4's database:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0 (run R2): cells, um2
     - Release 2.1 (run R4): cells, um2
   * - synthesized
     - 34,437, 686,028
     - 34,546, 690,312
   * - clock tree
     - 2,682, 50,351
     - 2,743, 50,253
   * - scan-enable and reset trees
     - none (the resizer's, in repair)
     - 1,237, 10,348
   * - hold
     - 888, 14,878
     - 491, 8,018
   * - repair
     - 6,685, 65,990
     - 5,121, 48,190
   * - ports
     - 352, 5,109
     - 352, 5,109
   * - ties
     - 1,086, 7,882
     - 810, 5,879
   * - antenna
     - 337, 1,834
     - 375, 2,041
   * - spares
     - none
     - 640, 8,941
   * - all placed cells (no fill)
     - 46,467, 832,073
     - 46,315, 829,092

Run R4 added 4,378 um2 after global route (824,714 at global route, 824,921 routed, 828,714 after
the first ECO round, 829,090 after the second), against run R2's 5,802 um2.

``make repair-nets`` on the final databases:

.. list-table::
   :header-rows: 1

   * - Root
     - Release 2.0 (run R2)
     - Release 2.1 (run R4)
   * - scan enable
     - 1,124 repair buffers
     - 937 tree buffers (5 levels) and 5 repair buffers
   * - resets
     - 361 repair buffers
     - 293 (``clk``) and 7 (``aclk``) tree buffers, and 16 repair buffers
   * - register file selects
     - 1,085
     - 1,073 (393 on ``load_write_select``, 198 on ``lane_result_write_select``)
   * - clock gate enables
     - 5
     - 6 (101 enable roots)
   * - other
     - 4,110
     - 4,021

Spare cells
-----------

``make check-spares`` on the final database: 640 spare cells in 64 groups (8,941 um2), each group
two tie-high cells, an antenna diode, an inverter, a two-input NAND and NOR, an ``a21oi``, a
``mux2``, a ``buf_2`` and a scan flop; every one of the 6,303 registers lies within 134.5 um of a
group's centre (largest at ``u_register_file/entry[703]``, limit 150 um). Thirteen groups lie in
the SRAM channels and 51 west of the SRAM column, 29 of them west of x = 600 um. The list of
every spare by group, name, cell and place is ``runs/spares_2_1.tsv`` (generated by ``make
spare-list`` from run R4's final database). The layout picture ``runs/layout_2_1.png`` marks them.
Legalization spread some groups: 86 of the 640 cells lie more than 20 um (Manhattan) from their
group's median place, up to 117 um in group 58 (read from the list, not a project check). The
spare check measures the registers' distance to a group's centre and does not bound a group's
spread; this is a weakness of the check.

Repeatability
-------------

- Run R2's global route database routed a second time at 12 threads gave a byte-identical DEF
  (``runs/s_power_trials.rst``).
- Run R3's placement and clock tree databases were byte-identical to trial S6's (same commit's
  flow, 6 threads), and its global route gave the same figures with a database that differed in
  bytes (the pin access lists of ``runs/r1_repeat.rst``).
- Run R4's placement was byte-identical to trial S7's, but its clock tree database was not: setup
  -0.453 ns against -0.452 ns after the tree, at the same thread count. The clock tree stage does
  not repeat byte for byte every time; this is a weakness, and sign-off is judged on run R4's own
  database.

Not checked
-----------

- The spare cells have not been used in a metal-only change; the spare check counts and places
  them, and sign-off's checks read them as part of the netlist.
- Every spare flop is on ``clk``; the ``aclk`` side has none (design review case P16).
- The flow's own extracted setup reads -0.574 ns on the ``scan_mode`` paths (above); sign-off does
  not time them in either mode.
- The ``--release`` runs of both configurations (SIGNOFF PASS, 31 checks each) are in
  ``runs/release_2_1.rst``.

Run R5: the closing command again, at commit 3bc2cce
----------------------------------------------------

Run R5 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3bc2cce (release
2.1's RTL and flow with the fixed cell-class patterns of 8739c18 and the later records, reports
and CI), with the locked files copied in (LOCK PASS) and an empty build folder, not changed during
the run. It started at 09:51:59 UTC and ended at 12:55:39 UTC with **exit status 0** after 184
minutes, at ``nice 15`` on a machine that it shared with runs R6 and R7, an ECO trial and a CI
run for most of that time.

::

   SIGNOFF PASS kenmare_kf_130: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS kenmare_kf: 30 passed; not applicable: frozen, rebuilt, levels, record
   cell_classes: every class as in the table above (46,315 cells, 829,092 um2), make status 0

Every flow line of the table under Stages came out as run R4's, from synthesis (36,707 cells,
612,118 um2) and the clock tree (-0.452 ns setup, +0.042 ns hold; R4 read -0.453 ns) to the
finish (46,315 cells, 829,092 um2, the same -0.574 ns on the ``scan_mode`` paths); the detailed
route's line reads "after iteration 9", the count fixed at 6e060a6, for the same route. Both
sign-offs read R4's slack table to the picosecond (``scripts/slack_table.py`` on both
``report.json`` files), and the recorded figures equal R4's, so ``--record`` left
``runs/signoff.csv`` unchanged. R4's databases were not kept, so the two runs' files were not
compared byte for byte. The mutant check of both sign-offs read 27 of 30 caught and 2 proven
equivalent by sign-off itself (survivors 8, 10, 14 and 101), and 19 of 20.
