Runs P16 and P17: an ECO round that repairs on the extraction
=============================================================

Run P15 (``p14_calibrated_estimates.rst``) missed setup at the slow corner by 0.338 ns on one
endpoint and the slew limit on four pins, all on the register file's read nets, and the floorplan
check of the project failed on two bus cells outside their channel. This record covers what was
read on run P15's databases, the changes of commits 54a28d6, 5d830b5 and bfc2175, run P16 (the
ECO and everything after it, on run P15's routed database) and run P17, the closing run, which is
``make signoff SIGNOFF_FLAGS=--record`` on a clone of the repository from an empty build folder.

Why two resizer rounds left misses
----------------------------------

The ECO's resizer estimates every net that it changes from placement. On run P15's second-round
database (``4_3_eco.odb`` with its own extraction), the two nets under the slew misses were
2-pin nets from an ``sg13g2_nor3_2`` (the largest size of that cell) to a load 351 um away:

.. list-table::
   :header-rows: 1

   * - Net (``u_register_file/``)
     - Placement estimate
     - Extracted
     - Slew at the load, slow corner
   * - ``_06272_`` (``_09046_/Y`` to ``_09047_/A_N``)
     - 79 fF of wire
     - 288 fF of wire
     - 2.90 ns (limit 2.507 ns)

``repair_design -verbose`` on that database (``slew_margin`` 30) found the miss, named the net
among those it repaired and left it as it was: its buffering judges the net on the estimate, on
which ``sg13g2_nor3_2`` drives the wire well within the limit. The setup miss was the same kind:

::

     Cap     Slew    Delay     Time   Description   (run P15, sign-off parasitics, slow corner)
   0.176    0.901    0.887    5.766 v u_register_file/fanout9579/X (sg13g2_buf_1)
   0.194    0.996    1.042    6.807 v u_register_file/fanout9578/X (sg13g2_buf_1)
   0.101    1.530    1.237    8.930 ^ u_register_file/_09128_/Y (sg13g2_o21ai_1)
   0.058    1.046    1.351   10.281 v u_register_file/_09132_/Y (sg13g2_nand3_1)
   0.064    0.884    0.844   11.466 v _26012_/Y (sg13g2_nand3_1)
                                    -0.339   slack (VIOLATED)

``sg13g2_o21ai_1`` and ``sg13g2_nand3_1`` have no larger size in the library, and the two
``sg13g2_buf_1`` fanout buffers were sized by the resizer on estimated loads. A third resizer
round had crashed (signal 11 in ``repair_timing``).

What changed
------------

- Commit 54a28d6: a third ECO round, ``4_4_eco``, repairs on the extraction itself
  (``flow/lib/eco_repair.tcl``). For each failing path below the ECO's setup margin (0.2 ns), and
  each driver on it in order of its output slew, it tries the larger sizes of the cell. A resized
  cell keeps its nets and their extracted parasitics, so the timer judges each size on the
  extraction; a size is kept where the worst path through the driver to the endpoint gains, and
  the worst setup slack, the failing endpoint count and hold (down to 0.05 ns) keep what they
  had. A driver with no larger size and an output slew over 0.6 ns gets an ``sg13g2_buf_4``
  beside it, which takes over its routed wire; it stays only if the path gains 20 ps. Slew and
  capacitance misses get the smallest larger size that clears them, or a buffer where the cell
  has none. The first two rounds still repair with the resizer (hold and fanout need it). The
  same commit moves the bus-cell clamp before the ECO's lock, so that bus cells outside their
  channel are moved.
- Commit 5d830b5: the third round also resizes the driver of a register clock net whose
  slow-corner slew passes 0.217 ns. Sign-off bars 150 ps at the typical corner, which the ECO does
  not load; run P15 read 148.85 ps there and 232 ps at the slow corner on its worst clock pin
  (run P14: 151.62 ps on the same pin). On run P15's second-round database that is one leaf,
  ``clkbuf_3_4_0_u_register_file/gen_entry[8].entry_clk``, ``sg13g2_buf_8`` to ``sg13g2_buf_16``,
  0.232 to 0.151 ns at the slow corner, setup and hold unchanged.
