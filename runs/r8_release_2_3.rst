Run R8: release 2.3, the round count
====================================

Release 2.3 mends ``ROUND_COUNT`` in the RTL (commit 421f185). Release 2.2 stepped the count at
the end of a round's eighth slot unless ``run`` was high with a clear pending in the slot's last
cycle. A clear, a set and a second clear within that slot left ``run`` low at the end, so the round
was counted although ``run`` had been set again during it. The sequencer now keeps a set of ``run``
after a clear until the slot ends (``restart_pending``) and does not count the round when it is
set. Synthesis gives one flop more than release 2.2 (6,306), so the block was laid out again. No
ECO or metal-only change was tried: the new flop needs a scan cell in a chain, a reset and a
clock, and the flow has no metal-only ECO stage, so the change was built from the RTL.

Run R8 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 421f185, with the
locked files copied in (LOCK PASS) and an empty build folder, not changed during the run. It
started at 14:37:36 UTC and **ended with exit status 0** at 16:37:51 UTC, after 120 minutes, on a
machine that also ran the project's tests and one CI run (6 minutes) beside it. It is the first
run from an empty build folder of the flow with the ECO's lane clock skew (commit f12ec7e); since
then only the signoff target's handling of stale views and a file name in the Makefile changed.

Stages
------

The flow's own lines, slow / fast corner, with the 130 MHz constraints (7.692 ns):

::

   synthesis: 36,587 cells, 6,306 flops, 104 clock gates, 611,002 um2
   layout: core 1756.80 x 1236.06 um, die 1797.12 x 1281.42 um (ratio 1.4024, 2302866 um2), utilization 54.8%
   layout: spare cells: 640 in 64 groups, 8941 um2                                          (global placement)
   layout: chain 0 on clk: 895 flops, 21870 um between flops, 228 hops between clock groups (stitching;
           chains 0 to 6: 895 or 896 flops, chain 7 on aclk: 100)
   layout: scan_enable_tree: 6474 SCE pins of net5528, 941 buffers in 5 levels
   layout: reset_clk_tree: 1924 RESET_B pins of _06542_, 287 buffers in 4 levels
   layout: worst setup slack -0.384 ns, TNS -6.61 ns                                      (placement)
   layout: 42332 cells, 762565 um2 of cells, 579746 um2 of SRAM, utilization 61.8%
   layout: 88 sink buffers clock the lanes' product and result registers late
   layout: setup slack -0.975 ns, hold slack 0.038 ns                                    (clock tree)
   layout: global route: 38.03% of the derated capacity, overflow 0, 5049763 um of wire
   layout: global route, final setup: WNS -0.546 / 1.606 ns, TNS -17.33 / 0.00 ns (slow / fast), 92 failing endpoints
   layout: global route, final hold: WNS -0.029 / -0.058 ns, TNS -0.03 / -0.27 ns (slow / fast), 8 failing endpoints
   layout: detailed route: 0 violations after iteration 10, 4041505 um of wire, 408129 vias
   layout: routed setup: WNS -0.225 / 1.680 ns, TNS -0.40 / 0.00 ns (slow / fast), 5 failing endpoints   (4_2_eco)
   layout: routed hold: WNS 0.038 / -0.106 ns, TNS 0.00 / -0.85 ns (slow / fast), 14 failing endpoints
   layout: 229 cells added, moved or resized, 566 nets touched, 394 wires destroyed
   layout: routed setup: WNS -0.021 / 1.676 ns, TNS -0.02 / 0.00 ns (slow / fast), 1 failing endpoints   (4_3_eco)
   layout: 26 cells added, moved or resized, 70 nets touched, 50 wires destroyed
   layout: routed setup: WNS 0.189 / 1.676 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints    (4_4_eco)
   layout: resize on the extraction, pass 1: 1 cells, setup WNS 0.201 ns
   layout: repair on the extraction: 0 buffers, 1 cells resized
   layout: detailed route: 0 violations after iteration 3, 4061892 um of wire, 411796 vias
   layout: extracted setup: WNS 0.201 / 1.675 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints   (finish)
   layout: extracted hold: WNS 0.175 / 0.051 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: 46188 cells, 828466 um2 of cells

