Release runs of release 2.3
===========================

``signoff run signoff/kenmare_kf_130.toml --release -j 4`` and ``signoff run
signoff/kenmare_kf.toml --release -j 4`` (signoff 1.6d), each with its own ``--out``, were run once
side by side in run R8's checkout at commit 421f185, on run R8's final database, after run R8's
make had ended. They started at 16:39:57 UTC and ended at 17:04:35 (130 MHz) and 17:05:18 UTC
(120 MHz). They read ``runs/signoff.csv`` with run R8's ``--record`` rows in it.

::

   SIGNOFF PASS kenmare_kf_130: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kenmare_kf: 31 passed; not applicable: frozen, rebuilt, levels

The record check compared every figure with run R8's rows (19 of 19 items in each run). Every
check that the make's runs passed passed again, with the same figures: setup +0.201 ns at 130 MHz
and +0.825 ns at 120 MHz (slow corner), hold +0.051 ns (fast corner), power 34.69 mW at 130 MHz and
32.02 mW at 120 MHz. Both planted faults were caught in both runs: ``sram_address_reset`` ("the
command exited with 2 and printed 'not tied inactive'") and ``model_fast_parasitics`` ("the command
exited with 2 and printed 'ns against flat'"). The mutant draw and its survivors (9, 11, 102 and
104) are those of the make's runs.

The ``drc`` item of the release runs reads "ran 590 KLayout rules" and that the kit's extra rules
were not run ("this is a release of over 10,000 cells"), as in the earlier releases' runs, and
notes that density was not checked. The make's runs of run R8, without ``--release``, ran all 862
KLayout rules on the same GDS with no violation, for both grades.
