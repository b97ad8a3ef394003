Release runs of release 2.0
===========================

``signoff run signoff/kenmare_kf_130.toml --release -j 4`` and ``signoff run
signoff/kenmare_kf.toml --release -j 4`` (signoff 1.6d), each with its own ``--out``, were run once
side by side in run R2's clean checkout at commit 8c78ad2, on run R2's final database, after run
R2's make had written its final database and both sign-offs had ended. They started at 14:19 UTC,
while the make ran its own checks, and ended at 15:14 and 15:16 UTC. They read
``runs/signoff.csv`` with run R2's ``--record`` rows in it.

::

   SIGNOFF PASS kenmare_kf_130: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kenmare_kf: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared every figure with run R2's rows (19 of 19 items in each run).

Every check that the make's runs passed passed again, with the same figures: setup +0.153 ns at
130 MHz and +0.602 ns at 120 MHz (slow corner), hold +0.027 ns (fast corner), power 51.72 and
47.74 mW. The release bars add the planted release fault (``model_fast_parasitics``: a timing
model written with another corner's parasitics must stop ``make check-views``). Both faults were
caught in both runs: ``sram_address_reset`` ("the command exited with 2 and printed 'not tied
inactive'") and ``model_fast_parasitics`` ("the command exited with 2 and printed 'ns against
flat'").

DRC rule count
--------------

The ``drc`` item of the release runs reads "ran 590 KLayout rules" and that the kit's extra rules
were not run ("this is a release of over 10,000 cells"), as in release 1.1's release run. The make's runs of run R2, without
``--release``, ran all 862 KLayout rules on the same GDS with no violation, for both grades.
