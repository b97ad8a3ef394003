Release runs of release 2.1
===========================

``signoff run signoff/kenmare_kf_130.toml --release -j 4`` and ``signoff run
signoff/kenmare_kf.toml --release -j 4`` (signoff 1.6d), each with its own ``--out``, were run once
side by side in run R4's clean checkout at commit 40532a8, on run R4's final database, after both
of run R4's sign-offs had ended. They started at 02:31 UTC, while the make ran its own checks, and
ended at 03:18 UTC. They read ``runs/signoff.csv`` with run R4's ``--record`` rows in it.

::

   SIGNOFF PASS kenmare_kf_130: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kenmare_kf: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared every figure with run R4's rows (19 of 19 items in each run). Every
check that the make's runs passed passed again, with the same figures: setup +0.185 ns at 130 MHz
(slow corner), hold +0.037 ns (fast corner), power 34.71 mW at 130 MHz and 32.03 mW at 120 MHz.
Both planted faults were caught in both runs: ``sram_address_reset`` ("the command exited with 2
and printed 'not tied inactive'") and ``model_fast_parasitics`` ("the command exited with 2 and
printed 'ns against flat'").

The ``drc`` item of the release runs reads "ran 590 KLayout rules" and that the kit's extra rules
were not run ("this is a release of over 10,000 cells"), as in release 2.0's release runs, and
notes that density was not checked. The make's runs of run R4, without ``--release``, ran all 862 KLayout
rules on the same GDS with no violation, for both grades.
