Trials S1 to S7: release 2.1 at placement, clock tree and global route
=======================================================================

Release 2.1's changes were judged at the clock tree stage and at global route, each trial on a
clean clone of its commit with an empty build folder (``make build/layout/4_1_global_route.odb``),
or, where only one stage changed, from an earlier trial's database with ``make -o``. Run R2's
own stage databases are the reference. The power figures are ``make power-estimate`` at 120 MHz
on the stage's database, from the RTL's activity over the workload's window, against the same
estimate on run R2's database of the same stage; its clock and flop classes came within 6% and 2%
of sign-off on run R2, its combinational class 1.7 to 1.8 times sign-off's, so differences are read
by class.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Trial
     - Commit, start
     - What it judged
   * - S1
     - 5bf15ed, empty folder
     - the gated RTL (41 new clock gates) with release 2.0's flow
   * - S1c
     - working tree, S1's placement
     - the clock tree with the tree's last level sized down under the gates
   * - S2
     - d472764, empty folder; b0569ce from the stitched database
     - the flow's designed scan-enable and reset trees, spares and 80 um tie squares
   * - S3a, S3b
     - working tree, S2's placement
     - no dummy loads and the sized-down last level (S3a), and in S3b also ``sg13g2_buf_4`` as
       the tree's inner buffer
   * - S4
     - 9994f07, empty folder
     - the trees released after placement, S3a's clock tree; to global route
   * - S5
     - bc75c2c, S4's stitched database
     - the spares put back at their sites before the last legalization; to global route
   * - S6
     - working tree, S5's placement
     - the tree's last level sized down within 240 um instead of 120 um; to global route
   * - S7
     - working tree, S4's global placement
     - scan chains ordered nearest flop first with a 40 um penalty on a hop between clock
       groups (ea51049); to the clock tree

Stages
------

The flow's own lines, slow / fast corner, with the 130 MHz constraints:

