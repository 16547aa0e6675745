Tile placement: first run of the tile RTL
=========================================

Run ``tile-place-1`` took ``dpd_tile`` at commit 6ac627c from RTL through detailed placement, in a tree
exported from that commit, with ``make place-tile equivalence-tile check-floorplan``. Synthesis gave 23,765
cells, 5,143 of them flops, at 5.4% SLVT. The floorplan sized the core from 3,585.6 um2 of logic and
374.9 um2 more for the scan flops, which gave a core of 85.428 x 85.860 um and a die of 87.588 x 88.020 um
at 54.0%.

Scan chains and the constraint checks
-------------------------------------

The scan swap leaves the SI pins of the new scan flops open. At that checkpoint the functional constraints
are not clean::

    Warning: There are 5143 unconstrained endpoints.

An open SI pin is an endpoint without an arrival, so the check after global placement could not pass
before the chains exist. The chains are therefore stitched in the global placement stage, by location
right after placement, and the constraint check runs after stitching. Two chains of 2,572 and 2,571 flops
came out, and the check found no gap in either mode.

=====================================  ===========================  =========================
Check, functional mode                 Scan checkpoint, SI open     After global placement
=====================================  ===========================  =========================
Unconstrained endpoints                5,143                        0
Constraint patterns matching nothing   0                            0
Scan flops on a chain                  0 of 5,143                   5,143 of 5,143
=====================================  ===========================  =========================

The same global placement was then run on four broken inputs, and each run stopped with exit code 1:

=======================================  ===================================================================
Input                                    Message
=======================================  ===================================================================
a false path from a missing port         ``constraints: 2 warning(s) of patterns or exceptions that match``
                                         ``nothing``
no output delays                         ``Warning: There are 35 unconstrained endpoints.``
one VDD pin disconnected                 ``unconnected supply: _29847_/VDD``
a memory turned R90 across the core      ``macro bad_ram is turned R90``, ``macro bad_ram lies outside the``
edge                                     ``core``
=======================================  ===================================================================

Timing at placement
-------------------

Detailed placement buffered the ports (194 inputs and 35 outputs) and repaired slew, load and fan-out.
``scan_en`` is left free of case analysis during the flow, and its buffer tree has at most 33 loads a net.
The worst path at SS is the partial-product sum of stage 2 of a lane::

    g_group[2].u_group.g_lane[2].u_lane.term_q[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  884.23  823.32  60.90 (MET)
    g_group[1].u_group.g_lane[3].u_lane.acc_q[39]$_DFF_P_/D  (SDFHx1_ASAP7_75t_L)  881.19  816.92  64.27 (MET)

=========================  ==================  ==================
Figure (SS, ideal clock)   Global placement    Detailed placement
=========================  ==================  ==================
Worst setup slack          66.6 ps             60.9 ps
Total negative slack       0                   0
Worst hold slack           -7.6 ps             6.1 ps
Cells without taps         24,591              24,820
Utilization                55.2%               55.5%
SLVT share                 4.9%                5.7%
=========================  ==================  ==================

The target at placement is -47 ps, which this run meets by 108 ps. The lane stages are far apart, though,
against the specification's 50 ps:

======================================================  ======================  =================
Lane stage, by its endpoint registers                   Worst setup slack       Endpoints
======================================================  ======================  =================
1, operand select (``operand_q``)                       362.4 ps                304
2, partial-product sum and alignment (``term_q``)       60.9 ps                 544
3, accumulate (``acc_q``)                               64.3 ps                 640
4, output shift (``quotient_q``)                        484.0 ps                256
5, round, saturate, ReLU, window write (``value_q``)    133.6 ps                1,024
======================================================  ======================  =================

Stages 2 and 3 hold the critical paths. Stages 1 and 4 have over 300 ps to spare, so work can move into
them from stage 2 in the RTL. Equivalence of the placed netlist to the RTL passed, and every item of the
floorplan check was met.

Power grid
----------

``flow/tile/drop.tcl`` solved both rails of the placed tile at TT, fed at the M6 straps, with the timer's
default activity. The tile drew 20.0 mW, and the worst drop was 4.57 mV on VDD and 4.47 mV on VSS, 0.65%
of 0.70 V against the tile's share of 1%. The worst cells are the lane clock gates, which drive their whole
gated nets until the clock tree is built, so the figure is an estimate on the pessimistic side there.

Not checked
-----------

Clocks were ideal and wires estimated from placement, at SS alone. Hold at FF, the clock tree, routing
and the shift mode beyond its constraint check were not judged. The drop rests on default activity, not
on the workload.
