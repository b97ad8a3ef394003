ABC script for synthesis (run P1)
=================================

The first full synthesis with ABC's area-flow script placed with a worst setup slack of -2.16 ns at
the slow corner. The worst path ran from the sequencer's gated read address through the register
file's read mux into the reciprocal's seed table in one cycle. Three ABC scripts were then compared on
the same RTL, each followed by the project's floorplan, global placement, ``repair_design`` and five
passes of ``repair_timing`` (slow corner, ideal clocks, flow SDC, four threads).

.. list-table::
   :header-rows: 1

   * - ABC script
     - synthesized cells (ABC buffers)
     - instances after repair
     - design area (um2)
     - WNS (ns)
     - TNS (ns)
   * - area flow (``&dch; &nf``, no buffering)
     - 30,858 (2)
     - 40,616
     - 1,230,049
     - -2.155
     - -27.9
   * - delay (``dch; map -B 0.9``, sizing)
     - 46,763 (2)
     - 57,585
     - 1,284,873
     - -1.660
     - -40.8
   * - Yosys default, ``-D 8333``
     - 34,200 (about 3,400)
     - 41,289
     - 1,222,730
     - -0.556
     - -2.7

The default script, driven by the clock target, was kept (``flow/synth.tcl``). It gives the
smallest design area and the best slack after repair, for about 3,400 more cells in the netlist,
most of them ABC buffers that the floorplan stage removes again. The delay script costs half as many
cells again and closes worse after placement, because repair then works on a larger netlist. The
remaining worst path with the default script was the sequencer's 32-bit round counter, which the RTL
changes of run P3 took out.

Not checked here: clock tree, routing and the fast corner.
