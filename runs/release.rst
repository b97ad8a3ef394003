Release run of release 1.0
==========================

``signoff run signoff/kenmare_kf.toml --release -j 4 --out build/signoff/release`` (signoff 1.6d),
run once in run P17's clone (checkout at commit 9620ee1, whose flow is that of bfc2175) on run
P17's final database, views and parasitics, after its ``make signoff``. The release run runs every
check, the project's faults that carry ``release = true`` among them, and allows nothing open.

Verdict: **SIGNOFF PASS** kenmare_kf, 30 checks passed; not applicable: lock (the clone has no
locked copy beside it; CI's ``make test`` runs the lock check on the repository), frozen (the
configuration freezes nothing), rebuilt (no committed view is listed) and levels (no macro is a
hardened block). The only row of ``signoff/pending``, ``lane_scaling``, is an item of the design
plan without a check under it.

.. list-table::
   :header-rows: 1

   * - Check
     - Items
     - Check
     - Items
   * - design
     - 14 of 14
     - routing
     - 6 of 6
   * - size
     - 2 of 2
     - placement
     - 3 of 3
   * - structure
     - 7 of 7
     - coverage
     - 3 of 3
   * - crossings
     - 5 of 5
     - rtl
     - 6 of 6
   * - equiv
     - 6 of 6
     - power
     - 4 of 4
   * - bench
     - 13 of 13
     - lvs
     - 11 of 11
   * - parasitics
     - 3 of 3
     - macros
     - 11 of 11
   * - electrical
     - 19 of 19
     - ir
     - 2 of 2
   * - corners
     - 12 of 12
     - drc
     - 3 of 3
   * - slack
     - 36 of 36
     - gatesim
     - 18 of 18
   * - antenna
     - 1 of 1
     - mutants
     - 2 of 2
   * - grid
     - 7 of 7
     - goals
     - 3 of 3
   * - exceptions, constrained, clocks, sdc
     - 3, 19, 16, 21
     - faults
     - 2 of 2
   * - record
     - 19 of 19 (figures within their bars of ``runs/signoff.csv``)
     -
     -

The faults: ``sram_address_reset`` (the SRAM input check exited with 2 and printed "not tied
inactive") and the release fault ``model_fast_parasitics`` (views rebuilt with a timing model
written from the fast corner's parasitics; ``make check-views`` exited with 2 and printed "ns
against flat").

Before it, the same command on run P16's database read SIGNOFF FAIL on the faults check alone:
the release fault's expected line was "against flat", which ``make check-views`` prints in its
heading on a clean copy too. Commit 9620ee1 makes it "ns against flat", and the command on run
P16's database then read SIGNOFF PASS (30 checks).

Views written (``make views`` within run P17's ``make signoff``) and checked by ``make
check-views`` (66 comparisons of port-group slack within 20 ps of flat timing):

=========================================  =========  ===========================================
View                                       Size       What it is
=========================================  =========  ===========================================
``kenmare_kf.gds``                         69.0 MB    layout with the SRAMs merged
``kenmare_kf.lef``                         83 kB      abstract
``kenmare_kf.v``                           7.3 MB     final netlist
``kenmare_kf_{slow,typ,fast}.lib``         292 kB     timing models, one corner a session
``kenmare_kf_{slow,typ,fast}.spef``        62 MB      parasitics
``kenmare_kf.{func,shift}.CORNER.sdc``     21 kB      constraints of each mode and corner
=========================================  =========  ===========================================

Not run: no chip-level timing with the views, no dynamic drop or electromigration analysis, no
test pattern generation, and no DRC with metal fill or a seal ring (see the integration notes,
section What was not checked).
