Top route: whole sign-off passes
================================

Run ``top-route-8`` is the layout of commit ``f74875a``, on the tile's final views of its passing whole run ``tile-route-2``. It carries the fixes of ``top-route-5``: scan chains that end on no synchronizer stage, M5 straps every 5.4 um, M9 straps 2.4 um wide and bumps every 30 um. The flow took three minutes from synthesis to GDS, and the routed layout met setup by 47.5 ps on its own extraction, so the ECO stage passed it on unchanged.

The drop had been judged first on ``top-route-7``, the same grid on the tile's earlier views, with sign-off's power and drop checks alone::

    PASS  ir           2 of 2 items passed, 1135 s
    figures: power_mw=85.76   (ir_drop_pct 1.26)

The whole run took 70 minutes and signed off::

    PASS  ir           2 of 2 items passed, 3631 s
    PASS  drc          3 of 3 items passed, 4212 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dpd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

It was run with ``--record``, and its 17 figures stand in ``runs/signoff.csv``.

=======================  ===============  ===============
Figure (sign-off)        ``top-route-5``  ``top-route-8``
=======================  ===============  ===============
Setup at SS              19.0 ps          54.2 ps
Hold at FF               8.7 ps           6.1 ps
Clock skew               38.1 ps          38.7 ps
Port skew                16.5 ps          18.4 ps
Clock slew at TT         34.9 ps          38.9 ps
Power (workload)         85.9 mW          86.0 mW
Drop, VDD and VSS        4.57%, 6.68%     1.26%, 1.14%
DRC beyond stock rules   0                0
Router markers           0                0
Throughput, latency      132.84 MSps, 94  132.84 MSps, 94
=======================  ===============  ===============

The run was made in an exported tree of the commit, beside which there is no locked limits folder, so the lock check had nothing to compare. DRC ran on 339 of the die's 1,692 windows, and its 116,955 markers lie in rules that stock blocks break too. The memories' timing and power rest on their typical-only views, so those paths and the drop are estimates. The layout holds 6,521 hold buffers, of which 2,102 were added at global route.
