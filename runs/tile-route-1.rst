Tile route: first pass to GDS and a whole sign-off run
======================================================

Run ``tile-route-1`` took the tile from its placement (commit 4d84300, the lane pipeline of commit 5bbb061)
through the clock tree, global and detailed routing, fill, the ECO stage and the final views, with
``make final-tile``. The whole flow after synthesis took under a minute at four threads. ``make signoff-tile``
then ran sign-off whole, in 26 minutes.

The tree reaches all 5,631 registers through the 98 lane, window and staging clock gates, with 258 buffers.
Hold repair after the tree added 1,004 buffers, most of them on the scan paths from each QN to the next SI.
Global routing took 0.2 ps of hold at the fast corner, so the stage padded hold again to the 10 ps margin (454
buffers). The first route at the platform's layer adjustment of 0.25 ended with one overflowing gcell edge in the
middle of the die::

    Total          1027985        259166           25.21%             1 /  0 /  1
    FAIL: global route leaves an overflow of 1

At 0.20 both routes of the stage end with none, and detailed routing leaves no violation before or after fill.

Two faults of the structure check were found on partial runs and fixed before the whole run::

    fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1]
    fail unread_input: 12 unread inputs not listed under [[allow]] what = "unread_input": wt_data[17], ...

The RTL ties both scan outputs low, and synthesis drove the ports from one tie cell through two buffers. Scan
stitching after global placement moves the ports onto the chain ends but removes only tie cells that sit on the
old nets, so the buffers stayed, driving nets that kept the ports' names. The clock-tree stage now removes every
cell that drives nothing, which took the two buffers and the tie. The unread inputs are control bits 3:1 of each
weight entry, which the interface reserves, and sign-off now lists them.

The power and drop checks first failed to build the bench, which simulates the tile inside the top and so needs
the memory models. The tile's configuration now names them as the top's does. Sign-off's timing agrees with the
flow's own extraction to 5 ps in setup and 0.1 ps in hold::

    PASS  slack        30 of 30 items passed, 353 s
    PASS  clocks       10 of 10 items passed, 833 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 1248 s
    figures: ... power_mw=1.6071 period_ns=0.941 setup_slack_ns=0.24169 hold_slack_ns=0.00836
    SIGNOFF FAIL dpd_tile (not signed off): 26 passed; failed: record; ...

==============================  ============  ============  ============  ============
Figure                          Tree          Global route  Routed        Sign-off
==============================  ============  ============  ============  ============
Setup at SS                     229.8 ps      226.1 ps      236.8 ps      241.7 ps
Hold at FF                      9.5 ps        9.5 ps        8.4 ps        8.4 ps
Overflow                                      0
Router and DRC markers                                      0             0
Cells (no fill or taps)         28,318        28,789        28,789
Cell area                       4,551.0 um2   4,590.8 um2   4,590.8 um2   4,590.8 um2
Clock latency at SS, mean                                                 175.5 ps
Clock skew at SS                                                          17.0 ps
Port registers off the mean                                               6.2 ps (47.1 allowed)
Clock slew at TT                                                          28.2 ps (60 allowed)
Static drop, VDD                                                          0.20% (1% allowed)
==============================  ============  ============  ============  ============

The ECO stage found nothing violated and kept the routed database. Only the check ``record`` failed, as
``runs/signoff.csv`` had no row for the tile yet.
