Top placement: setup repair that rebuilds logic
===============================================

Run ``top-place-4`` placed the top on the first tile (87.858 x 88.560 um) and met the target at -11.6 ps. Its worst path was the register file's table check, logic alone: from ``check_table`` through a chain of FAx1 full adders, the sums of terms by rounds that decide whether a selected set is valid, into ``check_valid``.

The tile was then resized to 90.450 x 89.100 um, so that its height stacks on the top's 10.8 um step. The floorplan took it as it should: an 8.10 um channel, a die of 450.432 x 346.680 um (1.299 to 1) and a notch of 35.0% by 40.0%. The new tile views changed the synthesis input, and the new netlist maps the same check into 30 cells. With setup repair that only sized cells and buffered wires, as in ``top-place-4``, detailed placement left it far short::

    u_register_file.check_valid$_DFFE_PP_/D   884.28  989.72  -105.45 (VIOLATED)

The repair now may swap pins and rebuild cones of logic as well. That took the same path to +25.4 ps. The netlist stays equivalent to the RTL, which the equivalence checker is to prove on the placed netlist.

======================  ================  ======================  ===============
Figure (SS, dpl)        ``top-place-4``   resized tile, sizing    ``top-place-5``
======================  ================  ======================  ===============
Tile                    87.858 x 88.560   90.450 x 89.100         90.450 x 89.100
Worst setup slack       -11.6 ps          -105.4 ps               25.4 ps
Total negative slack    -11.6 ps          -105.4 ps               0.0 ps
Worst hold slack        11.0 ps           11.3 ps                 11.3 ps
Cells without taps      33,488            not recorded            33,874
======================  ================  ======================  ===============

The middle run was not kept as a row of the table: it is the same netlist and placement as ``top-place-5`` with the earlier repair. All three are estimates on placed wires with ideal clocks at SS alone, with tile views from the tile's detailed placement and the RTL of the working tree at the time. The register file's check has no margin that survives routing and the clock tree, so it is for the RTL to shorten, for example by a register between the adders and the comparison, since the answer to a selection may take up to 16 cycles.
