Tile placement: outline that the top can stack
==============================================

At commit 089435f the tile's die came out 89.640 um high. The top steps its tile rows by 10.8 um, the
least common multiple of its 2.16 um placement grid and the 5.4 um pitch of the tile's M6 straps, so
that one M8 pattern lies over the straps of every tile. The widest channel of at most 12 um was then
97.2 - 89.64 = 7.56 um, and the top's floorplan stopped::

    FAIL: no channel from 7.60 to 12.00 um steps tile rows by 10.80 um

The tile floorplan now takes, of the core heights nearest the square (in pairs of rows), the first whose
die leaves a channel of 7.6 to 12 um to the next multiple of 10.8 um. The core width follows from the
same 54% of the synthesized area with scan. The floorplan check holds the placed die to that rule too.
Run ``tile-place-3`` built the tile at commit 5ba195f with ``make ci`` in an exported tree, and the top's
floorplan, placement and floorplan check went through after it.

======================  =====================  =====================
Figure                  ``tile-place-2``       ``tile-place-3``
======================  =====================  =====================
Core                    86.886 x 87.480 um     87.426 x 86.940 um
Die                     89.046 x 89.640 um     89.586 x 89.100 um
Channel at the top      7.56 um (refused)      8.10 um
Core aspect             0.993                  1.006
Utilization with scan   54.0%                  54.0%
Worst setup slack (SS)  50.4 ps                57.2 ps
Worst hold slack        6.1 ps                 6.0 ps
======================  =====================  =====================

The RTL is that of ``tile-place-2``. The slack moved with the new outline and placement only, and stays
inside the noise of a placement. Clocks were ideal and wires estimated, at SS alone.
