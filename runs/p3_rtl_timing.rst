Logic depth cut in the RTL (run P3)
===================================

Run P2 left five failing endpoints and a wall of paths at zero slack after ``repair_timing``. Because
``repair_timing`` stops at zero, the placed slack after repair hides how far each path group is
from closing, so the groups were compared by their worst slack before ``repair_timing``, with the
same steps that ``flow/place.tcl`` runs up to that point (slow corner, ideal clocks, placement
parasitics). The previous RTL reproduced run P2 exactly (42,849 cells, -0.350 ns).

.. list-table::
   :header-rows: 1

   * - Change
     - Endpoint group
     - Before repair, old RTL (ns)
     - Before repair, new RTL (ns)
   * - A1 shift and sticky bit from the exponent compare alone, one mask per operand
     - ``a1_sticky`` / ``a1_aligned``
     - -0.50 / -0.13
     - +2.72 / +0.42
   * - round counter enable registered a cycle ahead
     - ``round_count``
     - -0.78
     - +3.89
   * - M2 adds a 25-bit low part beside three 23-bit upper sums, the low carry picks the sum
     - ``u_lane[k].product``
     - -3.29
     - -2.13
   * - register file read through one-hot selects registered a cycle ahead
     - ``operand_a`` / ``operand_b``
     - -4.47 / -4.89
     - +0.51 / +0.42
   * - load write port enable and address straight from flops
     - ``operand_c``, ``sram_data``, ``fraction_x``
     - -5.45, -6.05, -5.85
     - -1.30, -1.97, -1.62
   * - leading-zero count beside the negation in the int-to-float converter
     - ``convert_result``
     - -2.80
     - -1.26

Before repair the violating endpoints fell from 7,240 to 740 and the worst slack from -6.05 to -2.30
ns. After repair and detailed placement the worst slack is -0.02 ns (TNS -0.02 ns), against -0.35 ns
(TNS -0.63 ns) in run P2. Synthesis grew from 34,224 to 35,917 cells, while the standard-cell area
fell 2.8% (589,262 to 572,679 um2) because the register file shrank from 165,708 to 136,948 um2.
Placed, the design has 44,750 cells.

The multiplier's M2 stage is now the worst group. Its carry-propagate add is mapped as a chain of
about 13 levels, and ABC's delay target does not change it: 8,333, 6,500 and 4,000 ps gave the same
netlist. A registered Booth encoding in the reciprocal would take about 2 ns off its product path
and was not done.

Every bench run (bit-exact), the unit benches, the schedule replay and coverage (99.9% of lines,
99.2% of branches) passed on the new RTL. Not checked in this run: clock tree and routing.
