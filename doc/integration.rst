Integration notes
=================

Moretonbay-DPD is delivered as one ASAP7 hard macro, ``dpd_top``, which contains eight hardened ``dpd_tile`` instances and twelve SRAMs. It sits between crest-factor reduction, which drives its sample inputs, and the JESD transmit framer, which takes its outputs. Software reaches it through the register ring. The behaviour at the ports is specified in Interface, and the sizes and budgets behind the figures here are derived in the Specification.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and writes it to ``build/handoff/``. The tile views are included for flat timing of the hierarchy.

=======================  ====================================  ==========================================================
View                     File in ``build/handoff/``            Notes
=======================  ====================================  ==========================================================
Layout                   ``dpd_top.gds``                       tiles and SRAMs merged in
Abstract                 ``dpd_top.lef``                       pins, supply straps and obstructions
Timing model, slow       ``dpd_top_ss.lib``                    SS 0.63 V 100 C, for setup
Timing model, fast       ``dpd_top_ff.lib``                    FF, for hold
Netlist                  ``dpd_top.v``, ``dpd_tile.v``         routed netlists of both levels
Parasitics               ``dpd_top_ss.spef``,                  one file a corner and level, for flat timing
                         ``dpd_top_ff.spef``,
                         ``dpd_tile_ss.spef``,
                         ``dpd_tile_ff.spef``
Constraints              ``dpd_top.func.sdc``,                 one file a mode, copied from ``constraints/``
                         ``dpd_top.shift.sdc``
=======================  ====================================  ==========================================================

Each timing model is written in a session that loads its corner alone, from constraints without input drivers, so that the fast model does not carry the slow clock-to-output. Paths that pass through an SRAM rest on the typical-only views of the ASAP7 fakeram macros, derated by 10%, and their figures are estimates (see SRAM timing views in the Specification). The ``README`` states whether the delivered views come from a signed-off run.

Outline and pins
----------------

The macro is an L with a bounding box of 463.104 x 356.400 um (1.30:1). The northeast notch starts at x = 300.672 um and y = 213.840 um, which is 35.1% of the width by 40.0% of the height, and the LEF gives the exact outline. The notch lies outside the macro and holds none of its cells, routing or supply straps. It is kept for the transmit framer, next to the output pins.

==============================================  ========================================  =====
Ports                                           Edge                                      Layer
==============================================  ========================================  =====
``in_valid``, ``in_data``, ``clk``, ``rst_n``   south                                     M5
``out_valid``, ``out_data``                     east-facing edge that borders the notch   M4
``ring_*``, ``ring_clk``, ``ring_rst_n``,       west, at the end of a row channel         M4
``scan_en``, ``scan_in``, ``scan_out``
==============================================  ========================================  =====

Signals inside the macro use M1 to M7. The sample inputs and the outputs are registered inside the macro next to their pins.

Clocks and constraints
----------------------

The macro has two clocks, ``clk`` and ``ring_clk``, which are asynchronous to each other. Their periods and uncertainties are given in Clocks and modes in the Specification. The only paths between them lie in the handshake of the ring node. The constraints bound those paths with a maximum delay instead of declaring them false, and the chip constraints should keep that bound rather than declare the clocks exclusive.

The port budgets below are counted from the mean arrival of the clock at the port registers. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs are loaded with 4 fF in both modes.

=================================  ======  ============  =============
Ports                              Mode    Input delay   Output delay
=================================  ======  ============  =============
``in_*``                           func    425 ps
``out_*``                          func                  375 ps
``ring_*``                         func    4.0 ns        4.0 ns
``rst_n``, ``ring_rst_n``,         func    425 ps        375 ps
``scan_*``
all ports                          shift   3.0 ns        3.0 ns
=================================  ======  ============  =============

Setup is signed off at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip variation on cells and nets. The mode is set by ``scan_en``, which you must hold low in functional operation.

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Both are active low and may be asserted asynchronously, alone or together. Each is released through a synchronizer inside the macro, so you need no synchronous release at the chip level.

===============  ==============================  ====================  ================================================
Reset            Minimum length                  Other clock           First transfer taken after release at edge k
===============  ==============================  ====================  ================================================
``rst_n``        48 ``clk`` cycles               ``ring_clk`` running  sample group in ``clk`` cycle k+6
``ring_rst_n``   4 ``ring_clk`` cycles           ``clk`` running       ring header in ``ring_clk`` cycle k+4
===============  ==============================  ====================  ================================================

While the compute domain is in reset the input stage takes no group, and the ring node answers requests to it with an error. After a compute reset every weight set is empty and the outputs are zero, still at latency L, until software loads and selects a set. What a reset of one domain alone does to traffic in flight is given in Resets in Interface.

Register ring
-------------

The ring node of the macro has the node number 13 (``4'hD``), which must be unique on the ring of the SoC. It forwards every flit that is not a request to it with a delay of two ``ring_clk`` cycles, so each pass through the macro adds two cycles to the ring latency. It holds one request at a time and answers another with a busy response in place. The packet format and the register map are in Interface.

Power
-----

The supply nets are ``VDD`` and ``VSS``. The macro carries its mesh on M8 (east to west) and M9 (north to south), and its supply pins lie on the M9 straps. Your grid must join the M9 straps, and any M8 or M9 straps of the chip that cross the macro must lie on the same grid.

==========  ======  =======  =======  ======================
Layer       Width   Spacing  Pitch    Offset from the origin
==========  ======  =======  =======  ======================
M8          1.6 um  1.6 um   21.6 um  4.0 um
M9          1.6 um  1.6 um   21.6 um  4.0 um
==========  ======  =======  =======  ======================

The values are set in the power grid settings of the top flow (``flow/top/config.tcl``). The static IR-drop target of 3% per rail is spent inside the macro, as 1% in the tiles and 2% in the top. The drop of your grid up to the M9 straps comes on top of it. The SRAMs are counted at 30 mW in all (see Power grid in the Specification).

Scan
----

The macro has five scan chains. Chains 0 to 3 run on ``clk`` and pass through the tiles, and chain 4 runs on ``ring_clk`` through the ring domain. In scan shift you hold ``scan_en`` high and run both clocks at 100 MHz. ``scan_en`` is also the test enable of the clock gates, which lets the gated registers shift.

=====  ============  ==================================  ==============
Chain  Clock         Ports                               Length (flops)
=====  ============  ==================================  ==============
0      ``clk``       ``scan_in[0]``, ``scan_out[0]``     13,044
1      ``clk``       ``scan_in[1]``, ``scan_out[1]``     13,040
2      ``clk``       ``scan_in[2]``, ``scan_out[2]``     13,044
3      ``clk``       ``scan_in[3]``, ``scan_out[3]``     13,038
4      ``ring_clk``  ``scan_in[4]``, ``scan_out[4]``     176
=====  ============  ==================================  ==============

Each of chains 0 to 3 runs through the chains of four tiles (2,816 or 2,815 flops each) and then through flops of the top. The lengths are those that the scan shift check measured in run ``own-checks-1`` (``runs/own-checks-1.rst``) on the placed top. The top's own flops are stitched after global placement, so you should take the exact lengths from the delivered netlist.

The ASAP7 scan flop has only an inverted output, so the data inverts at each flop. A pattern leaves a chain of n flops inverted when n is odd. The two stages of each reset synchronizer are not scanned.