::

   S1  placement: worst setup slack -0.163 ns, TNS -2.10 ns; 42319 cells, 762043 um2
   S1  clock tree: setup slack -0.937 ns, hold slack -0.003 ns
   S1  global route, final setup: WNS -0.235 / 1.656 ns, TNS -1.32 / 0.00 ns, 25 failing endpoints
   S2  ties shared: 4472 tie-high cells replaced by 654, 892 tie-low by 154
   S2  scan_enable_tree: 6471 SCE pins of net5527, 937 buffers in 5 levels
   S2  reset_clk_tree: 1922 RESET_B pins of _06610_, 293 buffers in 4 levels
   S2  reset_aclk_tree: 42 RESET_B pins of _08334_, 7 buffers in 2 levels
   S2  reset_clk_tree: latency 1.368 to 2.614 ns, worst setup or recovery slack 3.065 ns, hold or removal 0.979 ns
   S2  placement: worst setup slack -0.035 ns, TNS -0.05 ns; 42427 cells, 762547 um2
   S3a 845 tree buffers that drive only registers set to sg13g2_buf_4
   S3a clock tree: setup slack -0.549 ns, hold slack 0.018 ns
   S3b clock tree: setup slack -0.928 ns, hold slack 0.010 ns
   S4  clock tree: setup slack -0.549 ns, hold slack 0.018 ns
   S4  global route: 37.77% of the derated capacity, overflow 0, 5020675 um of wire
   S4  global route, final setup: WNS -0.134 / 1.571 ns, TNS -0.83 / 0.00 ns, 18 failing endpoints
   S4  global route, final hold: WNS -0.073 / -0.011 ns, TNS -0.09 / -0.02 ns, 2 failing endpoints
   S5  198 spare cells put back at their sites
   S5  844 tree buffers that drive only registers set to sg13g2_buf_4
   S5  clock tree: setup slack -0.474 ns, hold slack 0.041 ns
   S5  global route, final setup: WNS -0.236 / 1.586 ns, TNS -2.70 / 0.00 ns, 41 failing endpoints
   S5  global route, final hold: WNS 0.060 / 0.005 ns, TNS 0.00 / 0.00 ns, 0 failing endpoints
   S6  1104 tree buffers that drive only registers set to sg13g2_buf_4
   S6  clock tree: setup slack -0.436 ns, hold slack 0.040 ns
   S6  global route: 37.72% of the derated capacity, overflow 0, 5015750 um of wire
   S6  global route, final setup: WNS -0.164 / 1.636 ns, TNS -1.04 / 0.00 ns, 25 failing endpoints
   S6  global route, final hold: WNS 0.083 / -0.046 ns, TNS 0.00 / -0.09 ns, 6 failing endpoints
   S7  chain 0 on clk: 895 flops, 22211 um between flops, 202 hops between clock groups
   S7  (chains 0 to 7: 137,476 um and 1,032 hops; S4's order: 105,521 um and 3,788 hops)
   S7  placement: worst setup slack -0.057 ns, TNS -0.06 ns; 42369 cells, 761794 um2
   S7  clock tree: setup slack -0.452 ns, hold slack 0.042 ns

Run R2 read -0.597 ns at placement, -0.533 ns after the clock tree and -0.776 ns on 88 endpoints
at global route, and closed at +0.153 ns after detailed routing and the ECO rounds. Trial S4's
worst endpoints at global route are the reciprocal's Booth row registers (-0.13 ns) and, for hold,
two scan inputs at the slow corner (-0.01 ns), which the ECO stage repairs on the extraction.

Faults found
------------

- S2's placement stopped with signal 11 in the legalizer (``checkPadding``): the register file's
  cells were padded before the ties were shared, and a destroyed padded tie stayed in the
  legalizer's list. The padding is now set after the ties (b0569ce).
- S2's global route stopped on ODB-0373: antenna repair could not put a diode on a
  ``dont_touch`` scan-enable tree net. The trees are released after placement (9994f07).
- S4's spare check failed at the clock tree: the first legalization had moved the gain channel's
  spare groups up to 330 um east, and 13 channel registers lay 245 to 331 um from a group. The
  spares are put back at their sites before the last legalization (bc75c2c); on S5's placement
  the largest distance is 132.8 um and ``make check-spares`` passes.

Clock tree and area
-------------------

Under each clock gate the tree builder drove the registers from inner buffers rather than sink
clusters, so S1's 104 gates took the tree from 1,928 cells and 40,641 um2 (run R2) to 2,300 cells
and 52,953 um2, of which 2,157 were ``sg13g2_buf_8``. Sizing a tree buffer that drives at most
eight registers within 120 um down to ``sg13g2_buf_4`` and leaving out the dummy loads took that
back (S3a), and a tree of ``sg13g2_buf_4`` throughout (S3b) cost 0.38 ns of setup and was not kept.

.. list-table::
   :header-rows: 1

   * - Standard-cell area, um2
     - Run R2
     - S1
     - S2
     - S3a / S4
     - S5
     - S6
     - S7
   * - placement
     - 759,807
     - 762,043
     - 762,547
     - 762,547
     - 762,547
     - 762,547
     - 761,794
   * - clock tree
     - 823,057
     - 837,226
     - 838,852
     - 828,484
     - 828,439
     - 826,236
     - 821,011
   * - global route
     - 826,271
     - 839,833
     -
     - 831,690
     - 831,913
     - 829,477
     -
   * - final
     - 832,073
     -
     -
     -
     -
     -
     -

S6, with the last level sized down within 240 um (now the flow's setting), stands 3,206 um2 above
run R2 at global route. Run R2's detailed route and ECO rounds added 5,802 um2; S6 starts them
from far less failing timing, but if they add as much, the final database would hold about
835,300 um2 against the goal of 832,073 um2. The area goal is therefore open. The designed trees (1,237 buffers against 1,485), the tie squares (808 shared ties against 1,086)
and the sized-down tree pay for the 64 spare groups (640 cells, 8,941 um2) and the gates, but not
yet for the hold buffers, which the gated branches raised from 643 cells (10,877 um2) to 736
(12,396 um2) at the clock tree, nor for the tree itself, still 2,307 cells and 45,407 um2 against
run R2's 40,641 um2.

Scan order and hold (S7)
------------------------

On S6's clock tree, 370 of the 713 hold delay cells (``sg13g2_dlygate4sd3_1``) drove a scan input,
most of them in the sample port's tables (102), the history memory's staging and capture
registers (77) and the resonance port's pairs (28). A script that followed each delay cell to its
launching and capturing flops and timed 67 of those pairs at the fast corner (OpenSTA on S6's
``3_cts.odb`` with propagated clocks; not committed) found the two flops on different clock
gates, or one gated and one not, in every pair, with the capture clock 0.17 to 0.47 ns after the
launch clock (mean 0.25 ns). The tree balances the registers of one gate well, but not one gate's
branch against another's. The chains followed placement alone (a U in 15 um bands), so in the
sample port's tables, whose eight entries lie interleaved, nearly every hop changed gate: S4's
chains made 3,788 hops between clock groups.

The stitching now goes from each flop to the nearest flop left, counting a flop of another clock
group (another gate's output, or the lanes' late product and result registers) 40 um further
away than it lies (``SCAN_GROUP_PENALTY``, ea51049). On S4's global placement, penalties of 20,
40 and 80 um gave 1,725, 1,032 and 657 hops between groups for 118, 137 and 154 mm of chain wire
(S4: 106 mm); 40 um was taken. Trial S7 carried that placement through the flow's placement and
clock tree: 454 hold delay cells against 739 (7,414 against 12,068 um2) and 821,011 um2 of cells
against S6's 826,236 um2, with the same setup (-0.452 ns against -0.436 ns) and hold (+0.042 ns).
The other classes moved by less than 600 um2 (``make cell-classes`` on both clock tree databases).
S7 was not carried to global route; the closing run at ea51049 and later is the first to route it.

The hold class of ``make cell-classes`` counted the RTL's eight ``hold[0..7]`` registers among the
resizer's hold cells until b885da1; the figures of S7 and S6 in this section are with the fixed
class, and those of the earlier sections and of run R2 without it (8 ``sg13g2_sdfrbpq_1``,
508 um2, counted as hold instead of synthesized).

Power
-----

``make power-estimate`` at 120 MHz, mW:

.. list-table::
   :header-rows: 1

   * - Class
     - Run R2, clock tree
     - S1, clock tree
     - S2, clock tree
     - Run R2, global route
     - S1, global route
     - S4, global route
   * - clock
     - 14.00
     - 10.58
     - 10.99
     - 14.82
     - 11.03
     - 10.20
   * - sequential
     - 21.71
     - 12.00
     - 12.34
     - 21.75
     - 12.04
     - 12.35
   * - combinational
     - 19.39
     - 14.73
     - 14.73
     - 20.96
     - 15.88
     - 15.85
   * - total
     - 56.09
     - 38.30
     - 39.03
     - 58.51
     - 39.93
     - 39.39

S4's estimate at 130 MHz is 42.67 mW. Against run R2 at global route, S4 saves 4.62 mW of clock
and 9.40 mW of flop power at 120 MHz, and the spares' flops cost 0.34 mW. Applied to run R2's
sign-off figure of 47.74 mW, the clock and flop classes alone give about 33.7 mW, against the
goal of 44.4 mW, before any saving in the logic is counted. The savings by group are in the RTL's
commit (5bf15ed): the SRAM capture and read data, lanes, read selects, reciprocal, counters and
configuration registers.

Detailed-route repeatability
----------------------------

Run R2's global route database (``4_1_global_route.odb``, commit 8c78ad2) was routed a second
time with ``make build/layout/4_route.odb`` at the pinned 12 threads, on a machine loaded by other
runs and at a lower priority. Both routes logged the same iterations, violations, wire and vias
(0 violations after iteration 4, 3,896,326 um, 403,664 vias, and the same two antenna rounds), and
the DEF files written from the two ``4_route.odb`` are byte-identical (61,722,195 bytes, SHA-256
77a1f532...cbae). Detailed routing repeats at a fixed thread count.

Not checked
-----------

- No trial was routed in detail, so the routed timing, the ECO rounds' area, sign-off's power and
  its electrical, equivalence and structure checks on the spares and trees are not known for
  release 2.1.
- S6's setting was judged on one placement only; the clock slew of its smaller leaf drivers passed
  the clock tree stage's own check, and sign-off's slew check has not read it.
- The power estimates are not sign-off's; the combinational class is read high.
