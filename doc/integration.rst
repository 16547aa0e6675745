Integration notes
=================

Moretonbay-DPD is delivered as one ASAP7 hard macro, ``dpd_top``, which contains eight hardened ``dpd_tile`` instances and twelve SRAMs. It sits between crest-factor reduction, which drives its sample inputs, and the JESD transmit framer, which takes its outputs. Software reaches it through the register ring. The behaviour at the ports is specified in Interface, and the sizes and budgets behind the figures here are derived in the Specification. The figures from the layout are those of run ``release-9`` of commit ``4e9a2f3``, the layouts of release 1.5 (``doc/release.rst``). The views of an earlier release are described by the notes of its own commit.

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

The constraints in ``constraints/`` count the port budgets from the mean clock arrival at the registers through a helper of the sign-off installation. The hand-off constraints are written from the final layout with those budgets resolved to numbers, so they need nothing but a timer. ``dpd_top.*.sdc`` constrains the flat macro, the top's netlist over both tile netlists and all the parasitics, and counts its budgets from the mean over every register, the tiles' included (about 7 ps later than the mean over the top's own registers at SS in release 1.5). ``make handoff`` reads each file back in a fresh timing session with the hand-off netlists, Liberty and SPEF, and fails on an unconstrained endpoint, on a constraint that matches no object, or on a worst setup at SS or hold at FF that differs from the project's constraints by more than 1 ps. ``make handoff-bad`` shows that readback failing on a constraint that names a missing register and on one with 20 ps more uncertainty.

Each timing model covers the functional mode alone, with ``scan_en`` held low. ``dpd_top_ss.lib`` holds the setup checks and slow clock-to-output delays at SS, and ``dpd_top_ff.lib`` the hold checks and fast delays at FF. Each is written in a session that loads its corner alone, from constraints without input drivers, and its delay arcs carry the macro's 5% on-chip variation, so you should not derate the macro instance again. Every data port is timed against ``clk`` or ``ring_clk`` at the macro's pins. To apply the port budgets below, add the mean clock arrival at the macro's registers to each input delay and subtract it from each output delay. The models hold no arc between the two clocks, because every crossing lies inside the macro, in the handshake of the ring node. No port path passes through an SRAM. The paths through the SRAMs stay inside the macro and rest on the typical-only fakeram views, derated by 10%, so their figures, and the models' minimum period, are estimates (see SRAM timing views in the Specification). ``make timing-model-check`` times the macro through each model under the budgets below and compares every port group with flat timing of the final layout, and fails where a model is more than 3 ps kinder.

The same two models serve for scan shift. Each ``scan_in`` port has setup and hold checks against the clock of its chain (``clk`` for chains 0 to 3, ``ring_clk`` for chain 4), and each ``scan_out`` port has a clock-to-output arc. These arcs hold in shift as well, because the paths behind the scan ports are the same cells and wires in both modes: ``scan_en`` only selects the flops' scan inputs and holds the clock gates open. To time shift at the chip, read the same models, run ``clk`` and ``ring_clk`` at 100 MHz, hold ``scan_en`` at 1 and give the scan ports your own budgets. ``scan_en`` has no arc in either model, because both modes hold it constant, so it must settle before the first shift edge. The shift paths inside the macro are closed by the macro's own timing in the shift mode.

Outline and pins
----------------

The macro is an L with a bounding box of 422.208 x 325.080 um (1.30:1, 137,251 um2) and an area of 117,987 um2. The northeast notch starts at x = 274.176 um and y = 194.940 um, which is 35.1% of the width by 40.0% of the height, and the LEF gives the exact outline. The notch lies outside the macro and holds none of its cells, routing or supply straps. It is kept for the transmit framer, next to the output pins.

In the abstract of run ``release-9`` the signal pins stand on three edges:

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

Your clock tree must balance its own sinks against the delay from the ``clk`` and ``ring_clk`` pins to the registers inside the macro. The table gives that delay over every register and memory clock pin of the final top of run ``release-9``, timed flat with each tile's own netlist and parasitics and with the input driver of the constraints. The figures at SS are late arrivals and those at FF early arrivals, both with the 5% on-chip variation of sign-off. The last two columns give the clock tree paths that the timing model of the same corner carries, at the port's own transition.

============  ======  ==============  ======  =====  =====  =====  =========  =========
Clock         Corner  Sinks           Count   Least  Mean   Most   Model min  Model max
============  ======  ==============  ======  =====  =====  =====  =========  =========
``clk``       SS      top registers   6,835   362.9  419.8  444.0  251.9      411.9
``clk``       SS      tile registers  45,048  405.9  427.8  443.0
``clk``       SS      SRAMs           12      283.3  319.1  398.3
``clk``       SS      all             51,895  283.3  426.7  444.0
``clk``       FF      top registers   6,835   196.9  228.1  249.4  169.1      266.2
``clk``       FF      tile registers  45,048  211.4  228.8  240.4
``clk``       FF      SRAMs           12      165.0  177.3  218.8
``clk``       FF      all             51,895  165.0  228.7  249.4
``ring_clk``  SS      top registers   179     120.9  122.0  123.2  103.4      110.0
``ring_clk``  FF      top registers   179     66.1   67.0   68.0   66.6       71.4
============  ======  ==============  ======  =====  =====  =====  =========  =========

Times are in ps. Balance ``clk`` against a mean of 427 ps at SS and 229 ps at FF. The tiles' registers arrive 8.0 ps after the top's own at SS and 0.7 ps after them at FF, and the registers inside the macro spread over 81 ps at SS, which the macro's own timing closes. The SRAMs are clocked ahead of the registers on purpose (Clock trees in the Specification), the two capture memories by less than the others. The models' clock tree paths take in the SRAMs' clock pins, which gives their wide span. At SS the ``ring_clk`` registers lie up to 13 ps beyond the model's maximum, so a tree balanced on the model alone leaves them that much later than your own.

Port budgets
~~~~~~~~~~~~

The port budgets below are counted from the mean arrival of the clock at the port registers. Sign-off of run ``release-9`` measured that mean as 397.7 ps at SS and 250.8 ps at FF for ``clk``, and 114.3 ps and 74.2 ps for ``ring_clk`` (414.7, 266.6, 107.8 and 68.8 ps in run ``release-8``, 414.4, 257.7, 117.9 and 74.8 ps in run ``release-6``, 413.8, 257.1, 116.7 and 73.9 ps in run ``release-5``, 377.6, 238.0, 123.6 and 80.1 ps in run ``release-2``). The macro's tree is deeper than in release 1.1, because 105 clock gates stand in it. Inputs are driven by ``BUFx2_ASAP7_75t_L`` and outputs are loaded with 4 fF in both modes.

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

The straps of both levels as ``scripts/power_grid_table.py`` (``make power-grid-table``) measured them in the final layouts of run ``release-9``:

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

The static IR-drop target of 3% per rail is shared between the levels, as 1% in the tiles and 2% in the top, because their drops add. Sign-off takes power and drop over the workload's full-rate stream, 3,099 ns from the testbench's ``workload_start_ns`` to its ``workload_end_ns``, because the drop must hold while the macro works. The rest of the workload run is configuration and weight loading over the ring. Each tile counts in the top at its own run's figure, and the SRAMs count twice, once by their Liberty (30.4 mW) and once by the estimates of ``signoff/dpd_top.limits.toml`` (30 mW, see Power grid in the Specification), so the top's figures err on the high side.

Sign-off of run ``release-9`` gave the tile 11.405 mW, with 0.325% of drop on ``VDD`` (2.27 mV) and 0.368% on ``VSS`` (2.57 mV). It gave the top 162.54 mW, of which 91.24 mW are the eight tiles, with 1.011% on ``VDD`` (7.08 mV, at the clock buffer ``clkbuf_5_5_0_clk``) and 0.780% on ``VSS`` (5.46 mV, at a cell beside it, at x = 96.2 um and y = 87.2 um). With the SRAMs counted once the top draws 132.54 mW, which is the figure to plan the chip's supply with. Over the whole workload run, which is mostly configuration, the layouts of release 1.2 drew 1.654 mW in the tile and 80.17 mW in the top as sign-off counts it (``runs/power-2.rst``). The tables below give the power by part, the drop and the SRAMs' enabled cycles over the stream.

.. The power tables below are written by make power-record.

Power, drop and memory enables as ``scripts/power_record.py`` (``make power-record``) read them from sign-off's reports, instance tables and drop files of run ``release-9``. The stream is run ``release-9``, 3,099 ns from ``workload_start_ns`` 51009 to ``workload_end_ns`` 54108 (3,294 ``clk`` cycles).

========  ===================================  =========  =========
Level     Part                                 Instances  Stream mW
========  ===================================  =========  =========
dpd_tile  registers                            5,631      6.343
dpd_tile  clock tree buffers                   238        2.378
dpd_tile  clock gates                          98         0.151
dpd_tile  hold buffers                         1,751      0.162
dpd_tile  repair and port buffers              1,017      0.270
dpd_tile  logic                                18,390     2.102
dpd_tile  sign-off's power_mw                             11.405
dpd_top   dpd_tile, own run                    8          91.240
dpd_top   fakeram7_2048x39, Liberty            2          0.258
dpd_top   fakeram_256x128, Liberty             2          6.122
dpd_top   fakeram_256x64, Liberty              8          23.960
dpd_top   fakeram7_2048x39, limits' estimate   2          8.000
dpd_top   fakeram_256x128, limits' estimate    2          6.000
dpd_top   fakeram_256x64, limits' estimate     8          16.000
dpd_top   registers                            7,014      5.227
dpd_top   clock tree buffers                   426        2.670
dpd_top   clock gates                          105        0.134
dpd_top   hold buffers                         2,008      0.164
dpd_top   repair and port buffers              7,620      2.121
dpd_top   logic                                14,616     0.647
dpd_top   sign-off's power_mw                             162.543
dpd_top   counted once, without the estimates             132.543
========  ===================================  =========  =========

======================  =========  =========  =====  =========
Unit of ``dpd_top``     Registers  Stream mW  Gates  Stream mW
======================  =========  =========  =====  =========
u_input_stage           863        1.339      2      0.002
u_weight_fetch          638        1.226      0      0.000
u_output_stage          2,155      0.997      24     0.065
u_sequencer             476        0.576      1      0.001
u_feeder                489        0.492      8      0.007
u_capture_unit          566        0.279      3      0.002
u_ring_node             275        0.161      0      0.000
u_register_file         1,527      0.126      67     0.057
top level               17         0.023      0      0.000
u_reset_sync_compute    2          0.003      0      0.000
u_reset_fanout_ring     2          0.003      0      0.000
u_reset_fanout_capture  2          0.003      0      0.000
u_reset_sync_ring       2          0.000      0      0.000
======================  =========  =========  =====  =========

========  ====  =========  ========  =======================================
Level     Rail  Stream mV  Stream %  Stream peak
========  ====  =========  ========  =======================================
dpd_tile  VDD   2.27       0.325     clkbuf_leaf_46_clk, M1 (91.152, 33.210)
dpd_tile  VSS   2.57       0.368     input1309, M1 (91.773, 58.320)
dpd_top   VDD   7.08       1.011     clkbuf_5_5_0_clk, M1 (96.201, 87.210)
dpd_top   VSS   5.46       0.780     _41414_, M1 (96.201, 87.480)
========  ====  =========  ========  =======================================

=====================================  ================  ==============  =====  ==========
Memory                                 Master            Stream enabled  %      Liberty mW
=====================================  ================  ==============  =====  ==========
u_weight_fetch.g_bank[0].u_bank        fakeram_256x64    3,201           97.18  2.995
u_weight_fetch.g_bank[1].u_bank        fakeram_256x64    3,200           97.15  2.994
u_weight_fetch.g_bank[2].u_bank        fakeram_256x64    3,200           97.15  2.994
u_weight_fetch.g_bank[3].u_bank        fakeram_256x64    3,200           97.15  2.996
u_weight_fetch.g_bank[4].u_bank        fakeram_256x64    3,200           97.15  2.994
u_weight_fetch.g_bank[5].u_bank        fakeram_256x64    3,200           97.15  2.994
u_weight_fetch.g_bank[6].u_bank        fakeram_256x64    3,200           97.15  2.996
u_weight_fetch.g_bank[7].u_bank        fakeram_256x64    3,200           97.15  2.997
u_input_stage.u_buffer_low             fakeram_256x128   2,800           85.00  3.068
u_input_stage.u_buffer_high            fakeram_256x128   2,800           85.00  3.054
u_capture_unit.u_input_memory.u_sram   fakeram7_2048x39  0               0.00   0.129
u_capture_unit.u_output_memory.u_sram  fakeram7_2048x39  0               0.00   0.129
=====================================  ================  ==============  =====  ==========

.. End of the power tables written by make power-record.

Supply feed
~~~~~~~~~~~

Those drops hold only when the supply reaches the M9 straps at the points of the macro's bump plan. Your grid must feed the macro there:

* Bumps stand on a square grid of 30 um, centred on the die and kept 8 um from its edges and from the notch, with ``VDD`` and ``VSS`` alternating as on a chessboard. That gives 65 ``VDD`` and 64 ``VSS`` bumps.
* Each bump is a pad 16 um across, which feeds every M9 strap of its net under it at three points along the strap, 8 um apart. The 351 ``VDD`` and 315 ``VSS`` points are listed in the power table of ``signoff/dpd_top.toml`` (``make bumps-top`` writes them from ``flow/top/config.tcl``).
* Your grid may lose at most 0.99% (6.9 mV of 0.70 V) on ``VDD`` and 1.22% (8.5 mV) on ``VSS`` between its supply and any feed point over the stream. That is the top's 2% share (``ir_drop_pct`` in ``signoff/dpd_top.limits.toml``) less the drops that sign-off measured above.
* Your grid must bring each bump the current of the table below, 232.2 mA in all on each rail over the stream (162.54 mW at 0.70 V, with the SRAMs counted twice as above). The most loaded bumps take 8.2 mA on ``VDD`` and 9.7 mA on ``VSS``.

.. The feed table below is written by make power-record.

Current at the feeds as ``scripts/power_record.py`` (``make power-record``) read them from sign-off's reports, instance tables and drop files of run ``release-9``. Each figure is in mA and sums the points of one bump of the top or of one pin strap of the tile:

========  ====  =========  =============  =====  =====  ========================  ======
Level     Rail  Feeds      Stream min mA  Mean   Max    Max at                    Total
========  ====  =========  =============  =====  =====  ========================  ======
dpd_tile  VDD   16 straps  0.393          1.018  1.251  M6 strap y 55.977         16.29
dpd_tile  VSS   17 straps  0.351          0.958  1.241  M6 strap y 55.593         16.29
dpd_top   VDD   65 bumps   0.555          3.572  8.154  bump r2 c8 (256.1, 72.5)  232.20
dpd_top   VSS   64 bumps   1.049          3.628  9.701  bump r1 c4 (136.1, 42.5)  232.20
========  ====  =========  =============  =====  =====  ========================  ======

Your grid must bring each bump of the plan the current in the table below. Rows count from the south and columns from the west, the centres are measured from the south-west corner of the macro, and the feed points are those under the bump's pad in ``signoff/dpd_top.toml``:

=====  ======  =======  =======  ===  ===========  =========
Row    Column  x um     y um     Net  Feed points  Stream mA
=====  ======  =======  =======  ===  ===========  =========
0      0       16.104   12.540   VDD  6            0.555
0      1       46.104   12.540   VSS  3            1.049
0      2       76.104   12.540   VDD  6            1.251
0      3       106.104  12.540   VSS  6            4.217
0      4       136.104  12.540   VDD  6            5.835
0      5       166.104  12.540   VSS  3            1.407
0      6       196.104  12.540   VDD  6            1.085
0      7       226.104  12.540   VSS  6            1.087
0      8       256.104  12.540   VDD  6            1.792
0      9       286.104  12.540   VSS  3            2.254
0      10      316.104  12.540   VDD  6            3.998
0      11      346.104  12.540   VSS  6            2.838
0      12      376.104  12.540   VDD  3            1.634
0      13      406.104  12.540   VSS  6            1.593
1      0       16.104   42.540   VSS  3            2.175
1      1       46.104   42.540   VDD  6            3.403
1      2       76.104   42.540   VSS  6            3.329
1      3       106.104  42.540   VDD  3            7.748
1      4       136.104  42.540   VSS  6            9.701
1      5       166.104  42.540   VDD  6            2.959
1      6       196.104  42.540   VSS  6            3.429
1      7       226.104  42.540   VDD  3            1.258
1      8       256.104  42.540   VSS  6            6.949
1      9       286.104  42.540   VDD  6            3.426
1      10      316.104  42.540   VSS  3            3.706
1      11      346.104  42.540   VDD  6            3.464
1      12      376.104  42.540   VSS  6            3.514
1      13      406.104  42.540   VDD  6            2.244
2      0       16.104   72.540   VDD  6            3.209
2      1       46.104   72.540   VSS  3            3.249
2      2       76.104   72.540   VDD  6            3.298
2      3       106.104  72.540   VSS  6            6.655
2      4       136.104  72.540   VDD  6            7.890
2      5       166.104  72.540   VSS  3            2.000
2      6       196.104  72.540   VDD  6            4.884
2      7       226.104  72.540   VSS  6            2.988
2      8       256.104  72.540   VDD  6            8.154
2      9       286.104  72.540   VSS  3            2.390
2      10      316.104  72.540   VDD  6            4.750
2      11      346.104  72.540   VSS  6            2.991
2      12      376.104  72.540   VDD  3            2.108
2      13      406.104  72.540   VSS  6            2.111
3      0       16.104   102.540  VSS  3            2.804
3      1       46.104   102.540  VDD  6            4.328
3      2       76.104   102.540  VSS  6            3.679
3      3       106.104  102.540  VDD  3            7.693
3      4       136.104  102.540  VSS  6            9.319
3      5       166.104  102.540  VDD  6            2.950
3      6       196.104  102.540  VSS  6            4.429
3      7       226.104  102.540  VDD  3            1.611
3      8       256.104  102.540  VSS  6            3.705
3      9       286.104  102.540  VDD  6            3.002
3      10      316.104  102.540  VSS  3            3.558
3      11      346.104  102.540  VDD  6            3.053
3      12      376.104  102.540  VSS  6            3.505
3      13      406.104  102.540  VDD  6            2.234
4      0       16.104   132.540  VDD  6            2.490
4      1       46.104   132.540  VSS  3            3.142
4      2       76.104   132.540  VDD  6            2.585
4      3       106.104  132.540  VSS  6            6.740
4      4       136.104  132.540  VDD  6            7.274
4      5       166.104  132.540  VSS  3            1.989
4      6       196.104  132.540  VDD  6            3.744
4      7       226.104  132.540  VSS  6            3.039
4      8       256.104  132.540  VDD  6            7.888
4      9       286.104  132.540  VSS  3            2.904
4      10      316.104  132.540  VDD  6            4.835
4      11      346.104  132.540  VSS  6            3.586
4      12      376.104  132.540  VDD  3            2.132
4      13      406.104  132.540  VSS  6            2.126
5      0       16.104   162.540  VSS  3            2.806
5      1       46.104   162.540  VDD  6            4.724
5      2       76.104   162.540  VSS  6            3.550
5      3       106.104  162.540  VDD  3            6.469
5      4       136.104  162.540  VSS  6            7.859
5      5       166.104  162.540  VDD  6            3.366
5      6       196.104  162.540  VSS  6            4.422
5      7       226.104  162.540  VDD  3            1.777
5      8       256.104  162.540  VSS  6            7.605
5      9       286.104  162.540  VDD  6            3.866
5      10      316.104  162.540  VSS  3            4.183
5      11      346.104  162.540  VDD  6            3.451
5      12      376.104  162.540  VSS  6            3.125
5      13      406.104  162.540  VDD  6            1.617
6      0       16.104   192.540  VDD  6            2.769
6      1       46.104   192.540  VSS  3            3.408
6      2       76.104   192.540  VDD  6            2.720
6      3       106.104  192.540  VSS  6            7.101
6      4       136.104  192.540  VDD  6            7.876
6      5       166.104  192.540  VSS  3            1.922
6      6       196.104  192.540  VDD  6            4.114
6      7       226.104  192.540  VSS  6            2.980
6      8       256.104  192.540  VDD  6            3.620
7      0       16.104   222.540  VSS  3            2.764
7      1       46.104   222.540  VDD  6            4.025
7      2       76.104   222.540  VSS  6            3.348
7      3       106.104  222.540  VDD  3            2.506
7      4       136.104  222.540  VSS  6            3.313
7      5       166.104  222.540  VDD  6            2.911
7      6       196.104  222.540  VSS  6            4.180
7      7       226.104  222.540  VDD  3            1.613
7      8       256.104  222.540  VSS  6            2.669
8      0       16.104   252.540  VDD  6            2.821
8      1       46.104   252.540  VSS  3            3.455
8      2       76.104   252.540  VDD  6            2.757
8      3       106.104  252.540  VSS  6            5.031
8      4       136.104  252.540  VDD  6            4.796
8      5       166.104  252.540  VSS  3            1.895
8      6       196.104  252.540  VDD  6            4.221
8      7       226.104  252.540  VSS  6            2.819
8      8       256.104  252.540  VDD  6            2.515
9      0       16.104   282.540  VSS  3            2.979
9      1       46.104   282.540  VDD  6            4.969
9      2       76.104   282.540  VSS  6            3.675
9      3       106.104  282.540  VDD  3            6.689
9      4       136.104  282.540  VSS  6            7.456
9      5       166.104  282.540  VDD  6            3.383
9      6       196.104  282.540  VSS  6            4.561
9      7       226.104  282.540  VDD  3            1.776
9      8       256.104  282.540  VSS  6            1.404
10     0       16.104   312.540  VDD  6            1.609
10     1       46.104   312.540  VSS  3            2.513
10     2       76.104   312.540  VDD  6            1.721
10     3       106.104  312.540  VSS  6            3.617
10     4       136.104  312.540  VDD  6            3.290
10     5       166.104  312.540  VSS  3            1.443
10     6       196.104  312.540  VDD  6            2.444
10     7       226.104  312.540  VSS  6            1.964
10     8       256.104  312.540  VDD  6            1.025
total                            VDD  351          232.203
total                            VSS  315          232.204
=====  ======  =======  =======  ===  ===========  =========

.. End of the feed table written by make power-record.

The abstract obstructs M8 over the whole L and leaves M9 and the pad layer open (Abstracts, under Outline and pins), so a tool that honours the obstructions can place your bumps over the macro and drop their V9 cuts onto the straps. The abstract does not mark the bump sites, and such a tool will accept a bump anywhere over the macro. You must place each bump at its site of the plan, over straps of its own net, because the drops above hold only for those feed points. The abstract of release 1.1 still obstructs M9 and the pad layer over the whole L, so with that release the bumps must be placed by the feed points of ``signoff/dpd_top.toml`` alone.

A coarser feed is not allowed. The drop estimate of the flow (``flow/top/drop.tcl``) was run on the final top of ``release-9`` with the bumps at the plan's 30 um and at 60 um (``make feed-drop``). Its activity is the timer's default (84.5 mW in all against 162.5 mW over the stream), and its SRAMs and tiles draw otherwise than in sign-off, so it reads about 1.6 times sign-off's figure on ``VDD`` and 2.2 times on ``VSS``. The last two columns scale sign-off's drops by the estimate's ratio between the two pitches.

=========  ===============  ================  ================  ================  ================
Bump grid  Feed points      Estimate ``VDD``  Estimate ``VSS``  ``VDD``, scaled   ``VSS``, scaled
=========  ===============  ================  ================  ================  ================
30 um      351 and 315      1.62%             1.68%             1.01% (sign-off)  0.78% (sign-off)
60 um      84 and 87        9.98%             10.44%            6.23%             4.85%
=========  ===============  ================  ================  ================  ================

At 60 um the drops of both rails would pass the top's 2% share and leave nothing for your grid, and the worst point of the estimate moves from cells of the logic to the memories, the input buffer at the south end of the spine on ``VDD`` and a capture memory on ``VSS``. A finer or shifted bump grid must be judged again, since the drop also depends on how many pads fall over a strap of their own net.

Scan
----

The macro has five scan chains. Chains 0 to 3 run on ``clk`` and pass through the tiles, and chain 4 runs on ``ring_clk`` through the ring domain. In scan shift you hold ``scan_en`` high and run both clocks at 100 MHz. ``scan_en`` is also the test enable of the clock gates, which lets the gated registers shift.

=====  ============  ==================================  ==============
Chain  Clock         Ports                               Length (flops)
=====  ============  ==================================  ==============
0      ``clk``       ``scan_in[0]``, ``scan_out[0]``     12,973
1      ``clk``       ``scan_in[1]``, ``scan_out[1]``     12,969
2      ``clk``       ``scan_in[2]``, ``scan_out[2]``     12,973
3      ``clk``       ``scan_in[3]``, ``scan_out[3]``     12,966
4      ``ring_clk``  ``scan_in[4]``, ``scan_out[4]``     177
=====  ============  ==================================  ==============

The lengths are those of the final netlists of run ``release-9``, measured by a scan shift through every chain of both levels. Each of chains 0 to 3 runs through the chains of four tiles, 2,816 flops in chains 0 and 2 and 2,815 in chains 1 and 3, and then through 1,709 flops of the top in chains 0 to 2 and 1,706 in chain 3. The macro holds 52,058 scan flops in all.

The ASAP7 scan flop has only an inverted output, so the data inverts at each flop. A pattern leaves a chain of n flops inverted when n is odd, which chains 0, 1, 2 and 4 are in release 1.5. The two stages of each reset synchronizer are not scanned.

Figures of this guide
---------------------

Every figure above that comes from the layout is printed by a make target from the final folders and sign-off reports of a build. ``make notes`` runs all of them but ``power-record``, which runs the testbench's workload first (``make workload-activity``, in ``scripts/trace.mk``) and needs the whole-run folders named if it is to print that window too. ``NOTES_BUILD`` names the build folder (``build`` by default) and ``NOTES_RUN`` the run. The figures of run ``release-9`` were printed from its build folder with ``NOTES_RUN=release-9``.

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
