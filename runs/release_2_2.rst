Release runs of release 2.2
===========================

``signoff run signoff/kenmare_kf_130.toml --release -j 4`` and ``signoff run
signoff/kenmare_kf.toml --release -j 4`` (signoff 1.6d), each with its own ``--out``, were run once
side by side in run R7's checkout at commit f12ec7e, on run R7's final database, after both of run
R7's sign-offs had ended. They started at 13:44:40 UTC, while the make ran its own checks, and
ended at 14:08:36 (130 MHz) and 14:10:21 UTC (120 MHz). They read ``runs/signoff.csv`` with run
R7's ``--record`` rows in it.

::

   SIGNOFF PASS kenmare_kf_130: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kenmare_kf: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared every figure with run R7's rows (19 of 19 items in each run). Every
check that the make's runs passed passed again, with the same figures: setup +0.133 ns at 130 MHz
and +0.774 ns at 120 MHz (slow corner), hold +0.051 ns (fast corner), power 34.87 mW at 130 MHz and
32.18 mW at 120 MHz. Both planted faults were caught in both runs: ``sram_address_reset`` ("the
command exited with 2 and printed 'not tied inactive'") and ``model_fast_parasitics`` ("the command
exited with 2 and printed 'ns against flat'").

The ``drc`` item of the release runs reads "ran 590 KLayout rules" and that the kit's extra rules
were not run ("this is a release of over 10,000 cells"), as in the earlier releases' runs, and
notes that density was not checked. The make's runs of run R7, without ``--release``, ran all 862
KLayout rules on the same GDS with no violation, for both grades.
