Global route of the clock-tree database (run P5)
================================================

The clock-tree database of run P4 went into global routing (``flow/route.tcl``, step ``global``),
with signal routing on Metal2 to Metal5 and the layer adjustments of ``ROUTE_LAYER_ADJUSTMENTS``. The
stage fails on any overflow before detailed routing, and it did:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          220014        117004           53.18%             0 /  0 /  0
    Metal3          357925        204660           57.18%             0 /  0 /  0
    Metal4          378500        112885           29.82%             0 /  0 /  0
    Metal5          436636        129586           29.68%             1 /  0 /  2
    Total          1393075        564135           40.50%             1 /  0 /  2
    layout: global route: 40.50% of the derated capacity, overflow 2, 5216184 um of wire
    layout: FAIL global route overflows by 2 (see build/layout/reports/route.congestion.rpt)

Both overflows are single horizontal tiles on Metal5 at x = 485 um, y = 1,130 and 1,245 um, over the
register file, and the nets through them are almost all the file's read-select, entry and
write-data nets. The router spent all 50 extra iterations without clearing them. The whole block is
far from full (40.5%), so the cause is local: placement packs the 11,700 register-file cells to its
target density, and the one-hot read selects of run P3 put 160 select nets over the entries where
25 address nets ran before. Metal5 also carries a horizontal supply strap pair every 98.28 um, which
takes part of that layer's capacity over the file.

Two fixes were open: less reserve for the detailed router on the lower layers, so that the file's nets
stay off Metal5, or padding of the file's cells at global placement. The first one cleared the
overflow without a placement change (run P6).

The routing scripts were still being written: ``flow/route.tcl`` and ``flow/lib/routing.tcl``
changed two minutes after the run started, and their committed versions are those of commit 984e52e.

Not checked in this run: detailed routing, antennas and timing after routing.
