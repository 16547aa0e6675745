Tile placement: lane re-cut
===========================

Run ``tile-place-2`` placed ``dpd_tile`` at commit 089435f, after the lane was re-cut (negation moved into
the operand stage, the product split over two copies of the significand). It ran ``make place-tile
equivalence-tile check-floorplan-tile drop-tile`` in a tree exported from that commit, with the flow of
``tile-place-1``.

Synthesis gave 24,460 cells and 5,487 flops at 4.2% SLVT. The core grew to 86.886 x 87.480 um (die
89.046 x 89.640 um) at the same 54.0%. The worst path is still stage 2 of a lane, a row of 18 full adders
from ``significand_low_q`` into ``term_q``::

    g_group[1].u_group.g_lane[2].u_lane.term_q[28]$_DFF_P_/D   889.3   838.9   50.4 (MET)
    g_group[2].u_group.g_lane[0].u_lane.acc_q[39]$_DFF_P_/D    881.31  825.13  56.18 (MET)

=========================  ================  ================
Figure (SS, ideal clock)   ``tile-place-1``  ``tile-place-2``
=========================  ================  ================
Worst setup slack          60.9 ps           50.4 ps
Total negative slack       0                 0
Worst hold slack           6.1 ps            6.1 ps
Cells without taps         24,820            25,434
Utilization                55.5%             55.2%
SLVT share                 5.7%              6.3%
Static drop estimate       0.65%             0.99%
=========================  ================  ================

======================================================  ================  ================
Lane stage, worst setup slack by its endpoints          ``tile-place-1``  ``tile-place-2``
======================================================  ================  ================
1, operand select (``operand_q``)                       362.4 ps          100.3 ps
2, partial products and alignment (``term_q``)          60.9 ps           50.4 ps
3, accumulate (``acc_q``)                               64.3 ps           56.2 ps
4, output shift (``quotient_q``)                        484.0 ps          464.7 ps
5, round, saturate, ReLU, window write (``value_q``)    133.6 ps          135.8 ps
======================================================  ================  ================

The re-cut brought stage 1 to within 50 ps of stages 2 and 3, but stage 4 still has 415 ps more slack than
stage 2, and stage 5 85 ps more. Synthesis gives spare time back as area, so a light stage keeps its
slack in the layout. Equivalence passed and every item of the floorplan check was met.

The drop estimate rose to 0.99%, worst at the lane clock gates (x about 80 um, y 57.5 um), which stand
side by side and each drive a whole gated net until the clock tree is built. The routed drop with the
workload's activity decides whether the M5 pitch of 5.4 um must close.

Clocks were ideal and wires estimated, at SS alone. Hold at FF, the clock tree and routing were not judged.
