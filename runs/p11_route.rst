Run P11: detailed route
=======================

Run P11 (``make signoff`` in a clean clone; flow files of commit ab72e41, unchanged up to commit
e394b45) was stopped once during its detailed route, and was started
again from its saved global route database with ``make signoff`` in the same clone at commit
e394b45 (the stage stamps matched, so only the detailed route and later stages were due). The
router repeats its course exactly at a fixed thread count: the second start gave the first's
violation counts at iterations 0 to 4 to the violation.

Detailed route
--------------

From the stage log (``logs/4_route.log``), 12 threads, violations after each iteration as the
router counts them (``DRT-0199``), and the iteration's elapsed and processor time (``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed (min)
     - Processor (min)
     - Threads busy (mean)
   * - 0
     - 30,687
     - 22.5
     - 172.1
     - 7.6
   * - 1
     - 12,196
     - 16.7
     - 146.6
     - 8.8
   * - 2
     - 11,497
     - 17.3
     - 138.9
     - 8.0
   * - 3
     - 2,077
     - 24.9
     - 90.9
     - 3.7
   * - 4
     - 907
     - 13.3
     - 34.1
     - 2.6
   * - 5
     - 624
     - 12.4
     - 23.5
     - 1.9
   * - 6
     - 557
     - 11.7
     - 22.1
     - 1.9
   * - 7
     - 445
     - 10.1
     - 16.1
     - 1.6
   * - 8
     - 412
     - 21.4
     - 26.4
     - 1.2
   * - 9
     - 412
     - 50.8
     - 62.5
     - 1.2
   * - 10
     - 327
     - 34.6
     - 50.7
     - 1.5
   * - 11
     - 312
     - 56.2
     - 68.9
     - 1.2

After iteration 8 and again after 9: Metal2 113 spacing and 176 shorts, Metal3 51 and 24, Metal4 8
and 30, Metal5 10 shorts. The run was stopped in iteration 12. From iteration 4 on, fewer than three of the twelve threads had work: what is left lies in a few
regions, and each iteration waits on the slowest of them. Iterations 9 to 11 took 51, 35 and 56 minutes for 412, 327 and 312
violations. At that pace the router would not have reached the ECO stage in the time left, so
run P11 has no routed database, and its ECO, finish, views and sign-off run did not run.

Where the violations are
------------------------

A second router session on run P11's global route database (11 threads, 6 iterations, the DRC
report written after every iteration) ran beside it from iteration 0 to show where the
violations lie. After its iteration 2 it gave run P11's count (11,497). Binned by 100 um squares (the
report's boxes; x across, y up, um):

.. code-block:: text

   1100   40  211  263  253  221  259  304  115   41   42    0 ...
   1000   22  270  523  884  478  690  304   59   11    7    0 ...
    900   50  155  455  307  349  356  340  101  108   25    2 ...
    800   11   67   76  120  131  175  163   55  101   11    0 ...
           0  100  200  300  400  500  600  700  800  900 1000

7,445 of the 11,497 (65%) are on register file nets, 7,356 of all on Metal2, and the eight worst
squares, all in x 100 to 700 um and y 900 to 1,100 um, hold 35%. After its iteration 3 (2,077, as
run P11) the same binning gives:

.. code-block:: text

   1100    0    5   20   40   99   14   34    0 ...
   1000    0   12  270  598  249  216   72    4 ...
    900    0    4   90   79   23    7   29    0 ...
    800    0    0    0   20   65    4    2    0 ...
           0  100  200  300  400  500  600  700

1,906 of the 2,077 (92%) are on register file nets (1,425 of them on Metal2), and the eight worst
squares, in x 200 to 700 um and y 900 to 1,200 um, hold 81%; the square at x 300 to 400, y 1,000
to 1,100 um alone holds 598. This is the register file band that trial G showed
(``p10_density.rst``), now the whole of the router's tail. The session's reports after iterations
4 and 5 were not read before this commit.

ECO stage
---------

The ECO stage (``flow/eco.tcl``) now routes again when the detailed router stops on a pin without
an access point (``DRT-1231``), which a routed block's ECO can hit on a net that the repair did not
touch: it destroys that net's wires and routes again, at most three times, and fails on any other
stop. The procedure was run against a stand-in router on run P8's routed database (two stops on
different pins, then a clean route; three stops on new pins and a fourth; a stop of another
kind): it destroyed the named net's wire and routed again, and it failed on the fourth stop and on
the other kind. It has not met a real ``DRT-1231``, and the ECO stage has still not run to its end
on any database.

What follows
------------

The router's tail, not its start, decides the run: iterations 0 to 3 take 80 minutes at eight
threads, and from 400 violations on an iteration takes 35 to 56 minutes on one or two threads. The tail
lies in the register file band, whose read logic (32 entries, five read ports, AND-OR) is 53 to
64% full after placement. The next change has to thin the band itself, judged at global route and at the router's
third iteration before a whole run is spent:

- a placement region of its own for ``u_register_file`` with a lower density than the logic
  region's 0.63 (the die is fixed, so the logic around it gets denser);
- spreading the register file's cells about their centre after global placement and before
  legalization, by a scripted move;
- more Metal2 and Metal3 for the router there (adjustments in the band only), or keeping the
  densest AND-OR cells (four-input, single-strength) out of the register file.

None of these has been tried. Padding (one site now, two in trial R) acts only in legalization.
At 0.63 the placer's routability mode had no room to spread into.
