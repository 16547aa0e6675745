Top placement: tile slots and scan order
========================================

After ``top-place-2`` the worst functional path at detailed placement was the sequencer's adder chain at -2.4 ps, and the next wire-bound path was the scan output of chains 0 and 1. The scan ports stand on the west edge at the end of the row channel between the two lowest tiles of the west column, but the last tiles of the chains (antennas 3 and 7) stood at the north end of the middle column and in the east arm, 280 to 340 um away. The scan outputs keep the sample budgets in functional mode (375 ps of output delay), so these wires count::

    scan_out[2] (output)                      538.00  556.74  -18.74 (VIOLATED)

Two changes followed. The tile slots now run 7, 3, 2 up the west column, 6, 0, 1 up the middle column and 5, 4 up the east arm, so each chain still steps from a tile to its neighbour and both chain ends stand beside the scan ports. The top's own scan flops, stitched after global placement, are now walked in north-south strips of 10.8 um instead of east-west bands of rows. The bands crossed the whole die and jumped between the spine, the east channel and the capture memories on every band, and each such jump is a functional setup path into a scan input after stitching.

On the same netlist (25,902 cells), the slot change alone took the worst slack at detailed placement from -2.4 to +10.2 ps and the scan outputs from 36 to 124 ps of slack. The strip walk then took the worst slack to +26.2 ps. Run ``top-place-3`` was made after the top RTL changed to 25,821 cells, whose sequencer no longer holds the adder chain: its worst path is now the register file's ``check_valid`` at +44.1 ps.

====================  ===============  ===============
Figure (SS, dpl)      ``top-place-2``  ``top-place-3``
====================  ===============  ===============
Worst setup slack     -2.4 ps          44.1 ps
Total negative slack  -8.2 ps          0.0 ps
Worst hold slack      11.5 ps          11.1 ps
Tile outputs, worst   36.2 ps          125.0 ps
SLVT share            4.6%             6.2%
====================  ===============  ===============

Global placement still reads -345 ps, because the stitched chains are timed before any repair: the hop from the last top flop of chain 3 to tile 4 in the east arm is unbuffered there. Detailed placement repairs it. These are estimates on placed wires with ideal clocks at SS alone, with tile views from the tile's detailed placement. Hold, the fast corner and the shift mode were not judged.
