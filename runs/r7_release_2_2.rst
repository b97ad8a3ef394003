Runs R6 and R7: release 2.2, the control fixes
==============================================

Release 2.2 mends two control faults of release 2.1 in the RTL (commit 8db950d): an AXI4-Lite
handshake could complete one to three ``clk`` edges after the ``clk`` logic had entered reset, and
a clear of ``CONTROL.run`` that was undone within a slot was lost. The clk reset synchronizer has a
fourth stage and warns the front end from its second, and the sequencer keeps a pending stop until
the slot ends (``stop_pending``). Synthesis adds 19 cells and 2 flops (``reset_final`` and
``stop_pending``), so the block was laid out again.

Run R6 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 8db950d, with the
locked files copied in (LOCK PASS) and an empty build folder. It started at 09:56:28 UTC, beside
run R5, and routed the block clean, but its sign-off at 130 MHz failed the slack check on one
endpoint of lane 0's multiplier::

   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.02412 ns (at least 0),
         u_lane[0].u_multiply.m1_carry[25]$_DFF_P_/Q to u_lane[0].product[26]$_SDFF_PP1_/D

Run R6 was stopped at 12:21 UTC, during the rest of its sign-off (the 120 MHz slack check had
passed). Commit f12ec7e then added the lane clock skew to the ECO's last round (below). Run R7 is
``make signoff SIGNOFF_FLAGS=--record`` in run R6's clone, pulled to commit f12ec7e and not
changed otherwise. Make ran again from the first ECO round, whose inputs had changed
(``flow/lib/eco_repair.tcl`` and ``ECO_SKEW_CELLS``), on run R6's databases up to the detailed
route. It started at 12:22:40 UTC.

Stages
------

The flow's own lines, slow / fast corner, with the 130 MHz constraints (7.692 ns). Up to the
routed database they are run R6's. The ECO rounds 4_2_eco and 4_3_eco of run R7 repeated run R6's
to the last figure (the same cells, wire and vias), and only the last round differs:

::

   synthesis: 36,726 cells, 6,305 flops, 104 clock gates, 611,788 um2
   layout: core 1756.80 x 1236.06 um, die 1797.12 x 1281.42 um (ratio 1.4024, 2302866 um2), utilization 54.9%
   layout: spare cells: 630 in 63 groups, 8802 um2                                          (global placement)
   layout: chain 0 on clk: 895 flops, 22380 um between flops, 211 hops between clock groups (stitching;
           chains 0 to 6: 895 or 896 flops, chain 7 on aclk: 100)
   layout: scan_enable_tree: 6472 SCE pins of net5528, 933 buffers in 5 levels
   layout: reset_clk_tree: 1923 RESET_B pins of _06479_, 290 buffers in 4 levels
   layout: worst setup slack -0.324 ns, TNS -5.14 ns                                      (placement)
   layout: 42470 cells, 763452 um2 of cells, 579746 um2 of SRAM, utilization 61.9%
   layout: 80 sink buffers clock the lanes' product and result registers late
   layout: setup slack -0.498 ns, hold slack 0.036 ns                                    (clock tree)
   layout: global route: 37.12% of the derated capacity, overflow 0, 4950180 um of wire
   layout: global route, final setup: WNS -0.408 / 1.642 ns, TNS -10.26 / 0.00 ns (slow / fast), 70 failing endpoints
   layout: detailed route: 0 violations after iteration 13, 3944019 um of wire, 407632 vias
   layout: routed setup: WNS -0.047 / 1.648 ns, TNS -0.05 / 0.00 ns (slow / fast), 2 failing endpoints
   layout: 233 cells added, moved or resized, 551 nets touched, 352 wires destroyed       (4_2_eco)
   layout: routed setup: WNS -0.283 / 1.650 ns, TNS -1.05 / 0.00 ns (slow / fast), 15 failing endpoints
   layout: 25 cells added, moved or resized, 69 nets touched, 48 wires destroyed          (4_3_eco)
   layout: routed setup: WNS -0.030 / 1.648 ns, TNS -0.03 / 0.00 ns (slow / fast), 1 failing endpoints
   layout: resize on the extraction, pass 1: 3 cells, setup WNS -0.025 ns                 (4_4_eco)
   layout: lane clock skew: 7 chains (below)
   layout: after the repair on the extraction setup: WNS 0.135 / 1.648 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: 10 cells added, moved or resized, 21 nets touched, 21 wires destroyed
   layout: detailed route: 0 violations after iteration 4, 3962449 um of wire, 410751 vias
   layout: extracted setup: WNS 0.133 / 1.633 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints   (finish)
   layout: extracted hold: WNS 0.130 / 0.029 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: 46355 cells, 829776 um2 of cells