- Commit bfc2175: run P16's first round moved the two bus cells (``wire9165``, ``wire9166``) 2 um
  into the history channel, onto locked buffers of the same bus, and the legalizer put them back
  1.76 um west of the SRAM column. After the legalizer, bus cells outside their channel now move
  10 um further in per try, every other cell locked; on run P16's first-round database one try
  placed them at x = 1,006.08 and 1,002.72 um, inside the channel.

The repair on the extraction, read before routing on run P15's databases (probes, not runs):

.. list-table::
   :header-rows: 1

   * - Database
     - Before
     - Buffers, resizes
     - After, on the extraction
   * - ``4_3_eco.odb`` (after two resizer rounds)
     - -0.339 ns, 1 endpoint; 4 slew pins
     - 3 buffers (2 for slew, 1 after ``_09128_``), 1 resize
     - +0.212 ns; no slew or capacitance miss
   * - ``4_route.odb`` (before any ECO)
     - -1.478 ns, 11 endpoints; 22 electrical misses
     - 11 buffers, 29 resizes
     - +0.203 ns; hold -0.060 ns (fast) and 10 fanout misses left for the resizer

Run P16
-------

``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit 54a28d6, with the stages up to the
detailed route taken from run P15's build (run P14's, commit 6daf527; their content stamps
matched). Its make process was stopped during the first ECO round; that round's openroad ran
on to its end and wrote ``4_2_eco.odb``, and a second ``make signoff`` went on from there.

- ECO rounds 1 and 2 as in run P15: -1.478 ns routed, -0.681 ns (12 endpoints) after round 1,
  -0.339 ns (1 endpoint) after round 2, 4 slew misses.
- Round 3 (on the extraction): 2 buffers for the slew misses (after ``_09046_`` and ``_15861_``,
  both ``sg13g2_nor3_2``), 1 buffer after ``_09128_`` (the path through it -0.339 to +1.125 ns),
  1 resize (``_22993_``, ``sg13g2_nor2_1`` to ``sg13g2_nor2_2``); +0.212 ns on the extraction
  before routing; 4 cells changed, 9 nets touched, 6 wires destroyed; detailed route 0
  violations, 4,047,384 um, 408,398 vias; no antenna violation.
- Finish stage, extracted: setup +0.164 / +1.885 ns, hold +0.161 / +0.037 ns (slow / fast), no
  slew, capacitance or fanout miss; 46,440 cells, 788,634 um2.
- Sign-off (signoff 1.6d) read SIGNOFF FAIL with 27 checks passed, and slack and electrical failed
  only on their ``signoff/pending`` rows, under which nothing failed. Setup ``func`` +0.164 ns
  slow (``u_sequencer.slot_cycle[2]`` to ``read_select[0]``), +1.579 typical, +1.961 fast;
  ``shift`` +12.210 / +15.283 / +17.048 ns; hold +0.145 / +0.073 / +0.021 ns in both modes;
  clock slew 146.04 ps (``u_register_file/entry[272]``, typical corner); port skew 0.254 ns
  (``clk``) and 0.012 ns (``aclk``) at the slow corner; worst capacitance 261.2 fF of 300.
- Own checks: floorplan FAILS on the two bus cells (commit 54a28d6 has no retry); the others pass.

Run P17
-------

``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit bfc2175 with an empty build folder:
synthesis, the layout stages, the three ECO rounds, the finish stage, the views, the sign-off run
and the own checks under one make. Before its sign-off step the clone was fast-forwarded to commit
9620ee1, which changes only ``signoff/pending`` (the setup and slew rows go, since run P16 read
nothing under them) and the expected line of the release fault in ``signoff/kenmare_kf.toml``
(see Release run below); no input of a build stage changed. The make exited with an error on the
cell classes check alone (see below).

- Synthesis to the detailed route: each stage's log lines equal run P14's (the content stamps of
  those stages equal too): 35,852 cells synthesized, 42,487 placed (718,319 um2), global route
  overflow 0, detailed route 0 violations from iteration 37, antenna rounds of 30 and 2 nets,
  4.01 m of wire. The databases differ from run P14's in their bytes only.
