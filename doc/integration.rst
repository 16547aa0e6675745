Integration notes
=================

Moretonbay-DPD is delivered as one ASAP7 hard macro, ``dpd_top``, which contains eight hardened ``dpd_tile`` instances and twelve SRAMs. It sits between crest-factor reduction, which drives its sample inputs, and the JESD transmit framer, which takes its outputs. Software reaches it through the register ring. The behaviour at the ports is specified in Interface, and the sizes and budgets behind the figures here are derived in the Specification. The figures from the layout are those of run ``release-5`` of commit ``965a98d``, the layouts of release 1.2 (``doc/release.rst``). The views of release 1.1 are described by the notes of its commit ``d7079b3``.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout, writes it to ``build/handoff/`` and ends with a list of SHA-256 sums (``build/handoff/SHA256SUMS``). The rule fails when a view is missing or empty. The tile views serve flat timing of the hierarchy.

=======================  ====================================  ==========================================================
View                     Files in ``build/handoff/``           Notes
=======================  ====================================  ==========================================================
Layout                   ``dpd_top.gds``, ``dpd_tile.gds``     the top with its tiles and SRAMs merged in, and the tile
Abstract                 ``dpd_top.lef``, ``dpd_tile.lef``     pins, supply straps and obstructions (see Abstracts)
Timing model             ``dpd_top_ss.lib``,                   the top at SS for setup and at FF for hold, functional
                         ``dpd_top_ff.lib``                    mode, and the tile's views as the top's sign-off reads them
                         ``dpd_tile_ss.lib``,
                         ``dpd_tile_ff.lib``
Netlist                  ``dpd_top.v``, ``dpd_tile.v``         routed netlists of both levels
Parasitics               ``dpd_top.spef``, ``dpd_tile.spef``   one file a level, for flat timing at SS and at FF
Constraints              ``dpd_top.func.sdc``,                 one file a level and mode, plain SDC with the port
                         ``dpd_top.shift.sdc``,                budgets resolved from the final layout
                         ``dpd_tile.func.sdc``,
                         ``dpd_tile.shift.sdc``
=======================  ====================================  ==========================================================

The kit has one set of RC extraction rules, so the extraction of each level is the same at SS and at FF, and one SPEF file a level serves both corners. ``make handoff`` fails if the final extractions of the two corners differ.

