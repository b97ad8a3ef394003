Trials T1 to T5: the 130 MHz grade at placement, clock tree and global route
============================================================================

Each trial is a clone of the named commit with the locked files beside it, built with ``make`` up to
the stage shown, at the pinned thread counts, in a build folder of its own. Trial T4 was also routed
in detail and taken through the three ECO rounds; no trial reached the finish stage or sign-off. The flow's own figures are those of each stage's ``layout:`` lines (slow corner, with the
grade's flow constraints). The classes come from ``scripts/grade_paths.tcl`` with
``SPEF=placement`` or ``SPEF=global_route`` on the stage's database and ``scripts/grade_paths.py``,
with the rules of run G1, at the slow corner with the grade's functional constraints. At the clock
tree they count register-to-register paths on the placement estimate with propagated clocks.

Trials
------

=====  ==========  ==================================================================================
Trial  Commit      What it adds
=====  ==========  ==================================================================================
T1     e008428     release 1.1 folded into the RTL, the grade's constraints, release 1.0's core, ties
                   in 40 um squares
T2     5a86d7f     the select copies, pre-decoded write selects, one-hot load source and the second
                   ROM (design review, Speed grade 130 MHz review)
C1     on T1       the clock gates hung on the register tree, three variants (not kept)
T4     41f2a8e     the lanes' product and result registers clocked late by two sink buffers
T5     ec1b20e     the control registers' request fields loaded in every idle cycle
=====  ==========  ==================================================================================

T0, the first try of the folded RTL (commit 12fe045), sized its die from the new cell area
(1,797.60 x 1,281.42 um), and its global placement diverged in its last iterations (HPWL 3.66 m
against 2.09 m in run P19). It was stopped at the clock tree, and ``CORE_SIZE`` now keeps release
1.0's core. T3 was a synthesis with ABC's delay target at 5.5 and 4.0 ns instead of the period:
609,041 and 609,193 um2 against 609,037 um2, the same mapping, so it was not placed.

Stage figures
-------------

=====================================  ======================  ======================  ======================
Figure                                 T1                      T2                      T4
=====================================  ======================  ======================  ======================
cells / area at placement              41,535 / 713,110 um2    42,257 / 760,622 um2    as T2
placed utilization                     59.5%                   61.7%                   as T2
ties (tie-high / tie-low)              790 / 127               886 / 195               as T2
placement, worst / TNS (ns)            -0.366 / -10.69         -0.917 / -18.27         as T2
clock tree, worst / TNS (ns)           -0.995 / -23.93         -1.112                  -0.641
clock tree, failing reg-to-reg         58                      64                      31
global route, usage / overflow         37.73% / 0              36.62% / 0              36.67% / 0
global route, first (ns, endpoints)    -2.126, 665             -1.128, 304             -0.697, 268
global route, final (ns, endpoints)    crashed in repair       -0.692, 101             -0.420, 81
hold after the route's repair, fast    -0.333                  -0.058                  -0.071
=====================================  ======================  ======================  ======================

T5 (commit ec1b20e) was built to the clock tree: 42,279 cells and 759,807 um2 placed (61.7%), -0.597
ns (TNS -15.52) at placement and -0.482 ns at the clock tree, hold +0.020 ns, SRAM lead 2.122 /
0.830 ns, ``aclk`` minus ``clk`` +0.118 / +0.089 ns. At its clock tree the host access class fails no
endpoint (T4: 17 at -0.641 ns), and the lanes fail 31 at -0.482 ns, now in lane 1
(``m1_sum[25]`` into ``product[9]``): the RTL change gave another placement, and the lanes' M2 stage
moves by up to 0.5 ns from one placement to the next (T1 -0.366, T2 -0.917, T5 -0.597 at placement
with ideal clocks). T5 was not taken to global route, so that T4's detailed route had the cores.

T2's placement and T4's are the same database: both rebuilt every stage from the same inputs, and
the placement lines agree to the last digit.

Classes
-------

============================  ===========  ===========  ===========  ===========  ===========
Class (count, worst ns)       T1 tree      T2 tree      T4 tree      T2 route     T4 route
============================  ===========  ===========  ===========  ===========  ===========
register file read ports      0            0            0            0            0
register file write ports     0            0            0            0            0
write-through bypass          0            0            0            0            0
drive converter               0            0            0            1, -0.004    0
port interfaces               0            0            0            0            2, -0.153
lanes                         58, -0.995   39, -0.416   14, -0.146   66, -0.691   36, -0.420
reciprocal                    0            0            0            26, -0.365   21, -0.315
sequencer and control         0            25, -1.111   17, -0.641   8, -0.076    15, -0.072
============================  ===========  ===========  ===========  ===========  ===========

T4's two port paths are ``rc_ready`` into ``rc_cavity[0]`` and ``[2]`` (-0.153 and -0.018 ns).

The classes of run G1 that the RTL changes address, the register file's read and write ports and
the bypass, fail no endpoint at T2's global route, against 275 at -0.44 ns in run G1. The
sequencer's worst is now ``u_sequencer.read_cycle[3]`` into ``read_select[295]`` at -0.076 ns
(8 buffers, 2.77 ns). What is left is in the lanes and the reciprocal, where the paths are logic:
the worst lane path at T2's route, ``m1_carry[25]`` into ``product[1]``, has 34 cells for 7.09 ns
and 0.07 ns of wire, and its capture clock arrives 0.40 ns before the launch clock with the
derates.

Causes and fixes
----------------

T1 and the first run of T2 crashed at global route in ``GlobalRouter::removeNet`` when
``remove_rebuffer_chains`` merged nets after the setup repair (``Signal 11``). Opening the
incremental route before the repair did not help; the stage now keeps the rebuffer chains there.

T2's clock tree failed 25 endpoints from ``request_toggle`` and ``aclk_reset`` into
``u_control_registers.access_register`` at -1.111 ns, 4.87 ns of it in 10 buffers: the acceptance of
a host request enabled about 80 flops, among them ``host_write_data``, which the placer puts near the
memories. T5 loads those fields in every idle cycle (commit ec1b20e); the testbench and the mutant
proofs pass on it.

C1 moved the 63 clock gates, which the tree builder puts on a tree of their own from the root, onto
the register tree. It raised the reconvergence credit on gated paths from 0.083 to 0.22 to 0.30 ns,
but after the stage's repair no variant gained on setup (worst -0.917 to -0.989 ns against -0.995,
TNS within 2 ns), one lengthened the root wire to a 1.19 ns slew, and the register arrivals spread
wider, so the flow keeps the tool's tree. Fewer repeaters in the register tree (100 to 200 um)
were worse on every figure.