Run R6's placement read -0.324 ns where release 2.1's read -0.057 ns, and its global route
-0.408 ns against -0.165 ns: the two added flops and 19 cells gave a different placement, in which
lane 0's multiplier came out slower. The spare placement found 63 groups enough to bring every
register within reach (release 2.1: 64). The ECO rounds of run R6 ended at -0.024 ns on
``u_lane[0].product[26]``: the resizer's first round took the routed -0.047 ns to -0.283 ns on its
own estimates, the second back to -0.030 ns, and the repair on the extraction found no larger size
on the path (3 cells resized, -0.025 ns).

Lane clock skew
---------------

Run R6's failing endpoint and the next eight under +0.12 ns at 130 MHz were all product registers
of lane 0. An OpenSTA session on run R6's sign-off database and parasitics (not committed) read,
for those registers, at least +0.60 ns of setup on the paths that start at them (slow corner) and
at least +0.167 ns of hold on the paths into them (fast corner). Their clocks come through the
chains of two sink buffers that the clock tree stage puts ahead of the lanes' product and result
registers. The ECO's last round (commit f12ec7e) now swaps the first buffer of such a chain, which
drives only the second, for the smallest delay cell of ``ECO_SKEW_CELLS`` that brings the chain's
registers to the ECO margin (0.2 ns), else the one that gains most, judged on the extraction and
kept only where the worst setup, the failing count and hold keep what the round asks. In run R7
it swapped seven chains, all of lane 0's product registers:

::

   lane_clock_delay_1211129 sg13g2_buf_4 -> sg13g2_dlygate4sd2_1, -0.025 -> 0.135 ns
   lane_clock_delay_611123  sg13g2_buf_4 -> sg13g2_dlygate4sd1_1,  0.073 -> 0.155 ns
   lane_clock_delay_011117  sg13g2_buf_4 -> sg13g2_dlygate4sd2_1,  0.117 -> 0.271 ns
   lane_clock_delay_811125  sg13g2_buf_4 -> sg13g2_dlygate4sd1_1,  0.143 -> 0.219 ns
   lane_clock_delay_1011127 sg13g2_buf_4 -> sg13g2_dlygate4sd1_1,  0.148 -> 0.227 ns
   lane_clock_delay_1611133 sg13g2_buf_4 -> sg13g2_dlygate4sd1_1,  0.151 -> 0.248 ns
   lane_clock_delay_211119  sg13g2_buf_4 -> sg13g2_dlygate4sd1_1,  0.179 -> 0.266 ns

A trial of the same round on run R6's 4_3_eco database, run by hand before the commit, gave the
same seven swaps and the same routed figures.

Sign-off
--------

Run R7's make signed the final database off at both grades side by side, wrote the views and ran
every own check, and **ended with exit status 0** at 13:49:16 UTC (87 minutes from the restart):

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
     - Release 2.1 at 130 / 120 MHz (runs R4 and R5)
   * - setup, func
     - +0.133 / +1.270 / +1.677
     - +0.774 / +1.511 / +1.918
     - +0.185 / +1.254 / +1.666 and +0.727 / +1.495 / +1.907
   * - setup, shift
     - +12.987 / +15.761 / +17.342
     - +12.987 / +15.761 / +17.342
     - +13.815 / +16.197 / +17.444
   * - hold, func and shift
     - +0.186 / +0.104 / +0.051
     - +0.186 / +0.104 / +0.051
     - +0.200 / +0.108 / +0.050
   * - output hold, func and shift
     - +0.256 / +0.139 / +0.069
     - +0.256 / +0.139 / +0.069
     - +0.158 / +0.083 / +0.037
   * - output setup, func
     - +0.675 / +1.416 / +1.832
     - +0.916 / +1.657 / +2.073
     - +0.646 / +1.397 / +1.815 and +0.887 / +1.638 / +2.056

The worst setup path at 130 MHz is still ``u_lane[0].u_multiply.m1_carry[25]`` into
``u_lane[0].product[26]``, now at +0.133 ns, and the worst hold path at the fast corner is the scan
path from ``u_lane[0].u_add.a1_sign`` into ``u_lane[0].product[15]`` (+0.051 ns), one of the
registers that the skew clocks later. The goals of both configurations passed: setup +0.133 ns at
130 MHz (goal +0.10), hold +0.051 ns in both modes (goal +0.02), power and area below.

Other figures of both sign-offs, one database:

- Power over the workload window (106,915 to 196,605 ns at 8.333 ns): 32.18 mW at 120 MHz
  (clock 10.45, sequential 12.73, combinational 8.02, macros 0.99, leakage 0.013) and 34.87 mW at
  130 MHz (goals 44.4 and 48.1; release 2.1: 32.03 and 34.71 mW, from another placement).