The constraints in ``constraints/`` count the port budgets from the mean clock arrival at the registers through a helper of the sign-off installation. The hand-off constraints are written from the final layout with those budgets resolved to numbers, so they need nothing but a timer. ``dpd_top.*.sdc`` constrains the flat macro, the top's netlist over both tile netlists and all the parasitics, and counts its budgets from the mean over every register, the tiles' included (about 4 ps later than the mean over the top's own registers). ``make handoff`` reads each file back in a fresh timing session with the hand-off netlists, Liberty and SPEF, and fails on an unconstrained endpoint, on a constraint that matches no object, or on a worst setup at SS or hold at FF that differs from the project's constraints by more than 1 ps. ``make handoff-bad`` shows that readback failing on a constraint that names a missing register and on one with 20 ps more uncertainty.

Each timing model covers the functional mode alone, with ``scan_en`` held low. ``dpd_top_ss.lib`` holds the setup checks and slow clock-to-output delays at SS, and ``dpd_top_ff.lib`` the hold checks and fast delays at FF. Each is written in a session that loads its corner alone, from constraints without input drivers, and its delay arcs carry the macro's 5% on-chip variation, so you should not derate the macro instance again. Every data port is timed against ``clk`` or ``ring_clk`` at the macro's pins. To apply the port budgets below, add the mean clock arrival at the macro's registers to each input delay and subtract it from each output delay. The models hold no arc between the two clocks, because every crossing lies inside the macro, in the handshake of the ring node. No port path passes through an SRAM. The paths through the SRAMs stay inside the macro and rest on the typical-only fakeram views, derated by 10%, so their figures, and the models' minimum period, are estimates (see SRAM timing views in the Specification). ``make timing-model-check`` times the macro through each model under the budgets below and compares every port group with flat timing of the final layout, and fails where a model is more than 3 ps kinder.

The same two models serve for scan shift. Each ``scan_in`` port has setup and hold checks against the clock of its chain (``clk`` for chains 0 to 3, ``ring_clk`` for chain 4), and each ``scan_out`` port has a clock-to-output arc. These arcs hold in shift as well, because the paths behind the scan ports are the same cells and wires in both modes: ``scan_en`` only selects the flops' scan inputs and holds the clock gates open. To time shift at the chip, read the same models, run ``clk`` and ``ring_clk`` at 100 MHz, hold ``scan_en`` at 1 and give the scan ports your own budgets. ``scan_en`` has no arc in either model, because both modes hold it constant, so it must settle before the first shift edge. The shift paths inside the macro are closed by the macro's own timing in the shift mode.

Outline and pins
----------------

The macro is an L with a bounding box of 422.208 x 325.080 um (1.30:1, 137,251 um2) and an area of 117,987 um2. The northeast notch starts at x = 274.176 um and y = 194.940 um, which is 35.1% of the width by 40.0% of the height, and the LEF gives the exact outline. The notch lies outside the macro and holds none of its cells, routing or supply straps. It is kept for the transmit framer, next to the output pins.

In the abstract of run ``release-5`` the signal pins stand on three edges:

==============================================  ========================================  =====  ====
Ports                                           Edge                                      Layer  Pins
==============================================  ========================================  =====  ====
``in_valid``, ``in_data``, ``clk``, ``rst_n``   south (y = 0)                             M5     266
``out_valid``, ``out_data``                     east-facing edge that borders the notch   M4     264
                                                (x = 274.176 um)
``ring_*``, ``ring_clk``, ``ring_rst_n``,       west (x = 0), at the end of a row         M4     79
``scan_en``, ``scan_in``, ``scan_out``          channel
==============================================  ========================================  =====  ====

Signals inside the macro use M1 to M7. The sample inputs and the outputs are registered inside the macro next to their pins.

Abstracts
~~~~~~~~~

``dpd_top.lef`` covers the whole L with obstructions on every routing layer from M1 to M8 and on the well, implant, gate and active layers, which are open only at the signal pins. The supply pins are the M9 straps of ``VDD`` and ``VSS`` (39 of each, listed under Power), with slivers of 40 nm at the edges of the outline where the straps end. The macro draws nothing else on M9 and nothing on the pad layer, so the abstract has no obstruction on either layer. Over the macro you may use the layers as follows:

===========  ==============================================================================
Layer        Use over the macro
===========  ==============================================================================
M1 to M7     none, the macro's own signals run there
M8           none, it carries the macro's mesh from east to west
M9           your wires beside the macro's straps, at the kit's spacing from them, and the
             V9 cuts of your bumps onto straps of their own net
Pad layer    your bumps at the sites of the bump plan (see Supply feed), and your own wires
===========  ==============================================================================

``dpd_tile.lef`` is the abstract of the tile. It is 93.096 x 89.100 um and is obstructed on M1 to M5 and the implant layers over the whole tile, and on M6 everywhere but on its straps, so the top routes over a tile on M7 alone and reaches the straps from there. Its 243 signal pins lie on M4 on its east edge, and its supply pins are its M6 straps (16 of ``VDD`` and 17 of ``VSS``). The top's layout places its tiles by the abstract of the tile's final stage (``final.lef`` in the tile's final folder), which also blocks M6 over the straps and has the same pins. You need ``dpd_tile.lef`` only to time the hierarchy flat, since ``dpd_top.gds`` and ``dpd_top.lef`` contain the tiles.

``make handoff`` checks that both abstracts leave their supply pins open (``scripts/check_abstract.py``). For every supply pin shape it reads the obstructions of the pin's own layer and of the routing layer above it, in the layer order of the kit's technology LEF, and it fails where the shape and an obstruction share any area. It also fails on a missing or truncated abstract and on any line that it can't read. ``make handoff-abstract-bad`` shows it failing on the top's abstract of release 1.1, which blocks M9 and the pad layer over the whole L, on the tile's final-stage abstract, on a missing file and on an unreadable line.

Clocks and constraints
----------------------

The macro has two clocks, ``clk`` and ``ring_clk``, which are asynchronous to each other. Their periods and uncertainties are given in Clocks and modes in the Specification. The only paths between them lie in the handshake of the ring node. The constraints bound those paths with a maximum delay instead of declaring them false, and the chip constraints should keep that bound rather than declare the clocks exclusive.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Your clock tree must balance its own sinks against the delay from the ``clk`` and ``ring_clk`` pins to the registers inside the macro. The table gives that delay over every register and memory clock pin of the final top of run ``release-5``, timed flat with each tile's own netlist and parasitics and with the input driver of the constraints. The figures at SS are late arrivals and those at FF early arrivals, both with the 5% on-chip variation of sign-off. The last two columns give the clock tree paths that the timing model of the same corner carries, at the port's own transition.

============  ======  ==============  ======  =====  =====  =====  =========  =========
Clock         Corner  Sinks           Count   Least  Mean   Most   Model min  Model max
============  ======  ==============  ======  =====  =====  =====  =========  =========
``clk``       SS      top registers   6,834   353.2  435.3  470.1  265.3      439.9
``clk``       SS      tile registers  45,048  433.1  445.3  459.0
``clk``       SS      SRAMs           12      290.8  331.8  415.2
``clk``       SS      all             51,894  290.8  443.9  470.1
``clk``       FF      top registers   6,834   193.6  232.9  261.1  160.9      279.5
``clk``       FF      tile registers  45,048  224.5  235.5  247.2
``clk``       FF      SRAMs           12      155.9  180.1  224.3
``clk``       FF      all             51,894  155.9  235.2  261.1
``ring_clk``  SS      top registers   178     126.7  127.9  129.0  107.0      113.6
``ring_clk``  FF      top registers   178     68.1   69.3   70.5   67.9       73.2
============  ======  ==============  ======  =====  =====  =====  =========  =========

Times are in ps. Balance ``clk`` against a mean of 444 ps at SS and 235 ps at FF. The tiles' registers arrive 10.0 ps after the top's own at SS and 2.6 ps after them at FF, and the registers inside the macro spread over 117 ps at SS, which the macro's own timing closes; the earliest of them are the reset leaf registers, which the tree clocks from their registers' leaves. The SRAMs are clocked ahead of the registers on purpose (Clock trees in the Specification), the two capture memories by less than the others. The models' clock tree paths take in the SRAMs' clock pins, which gives their wide span. At SS the ``ring_clk`` registers lie up to 15 ps beyond the model's maximum, so a tree balanced on the model alone leaves them that much later than your own.

Port budgets
~~~~~~~~~~~~

The port budgets below are counted from the mean arrival of the clock at the port registers. Sign-off of run ``release-5`` measured that mean as 413.8 ps at SS and 257.1 ps at FF for ``clk``, and 116.7 ps and 73.9 ps for ``ring_clk`` (377.6, 238.0, 123.6 and 80.1 ps in run ``release-2``). The macro's tree is deeper than in release 1.1, because 105 clock gates stand in it. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs are loaded with 4 fF in both modes.

=====================================  ======  ============  ============  ============
Ports                                  Mode    Clock         Input delay   Output delay
=====================================  ======  ============  ============  ============
``in_*``                               func    ``clk``       425 ps
``out_*``                              func    ``clk``                     375 ps
``rst_n``, ``scan_en``,                func    ``clk``       425 ps        375 ps
``scan_in[3:0]``, ``scan_out[3:0]``
``ring_*``, ``ring_rst_n``             func    ``ring_clk``  4.0 ns        4.0 ns
``scan_in[4]``, ``scan_out[4]``        func    ``ring_clk``  425 ps        375 ps
all ports                              shift   their own     3.0 ns        3.0 ns
=====================================  ======  ============  ============  ============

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

The supply nets are ``VDD`` and ``VSS``. The macro carries its mesh on M8 (east to west) and M9 (north to south), and its supply pins are the M9 straps. They are 2.4 um wide, ``VDD`` and ``VSS`` alternate 5.4 um apart, and each net repeats every 10.8 um. M8 lies over the M6 straps of every tile at their own 5.4 um pitch, and over each SRAM it is centred on the SRAM's M4 straps. In the table each first centre is measured from the south-west corner of its level, along x for straps that run north to south and along y for those that run east to west. Lengths are in um.

.. The table below is written by make power-grid-table.

The straps of both levels as ``scripts/power_grid_table.py`` (``make power-grid-table``) measured them in the final layouts of run ``release-5``:

========  =====  ===  ==============  =====  =====  =================  ======  ============================
Level     Layer  Net  Direction       Width  Pitch  First centre       Straps  Where
========  =====  ===  ==============  =====  =====  =================  ======  ============================
dpd_tile  M5     VDD  north to south  0.12   5.4    1.572              17      across the core
dpd_tile  M5     VSS  north to south  0.12   5.4    1.38               17      across the core
dpd_tile  M6     VDD  east to west    0.288  5.4    1.977              16      across the core
dpd_tile  M6     VSS  east to west    0.288  5.4    1.593              17      across the core
dpd_top   M5     VDD  north to south  0.12   5.4    3.352              224     across the core
dpd_top   M5     VSS  north to south  0.12   5.4    3.16               224     across the core
dpd_top   M8     VDD  east to west    0.288  0.768  2.592              982     across the core
dpd_top   M8     VDD  east to west    0.288  5.4    4.137              218     across the core
dpd_top   M8     VDD  east to west    0.288  0.768  on its own straps  110     over each ``fakeram_256x64``
dpd_top   M8     VDD  east to west    0.288  none   87.156             2       single strap
dpd_top   M8     VSS  east to west    0.288  0.768  2.208              984     across the core
dpd_top   M8     VSS  east to west    0.288  5.4    3.753              187     across the core
dpd_top   M8     VSS  east to west    0.288  0.768  on its own straps  110     over each ``fakeram_256x64``
dpd_top   M8     VSS  east to west    0.288  none   87.556             2       single strap
dpd_top   M9     VDD  north to south  2.4    10.8   9.612              39      across the core
dpd_top   M9     VSS  north to south  2.4    10.8   4.212              39      across the core
========  =====  ===  ==============  =====  =====  =================  ======  ============================

.. End of the table written by make power-grid-table.

The static IR-drop target of 3% per rail is shared between the levels, as 1% in the tiles and 2% in the top, because their drops add. The SRAMs are counted at 30 mW in all (see Power grid in the Specification). Sign-off of run ``release-5`` gave the top 0.82% on ``VDD`` (5.7 mV) and 0.69% on ``VSS`` (4.8 mV) at 80.2 mW, and the tile 0.23% (1.34% and 1.17% at 86.2 mW in run ``release-2``, before every strap stack over the memories had its full set of cuts). Both figures count the memories twice (Power at the workload in the README), so they err on the high side.

.. The power tables below are written by make power-record.

.. End of the power tables written by make power-record.

Supply feed
~~~~~~~~~~~

Those drops hold only when the supply reaches the M9 straps at the points of the macro's bump plan. Your grid must feed the macro there:

* Bumps stand on a square grid of 30 um, centred on the die and kept 8 um from its edges and from the notch, with ``VDD`` and ``VSS`` alternating as on a chessboard. That gives 65 ``VDD`` and 64 ``VSS`` bumps.
* Each bump is a pad 16 um across, which feeds every M9 strap of its net under it at three points along the strap, 8 um apart. The 351 ``VDD`` and 315 ``VSS`` points are listed in the power table of ``signoff/dpd_top.toml`` (``make bumps-top`` writes them from ``flow/top/config.tcl``).
* Your grid may lose at most 1.18% (8.3 mV of 0.70 V) on ``VDD`` and 1.31% (9.2 mV) on ``VSS`` between its supply and any feed point. That is the top's 2% share (``ir_drop_pct`` in ``signoff/dpd_top.limits.toml``) less the drops that sign-off measured above.

.. The feed table below is written by make power-record.

.. End of the feed table written by make power-record.

The abstract obstructs M8 over the whole L and leaves M9 and the pad layer open (Abstracts, under Outline and pins), so a tool that honours the obstructions can place your bumps over the macro and drop their V9 cuts onto the straps. The abstract does not mark the bump sites, and such a tool will accept a bump anywhere over the macro. You must place each bump at its site of the plan, over straps of its own net, because the drops above hold only for those feed points. The abstract of release 1.1 still obstructs M9 and the pad layer over the whole L, so with that release the bumps must be placed by the feed points of ``signoff/dpd_top.toml`` alone.

A coarser feed is not allowed. The drop estimate of the flow (``flow/top/drop.tcl``) was run on the final top of ``release-5`` with the bumps at the plan's 30 um and at 60 um (``make feed-drop``). Its activity is the timer's default (85.6 mW in all against 80.2 mW of the workload), so it reads about 2.1 times sign-off's figure on ``VDD`` and 2.4 times on ``VSS``. The last two columns scale sign-off's drops by the estimate's ratio between the two pitches.

=========  ===============  ================  ================  ================  ================
Bump grid  Feed points      Estimate ``VDD``  Estimate ``VSS``  ``VDD``, scaled   ``VSS``, scaled
=========  ===============  ================  ================  ================  ================
30 um      351 and 315      1.72%             1.67%             0.82% (sign-off)  0.69% (sign-off)
60 um      84 and 87        10.08%            10.36%            4.79%             4.27%
=========  ===============  ================  ================  ================  ================

At 60 um the drops of both rails would pass the top's 2% share and leave nothing for your grid, and the worst point of the estimate moves from a cell at the end of a row to the memories, the input buffer at the south end of the spine on ``VDD`` and a capture memory on ``VSS``. A finer or shifted bump grid must be judged again, since the drop also depends on how many pads fall over a strap of their own net.

Scan
----

The macro has five scan chains. Chains 0 to 3 run on ``clk`` and pass through the tiles, and chain 4 runs on ``ring_clk`` through the ring domain. In scan shift you hold ``scan_en`` high and run both clocks at 100 MHz. ``scan_en`` is also the test enable of the clock gates, which lets the gated registers shift.

=====  ============  ==================================  ==============
Chain  Clock         Ports                               Length (flops)
=====  ============  ==================================  ==============
0      ``clk``       ``scan_in[0]``, ``scan_out[0]``     12,972
1      ``clk``       ``scan_in[1]``, ``scan_out[1]``     12,968
2      ``clk``       ``scan_in[2]``, ``scan_out[2]``     12,972
3      ``clk``       ``scan_in[3]``, ``scan_out[3]``     12,968
4      ``ring_clk``  ``scan_in[4]``, ``scan_out[4]``     176
=====  ============  ==================================  ==============

The lengths are those of the final netlists of run ``release-5``, measured by a scan shift through every chain of both levels. Each of chains 0 to 3 runs through the chains of four tiles, 2,816 flops in chains 0 and 2 and 2,815 in chains 1 and 3, and then through 1,708 flops of the top. The macro holds 52,056 scan flops in all.

The ASAP7 scan flop has only an inverted output, so the data inverts at each flop. A pattern leaves a chain of n flops inverted when n is odd, which no chain of the macro is in release 1.2 (chain 3 had 12,967 flops in release 1.1). The two stages of each reset synchronizer are not scanned.

Figures of this guide
---------------------

Every figure above that comes from the layout is printed by a make target from the final folders and sign-off reports of a build. ``make notes`` runs all of them but ``power-record``, which runs the testbench's workload first (``make workload-activity``, in ``scripts/trace.mk``) and needs the whole-run folders named if it is to print that window too. ``NOTES_BUILD`` names the build folder (``build`` by default) and ``NOTES_RUN`` the run. The figures of run ``release-6`` were printed from its build folder with ``NOTES_RUN=release-6``.

======================  ============================================================  ==============================
Target                  Prints                                                        Section
======================  ============================================================  ==============================
``power-grid-table``    the strap table of both levels, written into this guide       Power
``feed-drop``           the drop estimate of the final top with bumps every 30 and    Supply feed
                        60 um (``FEED_PITCHES``)
``clock-insertion``     the clock arrival at every register at SS and FF, and the     Clock insertion delay
                        top models' clock tree paths
``scan-lengths``        the scan shift of both levels with the length of each chain   Scan
``notes-utilization``   the area of the outline, blocks and cells                     Floorplan in the Specification
``abstract-summary``    the pins by edge and layer, and the obstructions by layer     Outline and pins
``signoff-figures``     the drops, power, clock arrivals and skews of the top's       Power, Port budgets
                        sign-off report
``workload-activity``   the ``clk`` cycles in which each SRAM is enabled and each     Power
                        register group loads in the workload run of the testbench,
                        over the stream and the whole run
``drop-summary``        the drop of each rail at both levels with its worst place,    Power, Supply feed
                        and the current at each bump of the top and each pin strap
                        of the tile
``power-record``        the power by part and unit, the drops, the memories'          Power, Supply feed
                        enabled cycles and the current at every bump over the
                        stream, beside the whole run where one is named, written
                        into this guide
======================  ============================================================  ==============================

``make notes-bad`` runs each of these scripts on a broken input and passes when every one of them fails.
