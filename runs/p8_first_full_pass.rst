First full pass from a clean checkout (run P8)
==============================================

Run P8 is ``make signoff`` in a fresh clone with an empty build folder: synthesis, floorplan,
placement, clock tree, global and detailed route, finish, hand-off views, ``signoff run`` and the
project's own checks. It was started as ``make cts`` at commit 745cfd1 and continued as
``make signoff`` at commit e062d7c; the stages before the route have the same inputs at both
commits, so ``make`` did not redo them. The route stages' settings changed between the commits, and
each route stage that finished ran from commit e062d7c.

Changes since run P7 that the run carries: the read-select and ROM-word flops without reset and the
registered FIFO discard (RTL), the reset trees in ``sg13g2_buf_8``, setup repair with a 0.3 ns margin
and without chained rebuffer cells, ties shared eight pins to a tie, the tree's buffers moved out of
the SRAM column, placement density 0.55 with a site of padding on each side of the register file's
cells.

Placement and clock tree (commit 745cfd1)::

    layout: ties shared: 3835 tie-high cells replaced by 480, 744 tie-low by 93
    layout: worst setup slack 0.234 ns, TNS 0.00 ns
    layout: 41066 cells, 705299 um2 of cells, 579746 um2 of SRAM, utilization 59.0%
    layout: setup slack 0.297 ns, hold slack 0.042 ns            (after the tree, placement parasitics)
    slow: SRAM lead 1.823 ns (needs 1.10), clk to aclk 0.031 ns (limit 0.30)
    fast: SRAM lead 0.835 ns (needs 0.60), clk to aclk -0.106 ns (limit 0.30)

The clock tree run is the best of the project so far: the reset recovery paths pass by 3.2 ns (they
failed by 0.23 ns in run P4), and the rebuffer chains that cost run P4 0.2 ns are gone.

Global route (commit e062d7c; Metal2 0.6, Metal3 0.4, Metal4 0.15, Metal5 0.1; 5 extra
iterations; clock nets without non-default rules; no repair and no antenna repair). An attempt at
commit ff69328 with 15 extra iterations ended at overflow 5,626 and 5.77 m of wire, and was stopped
after its antenna repair had rerouted 13,809 nets single-threaded for over 30 minutes::

    layout: 233 clock nets routed without their non-default rule
    layout: global route: 45.35% of the derated capacity, overflow 7187, 5532451 um of wire
    layout: global route setup: WNS -2.208 / 1.994 ns, TNS -64.12 / 0.00 ns (slow / fast), 210 failing endpoints
    layout: global route hold: WNS -0.082 / -0.219 ns, TNS -0.21 / -2.80 ns (slow / fast), 31 failing endpoints
    layout: 154 slew, capacitance and fanout violations at global route

The spread placement routes worse than run P7's: with the same adjustments as run P6 (0.4, 0.3, 0.1,
0.1) and no iterations, the first pattern route overflowed 11,237 times against 7,875 on run P4's
database, and used 36.6% of the capacity against 31.4%. The padding cleared the register file's
region, but the overflow moved to the SRAM column: in the attempt at commit ff69328, 2,546 of the 5,626
overflows are on tiles with no capacity (over the SRAMs, where Metal1 to Metal4 are blocked and Metal5 runs only east-west), from
nets between the logic above the column, the channels and the west. Overflow by 200 um square of the
core (west to east, north row first)::

        0     0     0    26    95    99    45    18     0
        0     0     0    24   569  1079   458    26     0
        0     0     0     0   240   833   573     9     0
        0     0     0     0    72   320    41     0     0
        0     0     0     0   102   376    21     0     0
        0     0     0     0    27    98    14     0     0
        0     0     0     0    31   142   240    48     0

Two further faults were found in this run's placement and are not fixed in it: the shared ties group
loads along a whole row of 20 um bins, so 225 of the 573 tie nets are over 100 um long and the
longest 1,120 um (70.6 mm in all); and the clock tree's buffers moved to the column's west edge sit
in the channel mouths that the SRAM buses need.

Detailed route (commit e062d7c, two iterations, 8 threads)::

    iteration 0: 35,239 violations (pin access and iteration 0 took about 21 minutes)
    iteration 1: 14,737 violations (16.8 minutes)
    Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
    Cut Spacing          0      0      0    179      0
    Metal Spacing     2216     71   1174      0    492
    Short             2450    974   4686      0   2495
    layout: detailed route: 14737 violations after the last iteration, 4428992 um of wire, 416275 vias
    layout: MISS: 204 antenna nets, not repaired while routing violations remain