The worst flow paths at the clock tree (-0.975 ns) are from the ``scan_mode`` input into the front
end's ``request_address`` registers, which the flow's SDC times as a ``clk`` input and sign-off
holds constant. At global route the worst is a register file read into ``u_lane[0].operand_c[7]``
(-0.546 ns) through a ``sg13g2_nor3_1`` with 2.6 ns of delay on a 172 fF net; in the final
netlist that cell is a ``sg13g2_nor3_2``. Global route read -0.546 ns against run R6's -0.408 ns, but the
routed database read -0.225 ns against -0.047 ns, and the ECO rounds ended at +0.201 ns, where
run R6's ended at -0.024 ns. The ECO's lane clock skew found no lane chain under its margin
(0.2 ns) after the resize and changed nothing; no delay cell stands in a lane clock chain. In the
first ECO round the global route of the touched nets overflowed on one tile (net ``_01719_``),
which the stage leaves to the detailed router; it routed with no violation.

Sign-off
--------

Run R8's make signed the final database off at both grades side by side, wrote the views and ran
every own check:

::

   SIGNOFF PASS kenmare_kf_130: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS kenmare_kf: 30 passed; not applicable: frozen, rebuilt, levels, record

Slack at sign-off in ns, ``func`` and ``shift``, slow / typical / fast (``scripts/slack_table.py``
on both ``report.json`` files):

.. list-table::
   :header-rows: 1

   * - Check, mode
     - ``kenmare_kf_130`` (7.692 ns)
     - ``kenmare_kf`` (8.333 ns)
     - Release 2.2 at 130 / 120 MHz (run R7)
   * - setup, func
     - +0.201 / +1.345 / +1.720
     - +0.825 / +1.586 / +1.961
     - +0.133 / +1.270 / +1.677 and +0.774 / +1.511 / +1.918
   * - setup, shift
     - +13.549 / +16.053 / +17.482
     - +13.549 / +16.053 / +17.482
     - +12.987 / +15.761 / +17.342
   * - hold, func and shift
     - +0.206 / +0.106 / +0.051
     - +0.206 / +0.106 / +0.051
     - +0.186 / +0.104 / +0.051
   * - output hold, func and shift
     - +0.314 / +0.175 / +0.091
     - +0.314 / +0.175 / +0.091
     - +0.256 / +0.139 / +0.069
   * - output setup, func
     - +0.684 / +1.416 / +1.823
     - +0.925 / +1.657 / +2.064
     - +0.675 / +1.416 / +1.832 and +0.916 / +1.657 / +2.073

The worst setup path at 130 MHz is ``load_destination[4]`` into ``u_lane[0].operand_c[6]``
(+0.201 ns, register file read port 4), and the worst hold path at the fast corner is
``response_read_data[6]`` into ``s_axil_rdata[6]`` (+0.051 ns). The goals of both configurations
passed: setup +0.201 ns at 130 MHz (goal +0.10), hold +0.051 ns in both modes (goal +0.02), power
and area below.

Other figures of both sign-offs, one database:

- Power over the workload window (106,915 to 196,605 ns at 8.333 ns): 32.02 mW at 120 MHz
  (clock 10.08, sequential 12.75, combinational 8.19, macros 0.99, leakage 0.013) and 34.69 mW at
  130 MHz (goals 44.4 and 48.1; release 2.2: 32.18 and 34.87 mW). The spares draw 0.34 mW at
  120 MHz (``scripts/power_by_unit.py`` on sign-off's power by instance).
- 46,188 cells, 828,466 um2 (goal 832,073; release 2.2: 829,776 um2), 640 of them spares.
- DRC: 862 KLayout rules, no violation. LVS: 120,966 instances, 46,271 nets and 364 ports
  compared. Antenna, routing, electrical and grid pass.
- Static IR drop 0.077% at 120 MHz and 0.084% at 130 MHz (limit 3%).
- Clock slew 98.85 ps at ``u_register_file/entry[624]`` (limit 150 ps; release 2.2: 124.82 ps).
  Port skew 0.220 ns on ``clk`` and 0.091 ns on ``aclk`` in ``func`` at the slow corner (limit
  0.5 ns).
- Gate-level simulation of the synthesized and final netlists: every run of the locked bench
  passes from three random starts and from ones.
- Mutants: 28 of 30 caught and 2 proven equivalent by sign-off itself, and 18 of 20, survivors 9,
  11, 102 and 104, the same draw as release 2.2's (the list and their proofs are in
  ``tb/README.md``). Coverage 99.9% of lines and 98.8% of branches.