T4 delays the clock of the lanes' product and result registers by two sink buffers on each of
their leaf nets (110 buffers). The lanes' worst at the clock tree went from -0.416 to -0.146 ns and
their failing endpoints from 39 to 14, and at global route from -0.691 ns (66) to -0.420 ns (36),
with the stages after those registers still passing. The global route estimate reads the lanes'
M2 path 0.27 ns worse than the clock tree stage did.

T4 in detail
------------

From T4's global route (-0.420 ns, overflow 0) the route stage and the ECO rounds ran with the
flow as committed (``make build/layout/4_4_eco.odb``, 12 threads). The figures are the flow's own,
on its extraction, slow / fast corner::

   layout: detailed route: 0 violations after iteration 4, 3902158 um of wire, 402644 vias
   layout: antenna repair round 1: 31 nets
   layout: detailed route: 0 violations after iteration 2, 3902761 um of wire, 402872 vias
   layout: routed setup: WNS 0.077 / 1.698 ns, TNS 0.00 / 0.00 ns (slow / fast), 0 failing endpoints
   layout: routed hold: WNS 0.091 / -0.133 ns, TNS 0.00 / -1.04 ns (slow / fast), 18 failing endpoints

==============================  ==============================  =============================
Stage                           Setup, slow / fast (ns)         Hold, slow / fast (ns)
==============================  ==============================  =============================
routed (4_route, extracted)     +0.077 / +1.698, 0 failing      +0.091 / -0.133, 18 failing
4_2_eco (resizer round)         259 cells, 607 nets touched, routed to 0 violations
4_3_eco, its extraction         -0.096 / +1.698, 6 failing      +0.155 / +0.035
4_4_eco, its extraction         +0.082 / +1.699, 0 failing      +0.156 / +0.039
4_4_eco, after its repair       +0.211 (estimate on the         +0.156 / +0.039
                                extraction), 7 cells, 17 nets