With more room on Metal2 the router removed 58% of its violations in the second iteration, where
run P7 removed 39% (36,712 to 22,359), and Metal2 has 2,450 shorts where run P7 had 10,944. The shorts now lie mostly on
Metal4 and Metal5, over the SRAM column and above it, where global route overflowed.

Finish (commit 2f1ddbf; an earlier attempt at e062d7c wrote the GDS and parasitics and then stopped
in the summary, on a wire length that reaches Tcl as a pointer). Extracted at the slow and fast
corners with the flow's parasitics (nominal rules scaled by 1.12 and 0.88)::

    layout: MISS: 204 nets break antenna rules
    layout: wrote build/layout/kenmare_kf.gds: 364 ports labelled, 500 pin shapes, 571113 instances
    layout: extracted setup: WNS -6.626 / 2.046 ns, TNS -1380.77 / 0.00 ns (slow / fast), 1304 failing endpoints
    layout: extracted hold: WNS -0.187 / -0.123 ns, TNS -0.64 / -0.90 ns (slow / fast), 18 failing endpoints
    layout: 1024 slew, capacitance and fanout violations
    slow: SRAM lead 1.942 ns (needs 1.10), clk to aclk -0.248 ns (limit 0.30)
    fast: SRAM lead 0.792 ns (needs 0.60), clk to aclk -0.098 ns (limit 0.30)

The worst setup paths end at the lanes' operand registers (register file reads) and the multiplier's
Booth rows, through nets that the router left shorted or took round the column. After the clock
tree the same design had +0.297 ns, so these figures measure the route, not the logic.

Views (commit 01d7195, one session a corner): GDS, LEF abstract, Liberty at the slow and fast
corners, netlist, SPEF and SDC, all written. The first attempt at commit 2f1ddbf stopped because the
corner reached openroad as an argument.

The rest of ``make signoff`` was run by hand at commit 01d7195, to save time: ``signoff run
signoff/kenmare_kf.toml -j 6`` beside ``make views``, then ``make signoff-checks`` (the target's own
checks, split out of ``make signoff`` at that commit). Sign-off took 39 minutes, 33 of them in DRC::

    SIGNOFF FAIL kenmare_kf (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack,
    clocks, electrical, record; not applicable: frozen, rebuilt, levels
    figures: synth_cells=35847 die_area_um2=2.3084e+06 core_area_um2=2.1771e+06
    cell_area_um2=7.9578e+05 wire_length_um=4.418e+06 power_mw=50.278 period_ns=8.333
    setup_slack_ns=-6.626 hold_slack_ns=-0.18708 timed_endpoints=30874 exceptions=7

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, crossings, grid, coverage, equiv, macros, placement,
       parasitics, corners, power, exceptions, constrained, sdc, rtl, gatesim, ir, mutants, goals,
       faults
     - pass (coverage 99.9% lines and 99.2% branches, mutants 29 of 30 and 19 of 20, power 50.28 mW at
       the typical corner, static drop 0.25% on VDD and 0.20% on VSS, 43,676 placed cells, 63.2%)
   * - slack
     - setup -6.626 ns (slow), -0.152 ns (typical), +2.001 ns (fast) in func; shift setup +12.04 ns;
       hold -0.187 ns (slow), -0.123 ns (typical and fast) in both modes
   * - clocks
     - port skew 0.697 ns against 0.5 ns at one history register; clock pin slew 587 ps against
       150 ps at typical on 193 pins; the other 13 items pass
   * - electrical
     - slew and capacitance over the limits at every corner (791 and 217 pins at the slow corner)
   * - routing, drc, lvs, antenna
     - 4,738 shorts; 11 of 14 DRC rules; 626 LVS shorts (the other 10 LVS items pass); 204 antenna nets
   * - record
     - no row in runs/signoff.csv; not recorded for a route that is not clean

``make signoff-checks`` (commit 01d7195) passed every check: 292 SRAM input registers, none with an
asynchronous reset; floorplan and outline; the four-state reset simulation (no control output
unknown in 588 cycles); the scan shift through all 8 chains (5,491 flops) of the routed database;
the SRAM clock check on the clock-tree database and on the routed one with the sign-off's
parasitics (lead 1.871 ns slow and 0.764 ns fast, aclk minus clk -0.248 and -0.098 ns); and the
register file report (``runs/register_file.rst``).

The minimum-area errors come from the ECO stage, which extracted parasitics before it saved the
database and so dropped the router's patches; the flow now saves the database before extracting.