- Update 168 cycles, round 1,344 cycles, as release 2.2.

The project's own checks after the sign-offs all passed: SRAM input registers (292, none with an
asynchronous reset), register copies, floorplan, the four-state reset simulation, the scan shift
(8 chains, 6,370 flops), the spare check (640 cells in 64 groups, every register within 140.4 um
of a group's centre), the SRAM clock check on the final database with sign-off's extraction (lead
1.823 ns slow and 0.724 ns fast, ``aclk`` minus ``clk`` +0.089 / +0.105 ns), the register file
reports (``runs/register_file_2_3.rst`` at 130 MHz, worst port +0.201 ns, 18.9% of standard-cell
area; ``runs/register_file_2_3_120.rst``, worst port +0.842 ns), ``make check-views`` (66
comparisons within 20 ps) and ``make cell-classes``:

::

   class                                 cells   area (um2)
   synthesized                           34409       689330
   tree                                   2720        49874
   scan and reset trees                   1235        10322
   hold                                    504         8230
   repair                                 5170        48873
   ports                                   352         5118
   ties                                    812         5893
   antenna                                 346         1883
   spares                                  640         8941
   all placed cells (no fill)            46188       828466

Views
-----

The views were written from run R8's final database during the run. Every ``PIN`` block of the LEF
abstract equals release 2.2's (run R7's) with antenna lines left out
(``scripts/compare_lef_pins.py``); the ``ANTENNA`` lines differ on 44 pins (``rc_ready``, the
AXI4-Lite address and some data inputs, ``scan_in[0]``). The obstruction on Metal1 to Metal5 now
ends at x = 1,782.385 um (release 2.2: 1,784.305 um), the die being 1,797.12 um wide.

The spare list ``runs/spares_2_3.tsv`` and the layout picture ``runs/layout_2_3.png`` were written
from run R8's final database by ``make spare-list`` and ``make layout-picture`` with the file name
and the title given on the command line. Read from that list by a short script (not a project
check), 113 of the 640 spare cells lie more than 20 um (Manhattan) from their group's median
place, up to 67 um in group 18 (release 2.2: 100 of 630, up to 170 um).

Tests of the mend
-----------------

``make test-control`` (``tests/control``, part of ``make test``) now builds the bench for one, two
and three lanes and adds ``count_restart``: seven cases in cavity 7's slot after a completed round,
each clearing ``run``, setting it and clearing it again (with two lanes the sequencer sees ``run``
0, 1, 0 from slot cycles 33, 63, 87 and six more placements, two with the second clear in the
slot's last cycle), then needing the stop, no drive output for two slots, ``STATUS.running`` 0
and ``ROUND_COUNT`` 0. On release 2.2's RTL (tag v2.2) all six ``count_restart`` runs fail, every
case reading ``ROUND_COUNT`` 1 after the stop, while ``reset_sweep`` and ``run_restart`` pass. On
commit 421f185 all ten runs pass. A copy of the head's RTL without ``restart_pending`` in the
count's condition fails the six count runs, and a copy with mutant 104 fails ``run_restart`` in
both phases. The locked bench passes in both sign-offs, and ``make test-equivalence`` finds no
difference from release 2.0's RTL at the ports in 615,416 ``clk`` cycles. The gain miter of
``tests/formal/run`` had to name the new flop among the states it compares; without it the
induction of ``mutant_8`` failed.

Not checked
-----------

- The round count term ``run && stop_pending`` is redundant beside ``restart_pending`` and the
  clear of the count on a rising ``run``: a rise in the slot's last cycle clears the count, and
  an earlier rise sets ``restart_pending`` by the last cycle. It stays in the RTL; the mutant draw
  does not touch it.
- The flow's SDC times ``scan_mode``; its hold repair put delay cells on the input
  (``hold11322`` drives from ``scan_mode`` itself), which sign-off does not time.
- The run's time on an idle machine was not measured.
