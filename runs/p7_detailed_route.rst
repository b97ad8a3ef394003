Detailed route of the first clock-tree database (run P7)
========================================================

Run P7 continued run P4's clock-tree database (RTL of commit 5d675c3) through global route with run
P6's layer adjustments (Metal2 0.4, Metal3 0.3, Metal4 0.1, Metal5 0.1) and into detailed routing,
with hold repair left to the ECO stage (``ROUTE_HOLD_MARGIN=-5`` on the command line). Flow scripts
of commit 5a072c2.

Global route::

    layout: global route: 33.09% of the derated capacity, overflow 0, 4671504 um of wire
    layout: global route setup: WNS -0.894 / 1.950 ns, TNS -70.39 / 0.00 ns (slow / fast), 306 failing endpoints
    layout: global route hold: WNS -0.277 / -0.551 ns, TNS -0.46 / -5.95 ns (slow / fast), 47 failing endpoints
    layout: after repair_design setup: WNS -1.623 / 1.907 ns, TNS -77.47 / 0.00 ns (slow / fast), 272 failing endpoints
    layout: after repair_timing setup: WNS -0.890 / 1.907 ns, TNS -75.84 / 0.00 ns (slow / fast), 271 failing endpoints
    layout: global route, final setup: WNS -3.082 / 1.907 ns, TNS -157.95 / 0.00 ns (slow / fast), 387 failing endpoints
    layout: global route, final hold: WNS -0.321 / -0.605 ns, TNS -0.53 / -9.22 ns (slow / fast), 78 failing endpoints

The final global-route setup figure is set by one net: an ``sg13g2_xor2_1`` in lane 1's adder drives
0.354 pF after the incremental route (4.5 ns slew). The recovery checks of the read-select flops
fail by 0.30 ns, through a reset tree of ``sg13g2_buf_1`` with up to 1.2 ns a stage.

Detailed route (8 threads), violations at the end of each iteration (the router's "Number of
violations"), from its log:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time
   * - 0
     - 36,712
     - 33 min
   * - 1
     - 22,359
     - 30 min
   * - 2
     - 22,381 counted at 90% of the iteration
     - stopped

The second iteration removed almost nothing, so the run was stopped after 1 h 40 min of detailed
routing; it wrote no routed database. The router had too little room over the register file, whose
read multiplexers need more wire than their cell area gives space for at a placement density of
0.62. This decided the next placement: density 0.55 with a site of padding on each side of every
register file cell, the reset trees set to ``sg13g2_buf_8``, shared ties and the tree's buffers
moved out of the SRAM column.

A clock-tree trial on the same placement with the tree's buffers moved out of the SRAM column (same
global route settings, no repair) gave hold at the fast corner of -0.308 ns (TNS -2.36 ns, 33
endpoints) in place of -0.551 ns (TNS -5.95 ns, 47 endpoints): the state memory's capture registers
no longer sit on a clock net that goes round the column.
