Run R2 power: where release 2.0's power goes
=============================================

Release 2.0's final database (run R2, commit 8c78ad2) was measured again with the sign-off
power check alone, once for each grade, each into its own folder, on a clone of 8c78ad2 whose
build folder was run R2's::

   signoff run signoff/kenmare_kf.toml --only power --out <folder>
   signoff run signoff/kenmare_kf_130.toml --only power --out <folder>

Both repeated run R2's figures exactly:

::

   figures: power_mw=47.735        (kenmare_kf, 120 MHz)
   figures: power_mw=51.718        (kenmare_kf_130, 130 MHz)
   note: activity is counted from 106915 to 196605 ns of the run's 241724
   note: activity is counted from 98679 to 181460 ns of the run's 223103

The workload window is the locked bench's eight back-to-back rounds, 89,690 ns at 8.333 ns and
82,781 ns at 7.692 ns, that is 10,763 cycles at either period (eight rounds of 1,344 cycles and
the 11 cycles around them). The typical corner is used.

Sign-off's classes
------------------

.. list-table::
   :header-rows: 1

   * - mW
     - 120 MHz
     - 130 MHz
   * - clock (tree buffers and clock gates)
     - 13.974
     - 15.140
   * - sequential (flops)
     - 21.330
     - 23.110
   * - combinational
     - 11.445
     - 12.400
   * - SRAM macros
     - 0.986
     - 1.069
   * - leakage (in the above)
     - 0.013
     - 0.013
   * - total
     - 47.735
     - 51.718

The ratio of the totals is 1.0834, the ratio of the frequencies 1.0833, so the energy per cycle
is the same at both grades and every figure below scales by it.

By unit and class
-----------------

``scripts/power_by_unit.py`` sums sign-off's ``power/instances.tsv`` against the final netlist.
Named cells go to their unit by instance name, or by the unit whose RTL instance drives the
top-level net that names them; unnamed cells go to the unit of the first registers in their
fanout; clock buffers and clock gates are every cell between the clock ports and the flops' clock
pins. The attribution of unnamed logic by fanout is a heuristic. At 120 MHz, in mW:

::

   unit               clock buffers clock gates  flops select copies combinational repair buffers  total
   register file              0.000       0.000  0.385         0.000         0.760          1.799  2.950
   lanes                      0.000       0.000  6.909         0.337         3.705          1.388 12.339
   reciprocal                 0.000       0.000  1.523         0.000         1.458          0.367  3.349
   sequencer and ROMs         0.000       0.000  1.564         4.686         0.491          0.337  7.079
   ports                      0.000       0.000  2.542         0.000         0.027          0.376  2.981
   memories                   0.000       0.000  3.385         0.000         0.134          0.289  4.813
   clock network             13.845       0.128  0.000         0.000         0.000          0.000 13.974
   top level                  0.000       0.000  0.000         0.000         0.030          0.222  0.252
   total                     13.845       0.128 16.307         5.023         6.604          4.779 47.735

(hold buffers 0.062 mW and the SRAM macros 0.986 mW, in memories, are left out of the columns.)
The clock network by the unit of the registers that each buffer drives:

::

   unit               clock buffers clock gates   total
   register file              0.880       0.068   0.949
   lanes                      3.504       0.000   3.504
   reciprocal                 0.814       0.000   0.814
   sequencer and ROMs         3.406       0.000   3.406
   ports                      1.833       0.035   1.868
   memories                   2.834       0.025   2.859
   dummy loads                0.574       0.000   0.574

At 130 MHz every entry is 1.083 times as large (lanes 13.368, sequencer 7.670, memories 5.214,
clock network 15.140 mW; the full table is the script's output on the 130 MHz folder).

Flops clocked in every cycle
----------------------------

Of the 6,268 flops, 2,725 sit behind the 63 clock gates and draw 1.01 mW together. The other
3,543 are clocked in every cycle and draw 20.32 mW, about 5.7 uW each at 120 MHz, whether their
data moves or not: a flop whose input never changes still draws 4.5 to 5 uW in its clock pin,
and the tree that feeds it about 2.2 uW more. These are the block's largest power:

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Flop power, mW
     - Loads in the workload
   * - read-select copies (``read_select``)
     - 800
     - 4.39
     - every cycle, from the schedule ROM
   * - lane pipelines (operands, multiplier, adder, result)
     - 960
     - 6.91
     - every cycle; 41% of lane cycles carry no operation
   * - SRAM capture and read-data registers
     - 512
     - 2.62
     - every cycle; the SRAMs are read in few cycles of a slot
   * - registers with an enable (configuration, host staging, counters, reciprocal result)
     - 686
     - 3.16
     - rarely
   * - reciprocal datapath
     - 262
     - 1.52
     - every cycle; two reciprocals an update

Area by class
-------------

``make cell-classes`` and ``make repair-nets`` on run R2's final database (``runs/r2_release_2_0.rst``):
46,467 placed cells and 832,073 um2, of which synthesized cells 686,028, clock tree 50,351,
repair 65,990, hold 14,878, ports 5,109, ties 7,882 and antenna diodes 1,834 um2. The repair
buffers distribute the scan enable (1,124), the resets (361), the register file's selects
(1,085), clock gate enables (5) and other nets (4,110). The clock tree's 0.574 mW of dummy
loads are 385 cells (``clkload*``) that the tree builder adds for balance.

Not checked
-----------

- The split of unnamed combinational cells between units follows their fanout and was not
  checked against a hierarchical netlist.
- The per-flop figures are sign-off's instance powers at the typical corner; no other corner
  was measured.