- ECO round 1 (resizer): -1.478 ns routed (11 endpoints), hold -0.060 ns fast (36 endpoints), 22
  electrical misses; the two bus cells moved into their channel and, after the legalizer put them
  back, 10 um further in; 351 cells, 764 nets; antenna round of 35 nets.
- ECO round 2 (resizer): -0.590 ns routed (8 endpoints), 6 electrical misses; 41 cells, 107 nets.
- ECO round 3 (on the extraction): -0.004 ns routed (1 endpoint), 4 slew misses. Buffers after
  ``_09046_`` and ``_08096_`` (both ``sg13g2_nor3_2``) for the slew misses; buffers after
  ``_15861_`` (``sg13g2_nor3_2``, the failing path -0.004 to +1.735 ns through it), ``_09128_``
  (``sg13g2_o21ai_1``) and ``_12268_`` (``sg13g2_nor4_2``); ``fanout6230`` resized from
  ``sg13g2_buf_1`` to ``sg13g2_buf_2``; the entry clock leaf
  ``clkbuf_3_4_0_u_register_file/gen_entry[8].entry_clk`` from ``sg13g2_buf_8`` to
  ``sg13g2_buf_16`` (0.234 to 0.152 ns at the slow corner). +0.211 ns on the extraction, no
  electrical miss; 7 cells, 14 nets; detailed route 0 violations, 4,046,449 um, 408,392 vias; no
  antenna violation.
- Finish stage, extracted: setup +0.206 / +1.884 ns, hold +0.164 / +0.036 ns (slow / fast), no
  slew, capacitance or fanout miss; 46,442 cells, 788,778 um2.

