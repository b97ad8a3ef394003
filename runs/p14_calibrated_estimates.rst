Run P14: estimates calibrated to the extraction
===============================================

Run P12's sign-off run (``p12_register_file_room.rst``) failed setup at the slow corner by
-3.311 ns and the slew and capacitance limits, all on the register file's read nets, and the clock
slew limit on nine clock pins; the floorplan check failed on two bus cells outside their channels.
Run P13 showed that a second ECO round helps little (-3.134 ns). This record covers what was read
on run P12's databases, the changes of commit 6daf527, and run P14, which is ``make signoff`` on a
clone of that commit.

Why the repairs missed the routed loads
---------------------------------------

Every repair before the ECO works on estimates, and the ECO's repair estimates the nets that it
changes. The estimates use the kit's wire model (the platform's ``setRC.tcl``). On run P12's routed
database before the ECO (``4_route.odb`` with the flow's own extraction, which sign-off's figures
matched within 1 ps on the worst path), per signal net (43,146 nets of two or more pins):

.. list-table::
   :header-rows: 1

   * - Nets, by the placement estimate's wire capacitance
     - Nets
     - Extracted / placement estimate (sum)
   * - 0 to 5 fF
     - 27,292
     - 1.20
   * - 5 to 20 fF
     - 7,752
     - 1.22
   * - 20 to 50 fF
     - 4,829
     - 1.23
   * - 50 to 100 fF
     - 1,868
     - 1.29
   * - 100 to 200 fF
     - 1,374
     - 1.35
   * - all
     - 43,146
     - 1.275 (774 pF against 607 pF)

On the register file's nets the ratio was 1.41, on ``read_select`` nets 1.59. The global route's
estimates of the same nets (a global route of run P12's clock tree database, read for this
comparison) read long nets lower still: 1.51 times low on nets that it estimated at 100 to 200 fF,
and 1.45 on the register file's, while short nets read high (0.62 below 5 fF), since global route
draws them from tile centres. The resistance per um of estimated length came out at 0.91 of the
model's (median of 3,073 nets of 30 to 250 fF), so resistance is not the cause.

A fit of the extracted capacitance of each net longer than 20 um against its routed length on each
layer (19,722 nets, from the DEF and SPEF of run P12's final database; run P13's final database
gave the same values within 0.5%) gives, at the slow corner:

======  ===============  =====================  =============  ===================
Layer   Share of wire    Extraction (fF/um)     Kit's model    Extraction / model
======  ===============  =====================  =============  ===================
Metal2  19%              0.208                  0.169          1.23
Metal3  33%              0.198                  0.183          1.08
Metal4  23%              0.224                  0.166          1.35
Metal5  24%              0.211                  0.086          2.46
======  ===============  =====================  =============  ===================

The kit's model gives Metal5 half the capacitance of the other thin metals, while the extraction
reads it like them. Global route puts the long nets on Metal5, so its estimates read them low, and
every repair up to the ECO saw loads that the routed block does not have: ``read_select[103]``
estimated at 250 fF drove 443 fF routed, beyond the 300 fF limit, from a cell that no repair had
sized for it.

Changes (commit 6daf527)
------------------------

- Every estimate at the slow corner takes the fitted layer capacitances, and the fast corner the
  same times 0.88 / 1.12 (the flow's extraction scales the nominal rules by 1.12 and 0.88). The
  placement estimate's average wire takes 1.3 times the kit's capacitance at the slow corner; at
  the fast corner the measured ratio is 1.275 x 0.88 / 1.12 = 1.00 and the kit's value stands.
  Resistances are the kit's (``calibrate_wire_capacitance`` in ``flow/lib/common.tcl``,
  ``EXTRACTED_LAYER_CAPACITANCE`` and ``SLOW_WIRE_CAP_SCALE`` in ``flow/layout.mk``).
- Global route repairs setup to 0 ns; it repaired only below -1 ns before, because its estimates
  read worse than the tree's and better than the ECO's. With calibrated estimates there is no
  reason left to carry a known miss into the detailed router.
- Clock slew. Run P12's nine misses were ``u_gain_memory.capture_q[60]``, hung by the tree
  builder on a net of the tree's sixth level 1.1 mm from its driver (238 ps at the typical corner),
  and eight ``u_history.sram_write_data`` registers, whose leaf buffers had been moved to the SRAM
  column's west edge 600 um away (161 to 166 ps), although all their loads lay in one channel. A
  tree buffer whose loads all lie in one other channel now moves to the middle of its loads, and
  every register clock pin over 200 um from its clock driver gets a sink buffer beside it
  (``CTS_SINK_REACH``; the register file's entry clocks left pins 241 to 321 um from their
  drivers, which read 144 to 149 ps in run P12).