- 46,355 cells, 829,776 um2 (goal 832,073; release 2.1: 829,092 um2), 630 of them spares.
- DRC: 862 KLayout rules, no violation. LVS: 121,037 instances, 46,432 nets and 364 ports
  compared. Antenna, routing, electrical and grid pass.
- Static IR drop 0.076% at 120 MHz and 0.083% at 130 MHz (limit 3%).
- Clock slew 124.82 ps at ``u_register_file/entry[652]`` (limit 150 ps; release 2.1:
  115.42 ps). Port skew 0.355 ns on ``clk`` and 0.028 ns on ``aclk`` in ``func`` (limit 0.5 ns).
- Mutants: 28 of 30 caught and 2 proven equivalent by sign-off itself, and 18 of 20, survivors 9,
  11, 102 and 104 (the list and their proofs are in ``tb/README.md``). Coverage 99.9% of lines and
  98.8% of branches: the new ``stop_pending`` branches are not reached by the locked bench.
- Update 168 cycles, round 1,344 cycles, as release 2.1.

The project's own checks after the sign-offs all passed: SRAM input registers (292, none with an
asynchronous reset), register copies, floorplan, the four-state reset simulation, the scan shift
(8 chains, 6,368 flops), the spare check (630 cells in 63 groups, every register within 134.4 um
of a group's centre), the SRAM clock check on the final database with sign-off's extraction (lead
1.832 ns slow and 0.718 ns fast, ``aclk`` minus ``clk`` -0.061 / +0.058 ns), the register file
reports (``runs/register_file_2_2.rst`` at 130 MHz, worst port +0.382 ns, 18.7% of standard-cell
area; ``runs/register_file_2_2_120.rst``, worst port +1.023 ns), ``make check-views`` (66
comparisons within 20 ps) and ``make cell-classes``:

::

   class                                 cells   area (um2)
   synthesized                           34543       689978
   tree                                   2719        49832
   scan and reset trees                   1231        10299
   hold                                    530         8655
   repair                                 5188        49308
   ports                                   352         5109
   ties                                    809         5871
   antenna                                 353         1921
   spares                                  630         8802
   all placed cells (no fill)            46355       829776

Views
-----

The hand-off views of the signoff target are written by a make that takes the final database as
made (``-o``). In run R7, which restarted on run R6's build folder, that kept run R6's LEF
abstract: it was the only view not newer than the final database. It was written again by ``make
views`` in the same clone after the run (13:49 UTC), and the signoff target now removes every view
that is not newer than the final database before it writes them (Makefile at the head). The
other views were written from run R7's database during the run. Every ``PIN`` block of the new
abstract equals release 2.1's (run R5's) but for its ``ANTENNAGATEAREA`` (27 AXI4-Lite and scan
input pins changed between 0.1092 and 0.3146 um2 on Metal2), and the obstructions are unchanged.

The spare list ``runs/spares_2_2.tsv`` and the layout picture ``runs/layout_2_2.png`` were written
from run R7's final database by ``make spare-list`` and ``make layout-picture`` at the head. Read
from that list by a short script (not a project check), 100 of the 630 spare cells lie more than
20 um (Manhattan) from their group's median place, up to 170 um in group 8 (release 2.1: 86, up to
117 um); the spare check does not bound a group's spread.

Tests of the fixes
------------------

``make test-control`` (``tests/control``, part of ``make test``) fails all four of its runs on
release 2.1's RTL (tag v2.1): 6 of 24 ``rst_n`` offsets per ``aclk`` phase with a handshake at E+1
or E+2, each answered with SLVERR, and every restart case going on with cavity 4 (or cavity 0 of
the old round) 168 cycles after the stopped slot's drive output. On the head it passes: no
handshake between the reset entry and exit in 48 offsets, 771 transfers, and 28 restarts whose
next drive output is cavity 0's, 169 cycles on. The locked bench passes in both sign-offs, and
``make test-equivalence`` compares it against release 2.0's RTL with release 2.0's ``rst_n``
delayed by one ``clk`` cycle: no difference in 615,416 ``clk`` and 307,704 ``aclk`` cycles
(without the delay, 934 differences in 6 of the 10 runs).

Not checked
-----------

- Run R7 is not a run from an empty build folder: it reused run R6's databases up to the routed
  one, and its first two ECO rounds repeated run R6's figures exactly. No run has built commit
  f12ec7e from an empty folder.
- The flow's own timing of the final database reads +0.133 ns (slow) and +0.029 ns hold (fast);
  the flow's SDC times ``scan_mode`` as a ``clk`` input, and its path through the front end's new
  reset warning carries a hold delay cell at global route (``hold11434``, 0.84 ns at the slow
  corner), which sign-off does not time.
- The lane clock skew is judged by the flow's timing of the ECO round; its margin at sign-off is
  +0.133 ns against the goal of +0.10 ns.