Sign-off (signoff 1.6d): **SIGNOFF PASS**, 29 checks passed; lock, frozen, rebuilt, levels and
record not applicable (the clone has no locked copy beside it; the record check wrote 17 figures
to ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Check
     - Run P15
     - Run P16
     - Run P17
   * - setup ``func`` slow / typical / fast (ns)
     - -0.338 / +1.579 / +1.961
     - +0.164 / +1.579 / +1.961
     - +0.206 / +1.579 / +1.961
   * - setup ``shift`` slow / typical / fast (ns)
     - +12.216 / +15.287 / +17.050
     - +12.210 / +15.283 / +17.048
     - +12.186 / +15.270 / +17.041
   * - hold slow / typical / fast, both modes (ns)
     - +0.145 / +0.073 / +0.021
     - +0.145 / +0.073 / +0.021
     - +0.147 / +0.074 / +0.021
   * - slew, capacitance, fanout
     - slew fails on 4 pins (2.879 ns, limit 2.507)
     - pass (capacitance 261.2 fF of 300)
     - pass (capacitance 266.8 fF of 300)
   * - clock slew, typical corner (ps, limit 150)
     - 148.85
     - 146.04
     - 118.61 (``u_register_file/entry[98]``)
   * - port skew ``clk`` / ``aclk``, slow corner (ns)
     - 0.254 / 0.012
     - 0.254 / 0.012
     - 0.255 / 0.012
   * - IR drop VDD / VSS
     - 0.16% / 0.30%
     - 0.16% / 0.30%
     - 0.16% (1.92 mV) / 0.31% (3.67 mV)
   * - power at the workload, typical corner
     - 40.10 mW
     - 40.10 mW
     - 40.09 mW
   * - routing, DRC, LVS, antenna
     - pass
     - pass
     - pass (4.05 m of wire, 408,408 vias; LVS compared 124,803 instances, 46,649 nets, 364 ports)
   * - floorplan check (own)
     - fails, 2 bus cells outside
     - fails, 2 bus cells outside
     - passes, 784 bus cells, none outside

Worst setup path at sign-off (slow corner, ``func``; the tree's buffers left out of the excerpt)::

   Startpoint: lane_result_destination[7]$_DFF_P_
   Endpoint: u_register_file/entry[277]$_DFF_P_
   Fanout       Cap      Slew     Delay      Time   Description
                       0.0797    0.0017    3.7667 ^ lane_result_destination[7]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
        2   54.8456    0.2936    0.5678    4.3345 v lane_result_destination[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        8   78.0878    0.4060    0.4953    4.8299 v fanout10206/X (sg13g2_buf_1)
        8   53.3315    0.2821    0.4417    5.2715 v u_register_file/fanout10205/X (sg13g2_buf_1)
        8   41.3724    0.4210    0.4999    5.7715 v u_register_file/_12598_/Y (sg13g2_nand2b_1)
        1    8.9513    0.3538    0.4031    6.1746 ^ u_register_file/_13845_/Y (sg13g2_nor4_1)
        6  210.2285    0.6716    0.6313    6.8058 ^ u_register_file/fanout6934/X (sg13g2_buf_2)
        5  252.3527    0.8023    0.8544    7.6602 ^ u_register_file/fanout6929/X (sg13g2_buf_2)
        8  108.4551    0.6877    0.7970    8.4572 ^ u_register_file/fanout6928/X (sg13g2_buf_1)
        1   27.9116    0.2922    0.4521    8.9093 v u_register_file/_13848_/Y (sg13g2_nor2b_1)
        5  239.0965    0.6206    0.6695    9.5788 v u_register_file/fanout6211/X (sg13g2_buf_2)
        6  165.0515    0.8522    0.9268   10.5056 v u_register_file/fanout6210/X (sg13g2_buf_1)
        1    5.2808    0.2764    0.4898   10.9954 ^ u_register_file/_13881_/Y (sg13g2_a221oi_1)
        1    3.8206    0.2012    0.1219   11.1173 v u_register_file/_13882_/Y (sg13g2_a21oi_1)
                       0.2012    0.0004   11.1177 v u_register_file/entry[277]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          11.1177   data arrival time
                       0.0813    0.0124   11.8861 ^ u_register_file/entry[277]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   11.6361   clock uncertainty
                                 0.0698   11.7059   clock reconvergence pessimism
                                -0.3820   11.3239   library setup time
                                           0.2061   slack (MET)

This is a write-port path into a register file entry, above the third round's 0.2 ns aim before
its route, so that round left it alone; its fanout buffers are still ``sg13g2_buf_1`` and
``sg13g2_buf_2`` on 108 to 252 fF.

Worst hold path at sign-off (fast corner, ``func``)::

   Startpoint: rf_probe_q[17] (input port clocked by clk)
   Endpoint: u_sample_port.capture_sample[35]$_DFF_PN0_
                                 0.0000    1.3991 v input external delay
        1    9.9292    0.0144    0.0047    1.4038 v rf_probe_q[17] (in)
        1   55.3544    0.0394    0.0594    1.4632 v input4654/X (sg13g2_buf_4)
                       0.0431    0.0088    1.4720 v u_sample_port.capture_sample[35]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                       0.0318    0.0008    1.4984 ^ u_sample_port.capture_sample[35]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                 0.0500    1.5484   clock uncertainty
                                -0.0979    1.4505   library hold time
                                           0.0214   slack (MET)

Own checks on the final database (``make signoff``'s own part): SRAM input registers (292, none
with an asynchronous reset), floorplan and outline (die 1,797.12 x 1,281.42 um, ratio 1.4024; 784
bus cells, none outside their channels), four-state reset, scan shift through all 8 chains (5,491
flops), SRAM clock lead 1.867 / 0.760 ns and ``aclk`` minus ``clk`` +0.266 / +0.163 ns (slow /
fast), the register file report (``runs/register_file.rst``, worst port +0.206 ns) and the view
check (66 comparisons within 20 ps) pass. The cell classes check failed: the ECO's new buffers,
named ``eco_4_4_eco_*``, matched no class. Commit 20e3ac1 counts ``eco_*`` as repair; ``make
cell-classes`` at that commit on the same database passes: 46,442 cells, 788,778 um2, 37.8% over
synthesis (scan 79,665 um2, repair 72,161, tree 43,742, hold 17,132, ties 14,559, ports 5,118,
antenna diodes 1,557).

Release run
-----------

``signoff run signoff/kenmare_kf.toml --release`` ran once on run P17's database after its make
and read **SIGNOFF PASS** with 30 checks passed (``release.rst``). The same command on run P16's
database had first failed the faults check: the release fault of the view check expected "against
flat", which ``make check-views`` prints in its heading on a clean copy too; commit 9620ee1 makes it
"ns against flat", and run P16's database then passed as well.