- The repairs at global route and in the ECO move cells on SRAM bus nets that they placed outside
  every channel of their SRAMs back into the nearest one before legalization.

Run P14
-------

``make signoff`` on a clone of the repository with its own build folder, with the synthesis and
the floorplan stages of the placement trial before it (their content stamps matched). The clone
stood at commit 6daf527 through the detailed route; the ECO stage stopped twice and was started
again from the routed database at commits a30ef36 (the ECO's global route may overflow), 8368270
(no reserve in that global route) and 5b89818 (congested guides handed to the router; this ran
both ECO rounds, the finish stage and the sign-off run). Placement and global route at 6
threads, detailed route and ECO at 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run P12
     - Run P14
   * - placement: setup, cells, cell area
     - +0.267 ns, 42,193, 710,691 um2
     - +0.118 ns, 42,487, 718,319 um2 (178 chained rebuffer cells taken out)
   * - clock tree: setup / hold (estimates)
     - +0.219 / +0.043 ns
     - +0.062 / +0.024 ns; 34 tree buffers moved, 188 sink buffers
   * - global route: first setup, slow corner
     - -0.624 ns (99 endpoints)
     - -1.287 ns (253 endpoints), the calibrated estimates
   * - global route: after repair, final
     - -0.565 ns (no setup repair, margin -1 ns)
     - -0.508 ns after repair_timing, -1.019 ns after the antenna repair (68 endpoints)
   * - global route: overflow, use, wire
     - 0, 37.78%, 4.98 m
     - 0, 37.79%, 4.99 m
   * - detailed route: violations after iterations 0 to 4
     - 26,916 / 9,680 / 8,922 / 452 / 76
     - 26,905 / 9,704 / 8,856 / 500 / 145
   * - detailed route: end
     - 0 (2 from iteration 14)
     - 0 from iteration 37 (1 Metal2 spacing between a register file net and an entry clock
       from iteration 11); antenna rounds of 30 and 2 nets, 0 after; 4.01 m, 401,589 vias
   * - routed, extracted, before the ECO
     - -2.551 ns, 1,136 endpoints, TNS -748.83 ns, 154 electrical
     - -1.478 ns, 11 endpoints, TNS -4.46 ns, 22 electrical
   * - after the first ECO round (121 cells, 269 nets)
     - -3.312 ns (run P13's reading)
     - -1.406 ns, 8 endpoints, 2 electrical
   * - after the second ECO round (12 cells, 34 nets), finish stage's extraction
     - -3.134 ns (run P13)
     - -0.660 ns, 1 endpoint; hold +0.164 / +0.029 ns

Both ECO rounds routed to zero violations and no antenna net. Each round's global route of its
touched nets overflowed by 1 on two tiles (``MISS`` lines of the stage logs), and the antenna
round's guides were handed to the router as plain guides (90 in the first round); the router
resolved both. The stage log's line "after the repair, estimated" reads +1.306 ns in both rounds:
it is taken after the touched nets' wires were destroyed and carries no information; the routed
figures above are the ones to read.

The first ECO round made the worst path worse: the resizer's own estimate reached +0.053 ns, and
the route gave -1.406 ns. Two moves did most of it: ``repair_design`` put ``fanout13484`` as
``sg13g2_buf_1`` on the read-select tree, which drove 238 fF once routed, and ``repair_timing``
removed a buffer behind ``read_select[118]``, whose flop then drove 223 fF at 1.157 ns of slew.
The register file's nets come out longer than any estimate of them (their extraction over the
placement estimate was 1.41 on run P12, against 1.275 for the block).

Sign-off (signoff 1.6d, on the clone): **SIGNOFF OPEN**, 26 checks pass; open (each a row of
``signoff/pending``): slack, clocks, electrical, record.

- setup ``func`` slow -0.660 ns, 1 of 11,580 endpoints (``read_select[118]`` through read port 3
  into ``u_lane[1].u_multiply.u_booth_rows.gen_row[11].increment``); typical +1.582, fast +1.962;
  ``shift`` +12.190 / +15.273 / +17.044 ns.
- hold +0.142 / +0.071 / +0.020 ns slow / typical / fast, both modes.
- capacitance: 1 pin, ``fanout9607/X`` 353.2 fF at the slow corner and 317.4 fF typical (limit
  300); slew: none over.
- clock slew: 1 of 5,491 pins, ``u_register_file/entry[272]`` 151.62 ps at the typical corner
  (limit 150); run P12 had 9 pins up to 237.71 ps. The pin is 146 um from its driver, under the
  200 um reach of the sink buffers; its net, an entry clock's leaf, carries about 1.2 mm of wire.
- port skew 0.256 ns on ``clk`` (451 port registers), 0.011 ns on ``aclk``, slow corner.
- routing (0 violations), DRC, LVS, antenna pass; IR drop 0.30% (3.63 mV); power 39.98 mW;
  bench, coverage, equiv, gatesim, mutants, structure pass; record fails (no row).

Own checks on the final database: SRAM input registers, four-state reset, scan shift through
every chain, SRAM clock lead (1.879 / 0.765 ns) and ``aclk`` minus ``clk`` (+0.269 / +0.163 ns)
pass; the register file report was written (worst port -0.660 ns on read port 3). The floorplan
check fails: ``wire9165`` and ``wire9166``, two buffers of the placement stage's repair on
``u_history.u_sram[0]``'s bus, lie at x = 990.72 um, 1.76 um west of the SRAM column, where the
legalizer left them; the clamp of commit 6daf527 acts only on the repairs at global route and in
the ECO.

Run P15: the ECO sized for the routed loads
-------------------------------------------

Commit c65f07e changed the ECO only: its ``repair_design`` sizes for 30% more load and slew than
the limits (``ECO_DESIGN_MARGIN``), its ``repair_timing`` keeps the buffers that are there
(``-skip_buffer_removal``) and aims for +0.2 ns (``ECO_SETUP_MARGIN``), and a third round judged
the second. Run P15 is ``make signoff SIGNOFF_FLAGS=--record`` on a clone with its own build
folder, which took the stages up to the detailed route from run P14's build (their content stamps
matched, so the routed database is run P14's).

.. list-table::
   :header-rows: 1

   * - Step
     - Run P14
     - Run P15
   * - first ECO round: repair
     - 121 cells, 269 nets
     - 349 cells, 760 nets; antenna rounds of 40 and 1 nets
   * - routed after the first round
     - -1.406 ns, 8 endpoints
     - -0.681 ns, 12 endpoints, TNS -1.88 ns
   * - second round: repair
     - 12 cells, 34 nets
     - 42 cells, 103 nets; 4.05 m of wire, 408,272 vias
   * - routed after the second round
     - -0.660 ns, 1 endpoint
     - -0.339 ns, 1 endpoint; hold +0.161 / +0.035 ns

The third round stopped with signal 11 in the resizer's ``repair_timing`` on the second round's
database (its first iteration, at -0.339 ns), so commit b01cc1e took it out again; the finish
stage, the views, the sign-off run and the own checks ran at that commit, and ``signoff/pending``
was brought up to date during the sign-off run (commit 0f39f19).

Sign-off (signoff 1.6d): **SIGNOFF FAIL**, 26 checks pass. The one failed check is ``clocks``,
and only on its pending row: nothing failed under ``kenmare_kf:clocks:slew/*`` any more (clock
slew 148.85 ps on ``u_register_file/entry[272]`` at the typical corner, limit 150). With that row
taken out (commit 8e7cd0f), ``signoff run --only clocks,electrical,slack`` on the same database
read clocks PASS (16 of 16) and slack and electrical open: SIGNOFF PARTIAL. Open:

- setup ``func`` slow -0.338 ns, 1 of 11,580 endpoints (``read_select[53]`` through read port 1
  into ``u_lane[0].operand_b[20]``); typical +1.579, fast +1.961; ``shift`` +12.216 / +15.287 /
  +17.050 ns.
- slew: 4 pins at the slow corner, up to 2.879 ns against 2.507 ns (``u_register_file/_09047_/A_N``,
  ``_09046_/Y``, register file read multiplexer nets); capacitance passes.

Passed: hold +0.145 / +0.073 / +0.021 ns slow / typical / fast in both modes; port skew 0.254 ns on
``clk`` and 0.012 ns on ``aclk``; routing, DRC, LVS, antenna; IR drop 0.16% (VDD) and 0.30% (VSS);
power 40.10 mW; bench, coverage, equiv, gatesim, mutants, structure, macros, sdc. The record check
wrote 17 figures to ``runs/signoff.csv`` (``--record``).

Own checks on the final database: SRAM input registers, four-state reset, scan shift through
every chain, SRAM clock lead (1.883 / 0.765 ns) and ``aclk`` minus ``clk`` (+0.268 / +0.163 ns),
the views check (66 comparisons within 20 ps) and the cell classes (46,437 cells, 788,587 um2,
37.7% over synthesis) pass; the register file report was written (``runs/register_file.rst``,
worst port -0.339 ns). The floorplan check fails on the same two placement buffers as in run P14
(``wire9165``, ``wire9166``).

The remaining miss sits where the ECO's estimates and the router disagree: each round gains on
its estimates (+0.204 ns in the second round) what the route of the register file's read nets
takes back. What is left to try, not tried here: estimates of the register file's nets scaled by
their own measured ratio (1.41, against 1.3 for the block), or the read-select fanout trees built
before the route with the calibrated estimates and left alone by the ECO.