==============================  ==============================  =============================

Every round routed its touched nets to 0 violations and left no antenna. The detailed route took
4 iterations against run P19's 42, at 36.67% of the derated capacity. ``remove_rebuffer_chains``
ran in the ECO rounds on the routed database without the crash seen at global route. The last
round's repair left one slew, capacitance or fanout violation, which its own extraction would
judge in the finish stage. The finish stage completed, and ``signoff run`` of both configurations
on T4's final database was stopped unfinished at the end of the session. Before it was stopped,
the 130 MHz run had passed lock, design, size, structure, equiv, antenna, placement, crossings,
bench, coverage, grid, parasitics, electrical, slack (36 of 36), corners, lvs, rtl, exceptions,
constrained, clocks and sdc, and failed power: "the workload test=workload runs clk at 8.334 ns,
and the mode func signs it off at 7.692 ns; pass the bench that period in power.workload". The
grade's configuration must give the workload run its own period. DRC, IR, mutants, gatesim, faults,
goals and record had not finished, and the 120 MHz run had passed the same checks up to bench. So
there is no verdict yet, none of these figures is a sign-off figure, and T4 is commit 41f2a8e,
before the control registers' change of T5.

T4's final database was then read by the project's own checks and by the checks that the stopped
runs left, with the scripts, flow and configurations of commit b3678d6 in T4's checkout (its RTL
and database stay T4's):

- ``signoff run signoff/kenmare_kf_130.toml --only power`` with the workload given
  ``+period_ns=7.692``: pass, 51.444 mW over the workload window (98,679 to 181,460 ns).
- ``make signoff-checks``: SRAM input registers, register copies, floorplan, four-state reset,
  scan shift (8 chains, 6,268 flops) and both register file reports pass (worst port +0.416 ns at
  130 MHz, +1.057 ns at 120 MHz). The SRAM clock check fails on both databases:

  ::

    sram_clock_check: slow aclk minus clk 0.360 ns, at most 0.30 ns allowed      (3_cts.odb)
    sram_clock_check: slow aclk minus clk 0.348 ns, at most 0.30 ns allowed      (5_final.odb)
    sram_clock_check: fast SRAM lead 0.572 ns, at least 0.60 ns needed           (5_final.odb)

  The clock tree stage had judged the same tree with its own estimate (slow wire capacitance scaled
  by 1.3) and reported ``aclk`` 0.182 / 0.116 ns after ``clk`` and a lead of 1.730 / 0.660 ns
  (slow / fast). Sign-off's extraction put ``aclk`` 0.166 ns (slow) and 0.081 ns (fast) further
  after ``clk`` and took 0.088 ns off the fast lead. The clock tree stage now keeps 0.12 ns over the
  fast lead's limit instead of 0.05 ns and trims a later ``aclk`` from 0.1 ns instead of 0.2 ns
  (commit 8c78ad2). Sign-off timing had passed on T4 (slack 36 of 36), so the failure is one of the
  plan's clock margins, not a timing miss.
- ``signoff run signoff/kenmare_kf_130.toml --only drc,ir,gatesim,faults,goals -j 3``: gatesim 20
  of 20, IR drop 0.184% (2.209 mV), DRC 0 violations (3,338 s) and faults 1 of 1 pass; goals
  stopped with an error, since a run of these checks alone measures no cycle or area figure.
- ``make cell-classes`` failed with "110 added cells match no class": the lanes' clock delay
  buffers (``lane_clock_delay_*``) were not in the tree class. They are now (commit b3678d6).

Not checked
-----------

Only T4 was routed and extracted, and no trial was signed off. Hold was repaired at
the clock tree only; the global route's fast-corner hold misses are left to the ECO rounds, as in
release 1.0. The flow's fast-corner hold of the west capture registers (design review case G13)
was not read out per endpoint. The shift mode was not timed. T4's global route is the estimate only;
its detailed route is given below when it was run.
