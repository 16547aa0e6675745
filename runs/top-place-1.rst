Top placement: setup repair at detailed placement
=================================================

Runs ``top-place-1`` and ``top-place-2`` placed ``dpd_top`` with the tile as a hardened block, timed by the Liberty and abstract that ``views.tcl`` wrote from the tile's detailed placement (one corner a session, clock ideal). Both runs used the same synthesized netlist (25,902 cells, 7,091 registers) and the same global placement. They differ only in detailed placement.

In ``top-place-1`` detailed placement buffered the ports and repaired slew, capacitance and fan-out, but did not repair setup. Eight endpoints missed at SS, against the target of -47 ps at placement::

    u_sequencer.pending_length[3]$_DFF_P_/D   883.65  961.35  -77.70 (VIOLATED)
    u_sequencer.pending_length[0]$_DFF_P_/D   884.16  960.92  -76.76 (VIOLATED)
    u_register_file.check_valid$_DFFE_PP_/D   888.82  939.07  -50.26 (VIOLATED)
    scan_out[2] (output)                      538.00  556.74  -18.74 (VIOLATED)

The sequencer paths are logic: 22 cells from ``pending_table`` through a chain of five FAx1 full adders (the sum of terms by rounds over the layer table) into ``pending_length``, on short wires within the spine. The ``check_valid`` path in the register file is of the same kind. ``scan_out[2]`` is a wire: the last tile of chains 2 and 3 (antenna 7) stands in the east arm, and its port is on the west edge, about 400 um away, with 375 ps of output delay in functional mode.

``top-place-2`` adds ``repair_timing -setup -skip_pin_swap`` after ``repair_design``, before legalization. Pins are not swapped, so the logic of the synthesized netlist stays. The repair also builds the buffer tree of ``scan_en``, which the flow leaves free of case analysis. It sized 13,851 cells (1,987 of them to another threshold voltage), removed 1,188 buffers and added 580. The worst path is still ``pending_length[3]``, now at -2.4 ps.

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
