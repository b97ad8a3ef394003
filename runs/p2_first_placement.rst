First placement and clock tree at full size (run P2)
====================================================

The whole design (two lanes, 34,269 synthesized cells with ABC buffers, five SRAMs) was placed on the
floorplan that the scripts derive from the netlist: core 1757.28 x 1258.74 um at 52.8% starting
utilization, die 1797.60 x 1304.10 um. Scan flops were swapped in before the power grid, and eight
chains (seven on ``clk`` with 747 to 750 flops, one on ``aclk`` with 99) were stitched by location
after global placement. Repair and detailed placement followed at the slow corner with ideal clocks.

::

    cells 42849
    cell_area_um2 736619
    utilization_pct 59.5
    setup_slack_ns -0.350
    tns_ns -0.63
    worst_start u_lane[0].product[0]$_SDFF_PP0_/Q
    worst_end u_lane[0].u_add.a1_sticky$_DFF_P_/D

The worst placed slack is -0.35 ns, inside 5% of the period (-0.42 ns). Five endpoints fail: the
adder's sticky bit in stage A1, two bits of the sequencer's round counter, one product bit and one
state SRAM write-data bit. Behind them stands a wall of paths between 0 and 0.05 ns in the
multipliers, the register file's read into the lane operand registers and the reciprocal. A trial
global route found no overflow at 32% of the derated capacity. Repair added 6,909 buffers, and
``repair_tie_fanout`` one tie cell for each unused reset pin of a flop without reset (about 2,600).

The clock tree was then built on this placement. Its checks pass at both corners:

::

    slow: clk registers 3.083 ns, aclk registers 3.109 ns, latest SRAM 1.262 ns
    slow: SRAM lead 1.821 ns (needs 1.10), clk to aclk 0.026 ns (limit 0.30)
    fast: clk registers 1.390 ns, aclk registers 1.303 ns, latest SRAM 0.568 ns
    fast: SRAM lead 0.823 ns (needs 0.60), clk to aclk -0.087 ns (limit 0.30)

After the tree the worst setup slack was -0.58 ns, and every failing path started at ``scan_en``.
The flow constraints gave ``scan_en`` half a ``clk`` period, although functional mode holds it at 0
and shift mode gives it 20 ns of the 40 ns tester period, so its 3.8 ns buffer tree failed against
a budget that no mode has.

Fixes that followed:

.. list-table::
   :header-rows: 1

   * - Cause
     - Fix
   * - ``scan_en`` timed against half of the ``clk`` period in the flow
     - zero input delay on ``scan_en`` in the flow SDC only; the sign-off SDCs keep their budgets
   * - A1 sticky, round counter, multiplier and register-file read paths at or below zero slack
     - logic depth cut in the RTL before the next run (run P3)
   * - one tie cell for each unused flop reset pin
     - share tie cells between up to eight pins

Not checked in this run: routing, extraction and the fast-corner hold after routing.
