Top placement: setup repair at detailed placement
====================  ===============  ===============
Figure (SS, dpl)      ``top-place-1``  ``top-place-2``
====================  ===============  ===============
Worst setup slack     -77.7 ps         -2.4 ps
Total negative slack  -510.1 ps        -8.2 ps
Worst hold slack      6.9 ps           11.5 ps
Cells without taps    33,960           33,352
SLVT share            6.3%             4.6%
====================  ===============  ===============

Both runs were timed on placement estimates with ideal clocks, at SS alone. The tile's views come from the tile's detailed placement, not from a routed tile, so the figures are estimates. The tile and the top RTL were those of the working tree at the time. Hold, the fast corner and the shift mode were not judged beyond the constraint checks after global placement. The sequencer and register file paths are for the RTL to shorten: at routing they will lose the 2 ps and more.
