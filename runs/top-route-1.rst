Top route: first pass to GDS
============================

Run ``top-route-1`` took the top from its placement through the clock tree, global and detailed routing, fill, the ECO stage and the final views, on the tile's final views. The whole flow after synthesis took about two minutes. Sign-off's slack, electrical and layout checks then ran on the result with ``--only``.

Both timing groups came out close to the flow's own figures. Sign-off read setup 12 ps better than the flow's extraction and hold half a picosecond better::

    PASS  slack        48 of 48 items passed, 906 s
    figures: period_ns=0.941 setup_slack_ns=0.0694 hold_slack_ns=0.007533

Three faults were found and fixed in the flow.

The electrical check found one port without a buffer::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid[7]

Setup repair at detailed placement had taken out the buffer that global placement put behind ``in_valid[7]``. The repairs after the tree, at global route and in the ECO now put a buffer back on any input port that reaches logic directly.

The structure check found two drivers on ``scan_out[4]``::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4]

The RTL ties the ring clock's scan output low, and synthesis drove the port from the tie through a buffer. Scan stitching moved the port onto the end of chain 4 but removed only tie cells, so the buffer was left driving a net that kept the port's name. Stitching now removes every cell that drove the old net, back to the tie.

The router reported 528 markers after detailed routing, every one between a pin on the notch's edge and the notch, which the router takes for an obstruction. Sign-off's routing check found none on the same layout::

    PASS  routing      6 of 6 items passed, 836 s

The route stages now count these markers apart from the others.

==========================  ================
Figure                      ``top-route-1``
==========================  ================
Setup at SS, extracted      57.5 ps
Hold at FF, extracted       7.0 ps
Setup, sign-off             69.4 ps
Hold, sign-off              7.5 ps
Router markers              528 (all at the notch)
Sign-off routing markers    0
==========================  ================

Not run: bench, power, drop, DRC, LVS and the equivalence checks.
