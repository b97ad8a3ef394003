Clock tree on the new RTL (run P4)
==================================

The RTL of run P3 went through the whole flow to the clock tree in ``build/layout`` (commit e873b21):
floorplan, pins, SRAM column, scan replacement, grid, global placement, scan stitching, repair and
detailed placement, then the clock tree with its repair at both corners.

::

    layout: die 1785.60 x 1292.76 um, core 1745.28 x 1247.40 um
    layout: 44750 cells, 723107 um2 of cells, 579746 um2 of SRAM, utilization 59.8%
    layout: worst setup slack -0.022 ns, TNS -0.02 ns
    layout: trial global route: 44.82% of routing capacity used, overflow 9
    slow: SRAM lead 1.843 ns (needs 1.10), clk to aclk 0.029 ns (limit 0.30)
    fast: SRAM lead 0.840 ns (needs 0.60), clk to aclk -0.104 ns (limit 0.30)
    layout: setup slack -0.333 ns, hold slack 0.040 ns

The SRAM branch leads the registers by 1.84 ns at the slow corner and 0.84 ns at the fast corner,
and the two clock trees agree within 0.11 ns, so the clock plan holds. The register trees reach
their flops 3.1 ns after the clock pin at the slow corner, because their roots are delayed to give
the SRAMs their lead. The port budgets count from the mean arrival at the registers, so this
insertion delay does not consume them.

A timing report of the RF interface on this database, with clocks propagated and the flow SDC read
again after the tree, gives the second review's first case its answer:

::

    rf_drive_i[8] (output)                  5.95    4.87    1.08 (MET)      slow, setup
    u_sample_port.capture_sample[1]/D      10.54    9.47    1.07 (MET)      slow, setup
    rf_drive_cavity[1] (output)             1.40    1.54    0.13 (MET)      fast, hold

The output registers are clocked 3.20 ns after the clock pin, yet the 5.4 ns output budget counts from
the mean register arrival (3.27 ns), so 1.08 ns of slack remain.

The trial global route now uses 44.8% of the capacity (32% in run P2) and leaves 9 overflows near
the north edge. The one-hot read selects of the register file add about 1.1 m of wire, since 160
select nets now cross the file where 25 address nets did before.

After the tree two groups fail setup. The resonance port's ``rc_ready`` reaches the discard counter
through the FIFO's full decision in the same cycle (-0.33 ns), and the recovery check of the
read-select flops' resets fails by 0.23 ns on the reset tree. Hold is met by 0.04 ns at both
corners. The routing stage repairs again on global-route parasitics; if ``rc_ready`` still fails
there, the full decision must be registered in the RTL, which changes the outcome of a push that
meets a pop while the FIFO is full, and the interface specification with it.

The register file report of this database is in ``register_file.rst``: the file holds 20.3% of the
standard-cell area, and its worst port slack is 0.078 ns (write port 1).
