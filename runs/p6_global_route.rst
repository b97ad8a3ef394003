Global route with less reserve on the lower layers (run P6)
===========================================================

Run P5 spent all 50 extra iterations of global routing (30 minutes) and still left two overflowing
Metal5 tiles over the register file. The stage reserves part of each layer for the detailed router
(``ROUTE_LAYER_ADJUSTMENTS``). With 0.5 on Metal2 and 0.35 on Metal3, the register file's select and
write-data nets had too few lower tracks and were pushed up onto Metal5, where the supply straps
already take part of the capacity. A trial on the older clock-tree database showed that a smaller
reserve converges quickly, so run P6 repeated the global route of run P4's database with Metal2 0.4,
Metal3 0.3, Metal4 0.1 and Metal5 0.1:

::

    layout: global route: 33.09% of the derated capacity, overflow 0, 4671504 um of wire
    layout: global route setup: WNS -0.894 / 1.950 ns, TNS -70.39 / 0.00 ns (slow / fast), 306 failing endpoints
    layout: global route hold: WNS -0.277 / -0.551 ns, TNS -0.46 / -5.95 ns (slow / fast), 47 failing endpoints
    layout: 16 slew, capacitance and fanout violations at global route

.. list-table::
   :header-rows: 1

   * - Run
     - Adjustments (Metal2, 3, 4, 5)
     - Overflow
     - Wire (um)
     - Global route time
   * - P5
     - 0.5, 0.35, 0.15, 0.15
     - 2
     - 5,216,184
     - 29.7 min
   * - P6
     - 0.4, 0.3, 0.1, 0.1
     - 0
     - 4,671,504
     - 2.8 min

The overflow is gone without a placement change, and the wire is 10% shorter because fewer nets
detour. Setup at global route reads 0.56 ns worse than after the clock tree, as the estimates with
global-route parasitics usually do here, so timing repair at this stage is held to paths that fail by
more than 1 ns, and the rest is left to the ECO stage on extracted parasitics. Hold fails by up to
0.55 ns at the fast corner on the capture registers beside the SRAMs, whose clock arrives about
0.8 ns after that of the flops that launch into them, and is repaired here to +0.05 ns.

Not finished in this run: the repair and antenna steps of the global stage, detailed routing, ECO,
finish and views were still running or not started when the run was stopped.
