Runs
====

Each row is one run of the flow on the whole design at the slow corner (1.08 V, 125 C) with the
specification's uncertainty and 5% derates, two lanes, five SRAMs. Slack before the clock tree is
with ideal clocks and placement parasitics. A record of each run that decided something is in this
folder under the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - P1 (``p1_abc_script.rst``)
     - before the first commit
     - placement, three ABC scripts
     - -0.556 (default script)
     - -2.7
     - not run
     - not run
     - not run
     - 1,222,730 (with SRAMs)
     - 41,289
   * - P2 (``p2_first_placement.rst``)
     - 50de904
     - clock tree
     - -0.350 placed, -0.581 after the tree
     - -0.63 placed
     - +0.045 after the tree
     - 0 (trial global route)
     - not run
     - 736,619
     - 42,849
   * - P3 (``p3_rtl_timing.rst``)
     - e873b21
     - placement
     - -0.022
     - -0.02
     - not run
     - 9 (trial global route)
     - not run
     - 723,107
     - 44,750
   * - P4 (``p4_clock_tree.rst``)
     - e873b21
     - clock tree
     - -0.333
     - not recorded
     - +0.040
     - 9 (trial global route)
     - not run
     - 723,107 before the tree
     - 44,750 before the tree
   * - P5 (``p5_global_route.rst``)
     - 984e52e (see record)
     - global route, failed
     - not reported
     - not reported
     - not reported
     - 2 (Metal5, over the register file)
     - not run
     - as P4
     - as P4
   * - P6 (``p6_global_route.rst``)
     - the commit that adds its record
     - global route, stopped during repair
     - -0.894 at global route
     - -70.39 at global route
     - -0.551 (fast) before repair
     - 0
     - not run
     - as P4
     - as P4
   * - P7 (``p7_detailed_route.rst``)
     - 5a072c2 (route scripts), P4's database
     - detailed route, stopped in its third iteration
     - -3.082 at global route
     - -157.95 at global route
     - -0.605 (fast) at global route
     - 0
     - 22,359 after the second iteration
     - as P4
     - as P4
   * - P8 (``p8_first_full_pass.rst``)
     - 745cfd1 to the clock tree, e062d7c after
     - full sign-off (SIGNOFF FAIL)
     - +0.297 after the tree; -2.208 at global route; -6.626 routed
     - -64.12 at global route; -1,381 routed
     - +0.042 after the tree; -0.187 (slow) routed
     - 7,187
     - 14,737 router violations; 11 of 14 DRC rules fail
     - 705,299 placed; 795,785 routed
     - 41,066 placed; 43,676 routed
   * - P9 trials 1 to 4 (``p9_floorplan.rst``)
     - e40414c to 52ab741
     - global route of each trial's clock-tree database
     - +0.059 to +0.297 after the tree
     - 0.00 after the tree
     - +0.028 to +0.044 after the tree
     - 21,119 to 25,213 without extra iterations (0.65, 0.5, 0.15, 0.15); 10,953 without and 0
       with them (0.4, 0.45, 0.1, 0.1)
     - not run
     - 709,882 to 712,669 placed
     - 42,150 to 42,448 placed
   * - P9 (``p9_floorplan.rst``, ``p10_density.rst``)
     - 7d0ccb9 to the clock tree, 96f8a60 after
     - detailed route, stopped in iteration 6
     - +0.281 placed; +0.297 after the tree; -2.309 at global route, -1.201 after repair and
       antenna repair
     - -80.95 at global route, -64.24 after repair
     - +0.044 after the tree; -0.085 (fast) at global route
     - 0
     - router violations 36,497, 19,629, 19,293, 5,490, 2,685 and 1,916 after iterations 0 to 5
       (Metal2 1,526 of the last)
     - 709,882 placed; 804,478 at global route
     - 42,150 placed; 45,066 at global route
   * - P9 trials G and G2 (``p10_density.rst``)
     - 7d0ccb9 (trial F's clock tree, density 0.63)
     - global route; detailed route for three iterations (G)
     - -0.029 after the tree
     - not run
     - +0.038 after the tree
     - 1 (G: 0.5, 0.45, 0.1, 0.1); 0 (G2: 0.5, 0.4, 0.1, 0.05)
     - G: 28,926, 10,311 and 9,964 after iterations 0 to 2
     - as trial F
     - as trial F
   * - P10 (``p10_density.rst``)
     - ca151a0, ECO stage of ee7dcc9
     - detailed route, stopped after iteration 4
     - +0.284 placed; -0.029 after the tree; -0.978 at global route, -1.663 after antenna repair
     - -25.41 at global route, -60.51 at its end
     - +0.038 after the tree; -0.157 (fast) at global route
     - 0
     - router violations 31,801, 12,150, 12,213, 2,030 and 1,008 after iterations 0 to 4
     - 710,840 placed; 808,019 at global route
     - 42,234 placed; 45,324 at global route
   * - P11 (``p10_density.rst``, ``p11_route.rst``)
     - ab72e41
     - detailed route, stopped in iteration 12
     - +0.284 placed; +0.281 after the tree; -1.714 at global route, -0.988 after repair and
       antenna repair
     - -27.57 at global route, -35.27 at its end
     - +0.015 after the tree; -0.088 (fast) at global route
     - 0
     - router violations 30,687, 12,196, 11,497, 2,077, 907, 624, 557, 445, 412, 412, 327 and 312
       after iterations 0 to 11 (51 to 56 minutes an iteration at the end)
     - 710,840 placed; 767,243 at global route
     - 42,234 placed; 45,426 at global route
   * - P12 (``p12_register_file_room.rst``)
     - 0caf703, ECO stage of 4cc05d4
     - sign-off run (``make signoff``), one ECO round
     - +0.267 placed; +0.219 after the tree; -0.565 at global route; -2.551 routed; -3.311 at
       sign-off (slow corner, ``func``)
     - -21.73 at global route; -748.83 routed, before the ECO; 698 of 11,580 endpoints miss at
       sign-off
     - +0.043 after the tree; -0.054 (fast) at global route; +0.048 (fast) at sign-off
     - 0
     - router violations 26,916, 9,680, 8,922, 452 and 76 after iterations 0 to 4, 0 at its end;
       0 after the ECO; sign-off DRC, LVS, antenna and routing checks clean
     - 710,691 placed; 770,988 at sign-off
     - 42,193 placed; 45,683 at sign-off (no fill)
   * - P13 (``p12_register_file_room.rst``)
     - db8f3f3 (stages to detailed route from run P12)
     - finish, two ECO rounds; no sign-off run
     - -3.134 at the finish stage's extraction (slow corner; run P12 -3.312 there)
     - -192.02, 366 endpoints
     - +0.131 (slow), +0.047 (fast) at the finish stage
     - 0
     - 0 after each ECO round's route
     - 771,741
     - 45,715 (no fill)
   * - P14 (``p14_calibrated_estimates.rst``)
     - 6daf527 to the detailed route; ECO, finish and sign-off at 5b89818
     - sign-off run (``make signoff``), two ECO rounds
     - +0.118 placed; +0.062 after the tree; -1.287 at global route, -1.019 after its repairs;
       -1.478 routed; -0.660 at sign-off (slow corner, ``func``)
     - -13.91 at global route; -4.46 routed, before the ECO; 1 of 11,580 endpoints misses at
       sign-off
     - +0.024 after the tree; +0.020 (fast) at sign-off
     - 0
     - router violations 26,905, 9,704, 8,856, 500 and 145 after iterations 0 to 4, 0 from
       iteration 37; 0 after each ECO round; sign-off DRC, LVS, antenna and routing checks clean
     - 718,319 placed; 783,287 at sign-off
     - 42,487 placed; 46,175 at sign-off (no fill)
   * - P15 (``p14_calibrated_estimates.rst``)
     - stages to the detailed route from run P14 (6daf527); ECO at c65f07e; finish and sign-off at
       b01cc1e
     - sign-off run (``make signoff SIGNOFF_FLAGS=--record``), two ECO rounds (a third crashed)
     - -1.478 routed; -0.681 after the first ECO round; -0.338 at sign-off (slow corner, ``func``)
     - -1.88 after the first round; 1 of 11,580 endpoints misses at sign-off
     - +0.021 (fast) at sign-off
     - 0
     - 0 after each ECO round's route; sign-off DRC, LVS, antenna and routing checks clean
     - 788,587 at sign-off
     - 46,437 at sign-off (no fill)
   * - P16 (``p16_extracted_eco.rst``)
     - stages to the detailed route from run P15 (run P14's, 6daf527); ECO to sign-off at 54a28d6
     - sign-off run (``make signoff SIGNOFF_FLAGS=--record``), three ECO rounds, the last on the
       extraction
     - -1.478 routed; -0.681 and -0.339 after the resizer rounds; +0.212 on the extraction after
       the third round's repair; +0.164 at sign-off (slow corner, ``func``)
     - 0 at sign-off
     - +0.021 (fast) at sign-off
     - 0
     - 0 after each ECO round's route; sign-off DRC, LVS, antenna and routing checks clean
     - 788,634 at sign-off
     - 46,440 at sign-off (no fill)
   * - P17 (``p16_extracted_eco.rst``), the closing run
     - bfc2175 from an empty build folder (fast-forwarded to 9620ee1 before the sign-off step)
     - sign-off run (``make signoff SIGNOFF_FLAGS=--record``), three ECO rounds, the last on the
       extraction; SIGNOFF PASS
     - +0.118 placed; -1.287 at global route; -1.478 routed; -0.590 and -0.004 after the resizer
       rounds; +0.206 at sign-off (slow corner, ``func``)
     - 0 at sign-off
     - +0.021 (fast) at sign-off
     - 0
     - router violations 26,905, 9,704, 8,856, 500 and 145 after iterations 0 to 4, 0 from
       iteration 37; 0 after each ECO round; sign-off DRC, LVS, antenna and routing checks clean
     - 718,319 placed; 788,778 at sign-off
     - 42,487 placed; 46,442 at sign-off (no fill)
   * - E1 (``p19_release_1_1.rst``), release 1.1 trial
     - the ECO of 1b32f8a on run P17's release database, in the working build folder
     - release 1.1 ECO (patch, two repair rounds, finish) and its sign-off (``--record``, then
       ``--release``); SIGNOFF PASS
     - +0.021 routed after the patch; +0.057 at sign-off (slow corner, ``func``)
     - 0 at sign-off
     - +0.012 (fast) at sign-off
     - 0
     - 0 after the patch's route and after its antenna round; sign-off DRC, LVS, antenna and
       routing checks clean
     - 790,868 at sign-off
     - 46,600 at sign-off (no fill)
   * - P18 (``p19_release_1_1.rst``)
     - 0cd6a67, stages to the release's detailed route from run P17 (fast-forwarded to eecfc14
       while the ECO's stages ran)
     - ``make signoff SIGNOFF_FLAGS=--record``: release 1.0's ECO rounds and finish (byte-identical
       to run P17's), release 1.0's sign-off (SIGNOFF PASS) and own checks, the release 1.1 ECO
       (byte-identical to run E1's); cut off by the machine's shutdown during the ECO's sign-off
     - +0.206 at release 1.0's sign-off
     - 0
     - +0.021 (fast)
     - as run P17
     - as run P17
     - 788,778 at sign-off
     - 46,442 at sign-off (no fill)
   * - P19 (``p19_release_1_1.rst``), the closing run of release 1.1
     - 98aa9e3 from an empty build folder, not changed during the run
     - ``make signoff SIGNOFF_FLAGS=--record``: release 1.0 from the RTL and the release 1.1 ECO
       to GDS, both sign-offs, own checks and views; SIGNOFF PASS for both, exit 0 after 397 minutes
     - +0.118 placed; -1.287 at global route; -1.478 routed; +0.206 at release 1.0's sign-off;
       +0.057 at release 1.1's (slow corner, ``func``)
     - 0 at both sign-offs
     - +0.021 (1.0) and +0.012 (1.1), fast corner
     - 0 at global route; 2 tiles handed on in round 4_2_eco
     - router violations 26,905, 9,704, 8,856, 500 and 145 after iterations 0 to 4, 0 after
       iteration 42; 0 after each ECO round and the patch; DRC, LVS, antenna and routing clean at
       both sign-offs
     - 718,319 placed; 788,778 (1.0) and 790,868 (1.1) at sign-off
     - 42,487 placed; 46,442 (1.0) and 46,600 (1.1) at sign-off (no fill)
   * - G1 (``g1_grade_paths.rst``)
     - 2729e90's scripts on run P19's final databases
     - timing only, at 130 MHz with sign-off's extraction; calibrated to sign-off at 120 MHz
     - -0.584 (1.1), -0.435 (1.0) at 130 MHz
     - 441 endpoints (1.1)
     - +0.012 (fast, unchanged)
     - as run P19
     - as run P19
     - as run P19
     - as run P19
   * - R1 (``r1_repeat.rst``)
     - 98aa9e3 in a fresh clone
     - synthesis to global route again, compared stage by stage with run P19
     - as run P19
     - as run P19
     - as run P19
     - 0
     - not run
     - as run P19
     - as run P19
   * - T0 (``t_grade_trials.rst``)
     - 12fe045, 130 MHz
     - placement; die sized from the new cells, global placement diverged; stopped at the clock tree
     - -1.963 placed
     - -59.5
     - not run
     - not run
     - not run
     - 740,645 placed
     - 43,286 placed
   * - T1 (``t_grade_trials.rst``)
     - e008428, 130 MHz
     - global route; crashed in the router during the route's setup repair
     - -0.366 placed; -0.995 at the clock tree; -2.126 at global route before repair
     - -10.69 placed; -23.93 at the clock tree
     - +0.043 (fast) at the clock tree
     - 0 (37.73%)
     - not run
     - 713,110 placed
     - 41,535 placed
   * - T2 (``t_grade_trials.rst``)
     - 5a86d7f, 130 MHz
     - global route (a first try crashed as T1's)
     - -0.917 placed; -1.112 at the clock tree; -0.692 at global route
     - -18.27 placed; -28.82 at global route
     - -0.058 (fast) at global route
     - 0 (36.62%)
     - not run
     - 760,622 placed
     - 42,257 placed
   * - C1 (``t_grade_trials.rst``)
     - on T1's placement, flow variants not kept
     - clock tree, three variants
     - -0.917 to -0.989 at the clock tree (T1 -0.995)
     - -23.6 to -25.7
     - +0.002 to +0.046 (fast)
     - not run
     - not run
     - as T1
     - as T1
   * - T4 (``t_grade_trials.rst``)
     - 41f2a8e, 130 MHz, T2's placement rebuilt
     - ECO round 4_4_eco; the finish and sign-off did not complete
     - -0.917 placed; -0.641 at the clock tree; -0.420 at global route; +0.077 routed; +0.082
       extracted after 4_4_eco, +0.211 after its repair (slow corner, the flow's extraction)
     - -10.51 at global route; 0 routed and after the ECO rounds
     - -0.133 (fast) routed; +0.039 (fast) after 4_4_eco
     - 0 (36.67%)
     - router 0 violations after iteration 4 and after every ECO round; antenna 0
     - 760,622 placed
     - 42,257 placed
   * - T5 (``t_grade_trials.rst``)
     - ec1b20e, 130 MHz
     - clock tree
     - -0.597 placed; -0.482 at the clock tree
     - -15.52 placed
     - +0.020 (fast) at the clock tree
     - not run
     - not run
     - 759,807 placed
     - 42,279 placed
   * - R2 (``r2_release_2_0.rst``), the closing run of release 2.0
     - 8c78ad2 from an empty build folder, not changed during the run
     - ``make signoff SIGNOFF_FLAGS=--record``: release 2.0 from the RTL to GDS, both grades'
       sign-offs, own checks and views; SIGNOFF PASS for ``kenmare_kf_130`` and ``kenmare_kf``,
       exit 0 after 212 minutes
     - -0.597 placed; -0.533 at the clock tree; -0.776 at global route; +0.153 at sign-off at
       130 MHz, +0.602 at 120 MHz (slow corner, ``func``)
     - -15.52 placed; -26.08 at global route; 0 at both sign-offs
     - +0.027 (fast) at both sign-offs
     - 0 at global route (36.97%); no overflow in the ECO rounds
     - router violations 0 after iteration 4 and after each ECO round; DRC, LVS, antenna and
       routing clean at both sign-offs
     - 759,807 placed; 832,073 at sign-off
     - 42,279 placed; 46,467 at sign-off (no fill)
   * - R3 (``r4_release_2_1.rst``), first closing run of release 2.1
     - e76ebf7 from an empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``, stopped in detailed routing (41 violations in its
       later iterations, 107 minutes in) to give run R4 the machine; its placement and clock tree
       were byte-identical to trial S6's
     - -0.035 placed; -0.436 at the clock tree; -0.164 at global route (130 MHz)
     - -1.04 at global route
     - +0.040 (fast) at the clock tree
     - 0 at global route (37.72%)
     - not finished
     - 762,547 placed; 829,477 at global route
     - 42,427 placed; 46,323 at global route
   * - R4 (``r4_release_2_1.rst``), the closing run of release 2.1
     - 40532a8 from an empty build folder, not changed during the run
     - ``make signoff SIGNOFF_FLAGS=--record``: release 2.1 from the RTL to GDS, both grades'
       sign-offs, own checks and views; SIGNOFF PASS for ``kenmare_kf_130`` and ``kenmare_kf``
     - -0.057 placed; -0.453 at the clock tree; -0.165 at global route; +0.185 at sign-off at
       130 MHz, +0.727 at 120 MHz (slow corner, ``func``)
     - -0.06 placed; -3.70 at global route; 0 at both sign-offs
     - +0.037 (fast, output hold) at both sign-offs
     - 0 at global route (37.83%); no overflow in the ECO rounds
     - router violations 0 after the ninth iteration and after each ECO round; DRC, LVS, antenna
       and routing clean at both sign-offs
     - 761,794 placed; 824,714 at global route; 829,092 at sign-off
     - 42,369 placed; 46,315 at sign-off (no fill)
   * - R5 (``r4_release_2_1.rst``), the closing command again at the head of release 2.1
     - 3bc2cce from an empty build folder, not changed during the run
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS for ``kenmare_kf_130`` and
       ``kenmare_kf``, every own check passed, exit 0 after 184 minutes on a shared machine
     - -0.057 placed; -0.452 at the clock tree; -0.165 at global route; +0.185 at sign-off at
       130 MHz, +0.727 at 120 MHz, as run R4
     - -0.06 placed; -3.70 at global route; 0 at both sign-offs
     - +0.037 (fast, output hold) at both sign-offs
     - 0 at global route (37.83%)
     - as run R4
     - 829,092 at sign-off
     - 46,315 at sign-off (no fill)
   * - R6 (``r7_release_2_2.rst``), first closing run of release 2.2
     - 8db950d (the control fixes) from an empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``, stopped during sign-off after the 130 MHz slack
       check failed on one endpoint (-0.024 ns into ``u_lane[0].product[26]``)
     - -0.324 placed; -0.498 at the clock tree; -0.408 at global route; -0.024 extracted and at
       sign-off at 130 MHz
     - -5.14 placed; -10.26 at global route
     - +0.036 at the clock tree; +0.042 (fast) extracted
     - 0 at global route (37.12%)
     - router violations 0 after the 13th iteration and after each ECO round
     - 763,452 placed; 829,776 at the finish
     - 42,470 placed; 46,355 at the finish
   * - R7 (``r7_release_2_2.rst``), the closing run of release 2.2
     - f12ec7e (the ECO's lane clock skew) in run R6's clone, restarted by make from the first ECO
       round on run R6's databases
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS for ``kenmare_kf_130`` and
       ``kenmare_kf``, every own check passed, exit 0 after 87 minutes
     - +0.135 after the last ECO round's repair; +0.133 at sign-off at 130 MHz, +0.774 at 120 MHz
       (slow corner, ``func``)
     - 0 at both sign-offs
     - +0.051 (fast) at both sign-offs
     - no overflow in the ECO rounds
     - router violations 0 after each ECO round; DRC, LVS, antenna and routing clean at both
       sign-offs
     - 829,776 at sign-off
     - 46,355 at sign-off (no fill)
   * - R8 (``r8_release_2_3.rst``), the closing run of release 2.3
     - 421f185 (the round count mend) from an empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS for ``kenmare_kf_130`` and
       ``kenmare_kf``, every own check passed, exit 0 after 120 minutes on a shared machine
     - -0.384 placed; -0.975 at the clock tree (``scan_mode`` paths of the flow's SDC); -0.546 at
       global route; -0.225 routed; +0.201 extracted and at sign-off at 130 MHz, +0.825 at
       120 MHz
     - -6.61 placed; -17.33 at global route; 0 at both sign-offs
     - +0.038 at the clock tree; +0.051 (fast) at both sign-offs
     - 0 at global route (38.03%); no overflow in the last two ECO rounds, 1 tile left to the
       detailed router in the first
     - router violations 0 after the tenth iteration and after each ECO round; DRC, LVS, antenna
       and routing clean at both sign-offs
     - 762,565 placed; 828,466 at sign-off
     - 42,332 placed; 46,188 at sign-off (no fill)
