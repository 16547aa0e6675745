Top route: hold margins judged at global route
==============================================

Run ``top-route-3`` is the layout of commit ``3ec7929``, on newer top RTL whose detailed placement starts at -71.1 ps. After the tree it met setup by 38.1 ps, but repair at global route left only 3.6 ps, and the routed layout missed by 21.5 ps on the compute reset's path into its synchronizer. The ECO stage then repaired the routed database to +1.0 ps of setup and +8.5 ps of hold.

The layout held 9,601 hold buffers. The repair at global route had added 4,618 of them to the 4,618 placed after the tree. The global routes move the clock arrivals by up to 30 ps at FF against the placed estimate: the branch to ``u_input_stage.data_q[220]`` went from 15.5 ps of hold slack to -26.3 ps, mostly in a level-4 clock buffer whose net is longer once routed::

    57.2  228.1 ^ clkbuf_4_4_0_clk/Y (BUFx4_ASAP7_75t_L)     placed estimate
    77.8  251.2 ^ clkbuf_4_4_0_clk/Y (BUFx4_ASAP7_75t_L)     global routes

Hold buffers placed on the placed estimate were then partly wasted, and the 10 ps margin of both repairs added more. A tree built without BUFx4 cells left 103 ends under 0 ps at global route against 170, for the same total, so the cells were kept.

The experiment ``exp-hold``, on the same netlist, lowered the hold margin to 5 ps after the tree and 3 ps at global route. Judged at global route and then after routing, it needed no ECO:

=========================  =================  ============
Figure                     ``top-route-3``    ``exp-hold``
=========================  =================  ============
Hold margin, tree / route  10 / 10 ps         5 / 3 ps
Hold buffers               9,601              7,519
Setup at global route      3.6 ps             21.8 ps
Setup, routed              -21.5 ps           5.8 ps
Hold, routed               4.9 ps             4.3 ps
ECO                        +1.0 / +8.5 ps     not needed
=========================  =================  ============

The lower margins are now the flow's settings. All figures are the flow's own extraction, with setup at SS and hold at FF and the scan enable free. Sign-off was not run on either layout.
