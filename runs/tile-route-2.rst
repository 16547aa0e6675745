Tile route: whole sign-off run that passes
==========================================

Run ``tile-route-2`` rebuilt the tile at commit 8380ea2 with ``make final-tile``, now with the leakage
recovery of run ``tile-balance-1`` in the clock-tree stage, and ran sign-off whole with
``make signoff-tile RECORD=1``. The layout differs from ``tile-route-1`` in 16,206 cells moved to RVT and a
few sized down. The ECO stage found nothing violated on the routed stage's extraction (setup 231.4 ps, hold
8.8 ps, no limit broken) and kept the routed database. The GDS now holds the L, SL and R cell layouts.

Every check passed, and the run wrote the tile's first row of ``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed, 294 s
    PASS  clocks       10 of 10 items passed, 888 s
    PASS  drc          3 of 3 items passed, 1122 s
    PASS  mutants      2 of 2 items passed, 1392 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=4533.7 wire_length_um=1.478e+05 power_mw=1.6374 period_ns=0.941
             setup_slack_ns=0.23508 hold_slack_ns=0.008457
    SIGNOFF PASS dpd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

==============================  ================  ================
Figure                          ``tile-route-1``  ``tile-route-2``
==============================  ================  ================
Setup at SS, sign-off           241.7 ps          235.1 ps
Hold at FF, sign-off            8.4 ps            8.5 ps
Hold at SS, sign-off            19.9 ps           19.5 ps
Overflow at global route        0                 0
Router and DRC markers          0                 0
Cell area                       4,590.8 um2       4,533.7 um2
Mean clock arrival at SS        175.5 ps          183.7 ps
Port registers off the mean     6.2 ps            5.5 ps
Clock slew at TT                28.2 ps           29.1 ps
Power at TT (workload)          1.607 mW          1.637 mW
Leakage at TT                   56.5 uW           50.1 uW
Static drop, VDD                0.20%             0.19%
Verdict                         FAIL (record)     PASS
==============================  ================  ================

Not judged here: flat timing with the top, for which the top reads the final SPEF and netlist, and the lane
stage balance, which the project's own check measures.
