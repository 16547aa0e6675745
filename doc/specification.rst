Moretonbay-DPD specification
============================

Moretonbay-DPD is the predistortion array of an 8T8R radio transmitter. It takes the eight I/Q streams that leave crest-factor reduction and sends eight predistorted streams to the JESD transmit framer. The output sample of each antenna is computed by a small time-delay neural network whose inputs are delayed samples of that antenna and of its two neighbours. The network can correct the coupling between adjacent power amplifiers as well as the distortion of each amplifier. The block is an ASAP7 hard macro clocked at 1.0625 GHz.

The design is built in two levels. Eight copies of one MAC tile compute the networks, one tile per antenna, and the top holds the units that feed the tiles and collect their results.

=============  ===============================================================  ==================  ======
Level          Contents                                                         Cells at synthesis  Copies
=============  ===============================================================  ==================  ======
``dpd_tile``   16 lanes, operand window, input staging, result rows             24,130              8
``dpd_top``    input stage, feeder, sequencer, weight fetch, output stage,      21,580              1
               capture unit, register file, ring node, 12 SRAMs
=============  ===============================================================  ==================  ======

The counts are sign-off's ``synth_cells`` of run ``release-9``, release 1.5, the cells of each synthesized netlist without its macros, so the top's count is its own logic with the tiles and SRAMs read as black boxes. The plain and scan flip-flops of the kit have only an inverted output. A pass after synthesis (``scripts/register_polarity.py``) lets a register store the complement and a gate take its dual where that saves an inverter, while every register of the RTL stays. Before it sign-off counted 26,248 cells in the tile and 23,698 in the top (run ``release-1``); the record of the pass counts 23,704 for the top's netlist before the pass, mapped on the tile views of its own run (``runs/register-polarity-1.rst``). The planned sizes are therefore 24,000 cells for the tile and 21,500 for the top, against the first estimates of 26,000 and 14,000. The clock gates of release 1.2 and the multiplexers that keep each gated register's load condition add 814 cells to the top (21,450 in run ``release-2``), and the top counted 22,198 in releases 1.2 and 1.3 and 22,094 in release 1.4. The ceilings of the limits (52,000 and 28,000) stay those of the first estimates.

What you see at the ports and registers is specified in Interface, and the module boundaries inside the top are given in Microarchitecture.

Targets
-------

The design is held to the following targets. The sign-off limits in ``signoff/`` carry those that the sign-off run measures, and scripts of the project check the rest.

=================================  ===============================================================
Target                             Value
=================================  ===============================================================
Compute clock                      1.0625 GHz (941 ps), setup at SS 0.63 V 100 C, hold at FF
Register ring clock                125 MHz, asynchronous to the compute clock
Latency                            at most 96 cycles from input port to output port, the same
                                   for every sample
Throughput per antenna             at least 132.8 MSps (line rate 122.88 MSps)
Lane stage balance                 worst setup slacks of the lane stages within 50 ps of one another
Fanout                             at most 32 loads on any register of a ``clk`` path
Tile outline                       near square at 54% utilization, routed on M1 to M6
Top outline                        an L with a 1.3:1 bounding box and a northeast notch of 35% of
                                   the width by 40% of the height, signals on M1 to M7, power on
                                   M8 and M9
Channels between tiles             at most 12 um
Threshold voltage mix              SLVT at most 25% of the cells at each level, LVT free
Static IR drop                     at most 3% per rail, split as 1% in the tile and 2% at the top
Cell ceilings                      52,000 per tile, 28,000 in the logic of the top itself
=================================  ===============================================================

Clocks and modes
----------------

============  =============  ==============  =================  ================
Clock         Period (func)  Period (shift)  Setup uncertainty  Hold uncertainty
============  =============  ==============  =================  ================
``clk``       941 ps         10 ns           28 ps              8 ps
``ring_clk``  8 ns           10 ns           250 ps             8 ps
============  =============  ==============  =================  ================

The two clocks are asynchronous in both modes. In the functional mode (``func``) ``scan_en`` is low. In scan shift (``shift``) ``scan_en`` is high and both clocks run at 100 MHz. Setup is closed at the SS corner (0.63 V, 100 C) and hold at the FF corner, with 5% on-chip variation on cells and nets.

The port budgets of the macro are given in the Integration notes. Between the levels, each tile port faces a register of the top a short wire away. The top keeps 35% of the period (329 ps) on its side of a tile port, for the clock to output and the wire into a tile input, or for the wire and the setup behind a tile output. The tile keeps the other 612 ps, and each tile is closed alone with its inputs arriving and its outputs required at 329 ps. The share does not bind the top, which is timed against the tile's own views and flat. The feed to the tiles (``fd_iq``) crosses the die from one copy of the input line, and on some tiles it takes more than 329 ps of the top (up to 430 ps in the trial layout of the smaller outline), while those paths keep over 260 ps of setup slack flat. In shift both sides of a tile port have 3.0 ns.

Only the ring node and the reset synchronizers cross between the clocks. The ring node crosses through a request and acknowledge handshake with a two-flop synchronizer on a toggle in each direction, and holds the request data stable while the toggle crosses.

Data flow
---------

Samples arrive as eight 32-bit streams (16-bit I above 16-bit Q), each with a valid. The streams come from one crest-factor reduction block and are sample-aligned. The input stage takes a sample group only in a cycle in which all eight valids are high. Groups that break the framing or spacing rules are dropped and counted (see Sample inputs in Interface). Note that one antenna whose valid stays low therefore stops all eight outputs, because every cycle is then a framing error.

The input stage registers the pins and writes each taken group as one 256-bit line into the input buffer. The buffer is two ``fakeram_256x128`` macros at the same address (antennas 0 to 3 in one, 4 to 7 in the other), used as a 256-line circular history. The input stage counts the lines written since reset, saturating at 256, and a tap that reaches back before the first of them reads zero. The output after a reset does not depend on what the memory held.

Work is done in blocks of up to four consecutive groups, one group per sample row of the tiles. While one block runs, the feeder gathers the next. For each group it reads one line per tap (six reads), and each read serves all eight tiles at once. A tile receives the 32-bit samples of its antenna and of the two neighbours (``fd_iq``, 96 bits) with a mask that says which tap of which row the transfer fills (``fd_slot``). A neighbour past the end of the array (left of antenna 0, right of antenna 7) reads as zero. The input buffer is single ported, and one group brings at most one write and six reads in its 8 cycles.

A block runs for 32 cycles. In block cycle w the weight fetch delivers word w of the weight set to the tiles, and the sequencer delivers the control for that word. The sequencer sends the same control to all eight tiles and the same bank address (32 x set + word) to all eight banks. Blocks run back to back. The first word of the next block follows the last word of the current one whenever the next block has been gathered.

At the end of a block each tile holds up to four output samples, one per row, and sends them to the output stage one row per cycle. The output stage keeps a small FIFO per antenna. It releases each sample exactly L cycles after its group was taken, using a delay line of the taken valids. Each FIFO entry carries the sequence number of its group, and the release checks it. A missing result then costs one flagged zero sample (``MISSING_RESULTS``) instead of shifting all later outputs.

The capture unit records 2,048 taken input samples of one antenna and the outputs for the same groups, at equal addresses in two ``fakeram7_2048x39`` macros, for the adaptation software. Each 39-bit word holds the sample and a 7-bit SECDED code. The capture registers are given in Interface.

Block formation
---------------

The feeder closes the block that it is gathering when either of these holds:

* four groups are pending, or
* the oldest pending group has waited 27 cycles, and the sequencer can take a new block within 4 cycles (the running block, if any, is at most 4 cycles from its last word).

The gathering time runs from the line write of the newest group to the first word of the block at the tiles. It covers the line reads, the feed, the staging and the copy, and takes 10 cycles. Most of it is the six reads of the newest row on the single-ported input buffer, and the transfer then takes three cycles to reach the tile. A closed block sends its first word once its newest line is in the staging and the running block has issued its last word.

In the reference model's terms the rule reads as follows. Cycles count from the cycles in which groups are taken. The six line reads of a group take one cycle each, from the cycle after it joins a block, in the order in which the groups joined, and none is made in a cycle in which a group is taken. The block being gathered closes in cycle c when it holds four groups, or when its first group was taken in cycle c-27 or earlier and no block started in cycles c-27 to c. A group taken in the cycle in which the block closes, or while it is closed, waits. Up to four waiting groups join the next block in the cycle in which the closed block starts, and so does a group taken in that cycle. A closed block starts in the first cycle after the one in which it closed that is two or more cycles after its last line read and 32 or more cycles after the block before it started.

One exception serves the weight writes (Throughput). When a word waits in the write buffer in the cycle in which a block of fewer than four groups would start, and the block's oldest group was taken 38 cycles earlier or less, the start is held for one cycle. The bank is free in that cycle, and the word is written. The block starts in the next cycle with the same groups. Groups that wait outside it, and a group taken in the held cycle, join the next block when the held block starts. A block of four groups is never held, so the full rate runs without holds.

The timeout lets a lone group, or the end of a burst, run without waiting for more samples. The second condition is needed because a block cannot start before the running block ends. Closing it earlier gains nothing and shuts out groups that could still have joined. Take groups every 10 cycles, which is a legal rate. With the timeout alone, each block would close with three groups (at cycles 0, 10 and 20) every 30 cycles, while each block runs for 32. Every block would then start 2 cycles later, relative to its groups, than the one before, and the wait would grow without bound until the fixed latency is broken. With the second condition a block stays open until the running block is within 4 cycles of its end. The first four blocks then close with three groups, and after them every fourth block closes with four (3, 3, 3, 3, 4, 3, 3, 3, 4, and so on), which is 13 groups in every 130 cycles. Blocks start 32 cycles apart, except that a block of four starts 34 cycles after the block before it, because it waits for the line reads of its fourth group.

Without holds, the worst wait belongs to a group that arrives just after a partial block was closed. It waits for the words of that block and then for the gathering time of the next, which gives at most 41 cycles from its line write to its first word (39 cycles from the cycle in which it is taken to its block's start). A hold adds one cycle to the waits of its own block and of every later block that runs back to back behind it, until a block gathers one group more than it would have and the stream again leaves a free cycle. That block's oldest group then waits one cycle longer than any without holds. With holds the worst wait is 42 cycles from the line write to the first word (44 cycles from the pin cycle, 40 cycles from take to start), and the latency budget below is drawn for it. Both bounds hold at every legal input and with a word waiting in any cycles. The model's tests find them by a search of every state of the rule that legal input reaches, and check them over random streams (``model/test_model.py``).

Tile and lane
-------------

The tile has ``LANES`` = 4 x ``SLOTS`` lanes, four sample rows by ``SLOTS`` weight slots. ``SLOTS`` is 4, which gives 16 lanes and sets of 128 weights. The package constant also allows 3 slots (12 lanes, sets of 96 weights, the fourth entry of each word unused). Synthesis gave 19,442 cells for 12 lanes and 26,248 for 16, and the tile with 16 lanes fits its outline at about 55% utilization, so 4 slots were kept.

The lane in slot j and row s takes entry j of the current word. It selects window entry ``src`` of row s, or the constant 16384 when the bias bit of the entry is set. It multiplies the 16-bit operand by the 4-bit significand of the weight, shifts the product left by the exponent and adds it into the 40-bit accumulator of the lane. A term is below 2^15 x 15 x 2^14 < 2^33 in magnitude and a lane takes at most 32 terms a block. The accumulator cannot overflow, and the sum is exact in any order. On the last term of a round the lane rounds, saturates, applies ReLU if the layer asks for it and writes the result back into the window at entry (``sq_dest`` + j) mod 16, or in the output layer into the result register of its row (slot 0 is I, slot 1 is Q). The arithmetic is given bit for bit in Output function in Interface.

The sequencer marks the first term of a round (``sq_first``, clear) and the last (``sq_last``, write back). The result rows are copied at a fixed time after the last word of the block and leave the tile in cycles t+40 to t+43, whatever the program length. A later block cannot overwrite a row that has not been sent.

Lane pipeline
~~~~~~~~~~~~~

The lane has five stages behind a boundary register. The 40-bit accumulate is done in one cycle and is the reference stage, and the other stages are cut so that the worst setup slacks of all five lie within 50 ps of one another. The cut is that of ``rtl/tile_lane.sv`` and ``rtl/tile_group.sv``. The slacks were measured at SS on the routed tile of run ``release-1`` by ``make stage-balance`` (the method is in ``runs/tile-balance-1.rst``).

========  =============================================================  ===========================
Stage     Work                                                           Worst setup slack at SS
========  =============================================================  ===========================
Boundary  weight decode into a one-hot operand select, sign and fine     235.9 ps
          shift, registered at the tile boundary                         (port path)
A         window read, alignment by 0 to 3, negation                     252.0 ps
B         product by the 4-bit significand, alignment by 0, 4, 8 or 12   245.9 ps
C         40-bit accumulate with clear                                   258.0 ps
D         output shift, guard and sticky bits, range check, round-up     257.5 ps
          and ReLU decision
E         increment, select, window or result write                      265.5 ps
========  =============================================================  ===========================

The spread is 19.6 ps. Two steps of the flow reach it. The tile is mapped for 555 ps instead of the clock period, so that the adder stages keep the slack of the shifter stage. After the clock tree, a leakage recovery with RVT cells slows every path with more slack down to a floor of 240 ps. The recovery also lowers the tile's leakage at TT from 44.2 to 39.0 uW. Registers, clock gates and clock-tree buffers stay LVT.

Read-after-write distance
~~~~~~~~~~~~~~~~~~~~~~~~~

A round whose last term is word w is seen by terms of word w+5 and later (D = 5). Terms of words w+1 to w+4 read the old value of the entry. D is 5 because the lane takes five stages (A to E) from the cycle in which a term reads its operand to the cycle in which the result of the round is written into the window. A cut with fewer stages delays the write to keep D at 5, because the program generator, the reference model and the testbench all rely on words w+1 to w+4 reading the old value.

D also sets the table rule that a hidden round must end at word 26 or earlier, since its result must land by word 31, the last word of the block. The program generator orders the terms of each round so that no term needs a result sooner than D words after it was written, and pads with zero weights where it cannot. Because accumulation is exact, the order of terms within a round does not change the result.

Window
------

The window holds 16 entries by 4 rows of 16 bits. Row s belongs to group s of the block.

========  ==========================================  ==============================================
Entries   Contents                                    Written by
========  ==========================================  ==============================================
0 to 11   the features, I and Q of taps 0 to 5        the staging copy at ``sq_start``, in one cycle
12 to 15  hidden-layer results, kept between blocks   write-back at the end of a round
          and zero after a compute reset
========  ==========================================  ==============================================

Taps 0 to 3 read the antenna of the tile at four programmable delays, and taps 4 and 5 read the left and right neighbour at one delay each. The tap map and the delays are given in Output function in Interface. Delays are at most 200 samples, well inside the 256-line history.

A hidden layer may also write into a feature entry once no later term reads it, which is how a layer wider than four neurons finds room. The layer table chooses the entries through its destination base.

Weights and layer tables
------------------------

Each tile has a weight bank of its own, one ``fakeram_256x64``. A bank holds eight weight sets of 32 words at addresses 32 x set + word, and each 64-bit word holds four 16-bit entries (weight, source entry and bias bit). Each set also has a layer table of up to four layers and six tap delays. The fields of the entries, the layer table and the table rules are given in Interface.

You load a set while another one runs. Write the weights, layer table and tap delays of a set that is not in use, then select it in ``CONTROL``. When its first group is taken, a block copies the number, layer table and tap delays of the selected set into working registers and uses that copy throughout. A selection made during a gap in the traffic takes effect with the next block. Writes to a set in use are refused. After a compute reset set 0 is selected and all tables are empty, which gives zero outputs. Because set 0 is then in use, load one of the sets 1 to 7 first and select it.

Network shapes
~~~~~~~~~~~~~~

A network fits when its words, including bias terms and padding for the read-after-write distance, number at most 32. With 12 inputs, two outputs and a bias on each neuron, 60 shapes of up to four layers fit, and ``python3 model/program.py`` prints them. One layer (12-2) takes 13 words. Two layers take 18 to 21 words for 12-1-2 to 12-4-2 and 32 words for 12-5-2, while 12-6-2 and wider do not fit (12-8-2 needs 35 words).

The tables give the words of the three-layer shapes 12-a-b-2 and the four-layer shapes 12-a-b-c-2, where a dash means that the shape does not fit. No other four-layer shape fits.

=====  ==  ==  ==  ==  ==  ==  ==  ==
a, b   1   2   3   4   5   6   7   8
=====  ==  ==  ==  ==  ==  ==  ==  ==
1      23  24  25  26  29  30  31  32
2      24  25  26  27  31  32  --  --
3      25  26  27  28  --  --  --  --
4      26  27  28  29  --  --  --  --
=====  ==  ==  ==  ==  ==  ==  ==  ==

=========  ==  ==  ==  ==
a-b, c     1   2   3   4
=========  ==  ==  ==  ==
1-1        28  29  30  31
1-2        29  30  31  32
1-3        30  31  32  --
1-4        31  32  --  --
2-1        29  30  31  32
2-2        30  31  32  --
2-3        31  32  --  --
2-4        32  --  --  --
3-1        30  31  32  --
3-2        31  32  --  --
3-3        32  --  --  --
4-1        31  32  --  --
4-2        32  --  --  --
=========  ==  ==  ==  ==

In 12-4-4-2 the first layer takes 13 words (12 inputs and a bias). Each later layer takes 8 words: its bias, three zero pads and four inputs that are read from word w+5 on. In 12-8-2 the first layer needs two rounds of 13 words, and the output layer cannot read the results of the second round before word 30. Its nine terms then end at word 34.

Weight format
~~~~~~~~~~~~~

Weights are OCP FP8 E4M3 (exponent bias 7, subnormals kept). They are quantized offline. The block has no format conversion, and its results are bit-exact against the reference model. The two codes that E4M3 reserves for NaN are decoded as numbers (plus and minus 480). The program generator saturates at 448 and never writes them.

An 8-bit floating-point format is used rather than INT8 because most parameters of a neural network fall in small-value bins. A low-width fixed-point format then uses its range poorly and loses accuracy, while at 8 bits a floating-point MAC costs about the same area as an integer one. E4M3 is a standard FP8 format, and a standard format needs no adjustment to the distribution of each model, unlike the adaptive formats ("Low-Cost 8-bit Logarithmic Floating-Point Arithmetic Unit", Section I, Introduction). In this design the lane multiplies by the 4-bit significand and aligns by a shift, which is cheaper than a 16 x 8 multiplier.

Latency
-------

Each sample leaves exactly L = 94 cycles after its group was taken, 2 cycles inside the 96-cycle target. The bench measures 94 cycles (``FIGURE latency_cycles``). The output stage releases samples by the delay line. L does not move with the traffic or the layout, and the pipeline only has to deliver each result before its release. The budget is drawn for the worst wait from Block formation. Row s of a block leaves the tile s cycles after row 0, but its group was taken at least 8s cycles after the group of row 0, which makes row 0 the worst case.

=====================================================================  ======  =======================
Segment                                                                Cycles  Worst cycle, group at g
=====================================================================  ======  =======================
Input pin register, line write into the input buffer                   2       g+2
Wait for the first word of the block (running block, then gathering)   42      g+44 (t+1)
Program, lane pipeline, result copy, row 0 leaves the tile             39      g+83 (t+40)
Result register, output FIFO and output pin register                   3       g+86
Spare                                                                  8       g+94
Total, L                                                               94
=====================================================================  ======  =======================

Here t is the ``sq_start`` cycle of the block at the tile (see Tile timing in Interface).

Throughput
----------

A block of four groups runs in 32 cycles, which is one sample every 8 cycles per tile. At 1.0625 GHz that is 132.8 MSps per antenna, 8% above the line rate of 122.88 MSps (one group every 8.65 cycles). A group that comes less than 8 cycles after the last taken one is dropped as an overrun, which keeps the input from outrunning the tiles.

A bank is read in each cycle of a block. Weight writes are posted into a one-word buffer and written into the bank in the first cycle between blocks. At the line rate a block is followed by two or three free cycles on average, and a posted word lands within one block. Some steady rates below it, such as one group every 16 or 32 cycles or groups 11, 11 and 10 cycles apart, run blocks of fewer than four groups back to back with no free cycle. There a waiting word holds a block start for one cycle (Block formation) and lands within 31 cycles at each phase of such a stream that the model's tests try. The holds delay the later blocks until one of them gathers a group more, which leaves free cycles, so words posted back to back keep landing, and a whole set loads while such a stream runs. While a word waits, the banks stay busy only as long as blocks of four groups run back to back, which takes a group every 8 cycles, and through at most one start of a smaller block that cannot be held. At the full rate of one group every 8 cycles every block holds four groups, no start is held, and the posted word waits until the stream slows. Status reads and capture readout are not held up meanwhile. The figures are those of the reference model's tests.

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously and released through a two-stage reset synchronizer on the clock of its domain. The synchronizer drives a tree of reset registers, one per tile and unit and then one per lane group, which synthesis keeps so that no register drives more than 32 loads. All other registers reset synchronously, because the ASAP7 scan flops have no reset. The synchronizer's output asserts between edges, so each synchronizer drives exactly one register, the root of the compute tree or the reset register of the ring node. Registers fed from it directly could take the assertion an edge apart through skew. The output pin registers take the compute root and clear at the second edge of a compute reset, and only the combinational gate of ``ring_out_valid`` takes the ring synchronizer's output. Interface states what a reset of each domain alone does and when the first transfer after it is taken.

``rst_n`` must be low for at least 48 ``clk`` cycles, with ``ring_clk`` running. These must finish while it is low:

==================================================================  ==================================
What must finish                                                    Length
==================================================================  ==================================
Reset tree of the top, to each unit, tile and the ring node         4 ``clk`` cycles
All registers of the tile, with the clock gates forced open         2 ``clk`` cycles
Ring side of the handshake sees the compute reset flag (two flops   5 ``ring_clk`` cycles, 40 ns,
and one cycle of phase) and drops a toggle that it holds (two       43 ``clk`` cycles
cycles)
==================================================================  ==================================

The tile and the handshake clear in parallel, and the handshake sets the length. The flag is launched from a register of the reset tree, and adding the depth of the tree (4 levels below the synchronizer) gives 43 + 4 = 47 cycles, one inside the minimum of 48. A tile whose ``rst_n`` is low at edge k is reset at edge k+2, and it takes transfers from cycle m+2 after the release at edge m.

``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles, with ``clk`` running. Its synchronizer asserts at once, and the reset register of the ring node follows within one cycle and clears the two-cycle forwarding line and the packet parser. The compute side then sees the ring reset flag within 3 ``clk`` cycles and holds a detected toggle for two more, 5 ``clk`` cycles or under 5 ns in all. Both fit in 2 ``ring_clk`` cycles, and the minimum of 4 leaves 2 cycles of margin.

The handshake has one hazard that the reset flag must cover. The toggle that a reset clears and the reset flag cross through separate synchronizers and can arrive one destination cycle apart. A cleared toggle could then be taken as an acknowledge or a new request. The ring node therefore launches the flag no later than it clears the toggle, and the receiving side holds each detected toggle for two cycles and drops it if the flag appears.

Clock gating
------------

Clock gates (``ICGx1_ASAP7_75t_L`` behind the ``clock_gate`` wrapper) gate the lanes, the window and the input staging of each tile, and in the top the registers that hold their value in most cycles of the workload. Every gate's test enable is ``scan_en``, so every gate is open in scan shift. In the capture cycle of a scan test a gated register loads only where its functional enable is high, and the memories, whose clocks stay ungated or open in shift, are written with shift data.

The lane gate opens in the cycle before the staging copy (t-1) and stays open until the last result row of the block has left the tile (t+43). A gate that closed as soon as the block's last word had issued would freeze the last block of a burst, or a lone sample, in the lane pipeline.

Every functional gate whose registers have a synchronous reset is forced open while that reset is asserted, by the reset register that resets them, because a closed gate would keep the reset from reaching its registers. A gate whose registers have no reset has no reset term. The reset registers themselves are clocked ungated.

The top's gates are instantiated in the RTL, not inferred by synthesis. An instance carries ``scan_en`` and the reset term in its enable, where an inferred gate would need both wired in after synthesis, and each gated group has a name in the RTL that the equivalence and register checks can follow. A register behind a gate keeps the load condition that it had, and the enable of its gate is that condition, or a wider one. The gate therefore stops the clock only in cycles in which the register would hold, and every register takes the values that it took without the gate. Two groups get a load condition that they did not have. The result register of each antenna loads only with the tile's ``rs_valid``, the only cycles in which the FIFO takes it, and its gate is that condition, as the capture logic's gate is for its registers: a select on its 32 bits would put over 32 loads on the tile's valid register (commit ``6e8cfc7``). The output data register loads only while its antenna releases or shows ``out_valid``, since it holds zero otherwise.

==============  ================================================  =====  =====  ==============================================
Unit            Registers behind one gate                         Bits   Gates  Enable
==============  ================================================  =====  =====  ==============================================
Output stage    the five FIFO entries of one antenna              1,440  8      push or pop of that FIFO
Output stage    the result register of one antenna                256    8      ``rs_valid`` of that antenna
Output stage    the output data register of one antenna           256    8      a release or ``out_valid`` of that antenna, or
                                                                                a reset leaf of the output stage
Register file   one table word of one set (a layer entry, a half  1,056  56     the ring write of that word, or its reset
                of the own taps, the neighbour taps)
Register file   the request fields, and each data copy            185    5      the request strobe
Register file   the table under check, the own response, the      242    6      the state or commit that loads them, or the
                weight post, each half of the weight low word,                  reset of the last three
                and ``CONTROL`` with the weight address
Input stage     the write data of one input buffer                256    2      ``take``
Feeder          one entry of the group queue                      160    8      ``take`` at that entry
Sequencer       the running copy of the layer table               84     1      a block start or a layer change
Capture unit    the capture logic, as in release 1.1                     1      armed, reading or busy
Capture unit    the clock pin of one capture memory                      2      as the capture logic's gate
==============  ================================================  =====  =====  ==============================================

A gate serves at least 16 register bits. A gate's clock pin and the branch behind it cost about as much as two or three ungated registers, so a group of 16 that holds in most cycles saves several times its gate, and the smallest table word (a half of the own taps) is 16 bits. The sequencer's pending copy of the table, its controls, the weight fetch's read registers and the input stage's pin, read and line registers load in every cycle and stay ungated. The ring node runs on ``ring_clk`` at an eighth of the rate and stays ungated too.

The memories' clocks stay ungated. In the full-rate stream of the workload run each weight bank is enabled in 97.2% of the cycles and each input buffer in 85.0%, so gating them would save little there (``make workload-activity``). Sign-off's power, however, averages the whole run, whose stream takes 3,294 of its 68,672 cycles after reset, and over the whole run the banks are enabled in 6.1% of the cycles, the input buffers in 5.3% and the capture memories in none. The memories' Liberty charges its clock energy on every edge, enabled or not, so gates on the banks and input buffers would lower sign-off's figure by up to some 27 mW at this workload. They are left out of this release, whose plan hangs those memories ahead of the registers' tree without a gate, and the finding stands open in ``runs/release-3.rst``.

Each gate is placed at the centre of the registers that it serves, after global placement and before the clock tree is built. The tree builder balances the branch behind each gate against the rest of the tree, with the gate's own delay counted, so the gated registers are clocked at the registers' mean arrival like the ungated ones, and gating costs neither hold buffers nor setup between gated and ungated registers. The tree is built for balance alone, without spending skew on data paths (Clock trees). Timing repair after placement sizes most gates up to x5 or larger for their loads. ``gates.txt`` of the clock tree stage gives each gate's registers against the registers' mean at SS and FF. Because a gate stands at the head of its branch, it is clocked earlier than its registers by the branch's delay, and its enable has that much less of the period. The enables come from registers through a few gates of logic.

Each capture memory has a gate of its own, with the enable of the capture logic's gate, so it sees exactly the clock edges that it saw behind that gate. The gate is placed at the memory's clock pin and sized to x4, since the memory's clock pin loads it with 25 fF. The flow hangs the gate's clock input on the tree as it hangs a memory's clock pin (Clock trees), climbing only the buffers of the ungated tree, and times the lead at the memory's own clock pin, through the gate. Where no net of the tree brings a memory to its lead, it is hung from the net that gives the earliest arrival. In release 1.1 the memories stood behind the capture logic's gate, placed about 200 um away, were clocked 74 and 88 ps after the registers' mean at FF and took 362 hold buffers at their inputs.

Scan
----

Scan flops replace all flops except those of the two reset synchronizers, which clear asynchronously while the ASAP7 scan flops have no reset. The scan flop used, ``SDFHx1``, has only an inverted output. The data inverts at each flop of a chain, and a shift test must expect the pattern inverted once per flop. Chains never mix clocks, and no chain ends on a synchronizer's first stage.

=====  ============  ====================================================
Chain  Clock         Path
=====  ============  ====================================================
0      ``clk``       chain 0 of tiles 0 to 3, and top registers
1      ``clk``       chain 1 of tiles 0 to 3, and top registers
2      ``clk``       chain 0 of tiles 4 to 7, and top registers
3      ``clk``       chain 1 of tiles 4 to 7, and top registers
4      ``ring_clk``  registers of the ring domain
=====  ============  ====================================================

The scan ports are declared in the RTL with the outputs tied low, so that the LEF and the RTL agree. In the RTL each top chain runs through its four tiles in order. The top registers are stitched in by location after a first global placement, which also sets the chain lengths. Each tile has two chains of 2,816 and 2,815 flops, and the lengths of the top's chains are given in Scan in the Integration notes.

Fanout control
--------------

Each window bit drives the operand selects of ``SLOTS`` lanes, and each weight field drives four lanes. The operand selects are registered one-hot in each lane. Sequencer control is registered once per tile at the top, again at the tile boundary and again per lane group and lane, with the weight word delayed to match. Controls that fan out over a 40-bit accumulator or shifter (the clear, the shift amount and the exponent) are kept in two copies per lane. The staging copy enable is split by row and entry pair, and the selected-set registers at the top are duplicated. Synthesis keeps these registers, and no register on a ``clk`` path drives more than 32 loads, counted through buffers and inverters.

Clock trees
-----------

Every clock path of both levels is limited to a transition of 75 ps in both modes, by ``set_max_transition -clock_path`` in the constraints. Sign-off allows 60 ps at the registers' clock pins at the typical corner. The tree's buffers (``BUFx4`` to ``BUFx24``) switch 1.37 to 1.53 times slower at SS than at TT over edges of 20 to 100 ps, while the share of the wire in a slew barely changes with the corner. On the routed tile of run ``tile-route-2`` the worst clock pin read 55.1 ps at SS and 44.2 ps at TT, a ratio of 1.25. A limit of 75 ps at SS therefore stands for 60 ps at TT, and since the check reads every corner against the same limit, SS is the corner that binds.

The tile's tree builder aims its leaves at 80% of the limit. The top aims its leaves at 60 ps and then sizes up every tree buffer whose loads read more than 65 ps (a leaf) or 50 ps (a trunk) on the placed estimate, because routed trunk wires read up to 1.4 times slower than estimated (95 ps routed against 67 ps in run ``top-route-8``). The ECO stage sizes up, for up to four rounds, any buffer whose loads read over 70 ps on the extraction. A load that still reads over 73 ps, at least 40 um from its driver, gets a ``BUFx24`` every 100 um along its way through the channels, unless that way is more than 1.25 times the straight line, which a wire may take over a tile on M6 and M7; the split nets are routed and extracted before the timing repairs, since repair on their estimates answered hold misses that the routes don't have.

Every branch that the flow builds itself runs along the channels: its way is the shortest over a grid of free points, 2 um apart, where a row lies and no hard blockage does, and its buffers stand on it. Laid on a straight line, a capture memory's branch crossed an east-arm tile, legalization moved its buffers to the tile's edges, and the hop between them read 84.3 ps at SS in run ``release-3``. A gate that clocks a memory alone is an ``ICGx8DC``, since the memory's clock pin loads it with 25 fF (83.4 ps from an ``ICGx4`` in ``release-3``, 42.6 ps from the ``ICGx8DC`` on the same wires). The tree builder clusters a gate's clock pin with other sinks by distance alone, and feeds it early by the gate's own delay; a gate whose driver stands more than 60 um away is hung from the net of its tree that passes nearest to it among those whose clock arrives at FF within 8 ps of the gate's own, so that its registers keep their arrival (``runs/clock-slew-1.rst``).

The memories are clocked ahead of the registers. A fakeram input needs 50 ps of hold in its view and sign-off adds 8 ps of hold uncertainty, while a register's clock to output at FF, with its wire, gives 15 to 30 ps. Clocked with the registers, as in run ``top-route-8``, the memory inputs took 1,559 of the top's 6,521 hold buffers. Each memory is therefore clocked at least 50 ps before the registers' mean arrival at FF, and at most 15 ps beyond that. Its branch starts with a buffer on the net above the leaf nearest its clock pin, has a repeater at least every 40 um on the way to the pin, and climbs the registers' tree one buffer at a time until it arrives that early. Where a step lands more than 15 ps too early, buffers are added at the end of the branch, because the registers behind the memory's outputs would otherwise need hold buffers for the surplus (875 of them in run ``release-1``). The lead costs the paths into the memories about 1.5 times as much at SS, where the tree's buffers are slower. Each capture memory is clocked the same way through a gate of its own (Clock gating).

Each reset leaf register, which feeds the reset terms of up to 24 registers, is clocked from the net that clocks most of its registers, or from the net above the highest gate over them where they stand behind one, and placed at their centre, so that its clock stays short and never passes a gate: a leaf clocked from a gate's own subtree holds while the gate is shut, and sign-off's equivalence found nine such in run ``release-4``.

The tree is built for balance alone. Built to spend skew on the data paths as in release 1.1, the tree of the gated top clocked the register file's request and table registers up to 15 ps before the registers' mean and the input stage up to 10 ps after it, and hold repair put 3,828 buffers into the top, some of them on the worst setup path (``runs/clock-gating-1.rst``).

The tree builder balances each tile's clock pin with the latest register of the tile's timing model (its ``max_clock_tree_path``), while the tile's registers' mean lies some 10 ps before that, so in release 1.1 the tiles' registers were clocked about 11 ps before the top's own. Each tile's clock pin therefore has one ``BUFx8`` of its own in front of it. A buffer adds about 2.7 times as much delay at SS as at FF, while the gap that it closes is nearly the same at both corners, so no buffer of the kit brings the tiles within 5 ps at both. With the ``BUFx8`` the tiles' registers arrived 4.6 ps after the top's own at SS and 5.0 ps before them at FF in run ``release-3`` (``runs/clock-gating-1.rst``), and 10.0 ps and 2.6 ps after them in run ``release-5``, whose tree differs.

The port budgets count from the mean clock arrival at the registers, so a minimum input delay of 0 ps meets a register clocked after the mean with no common clock path to credit. In run ``release-1`` the registers behind ``in_valid`` and ``in_data`` hung at the end of the tree's slowest branch, about 30 ps after the mean, and took 1,753 hold buffers. Moving them onto early taps of the tree, 10 to 30 ps ahead of the mean at FF, took the buffers behind the input ports down to a few hundred, but the lead grows about 1.7 times at SS, and sign-off holds the registers on port paths within 5% of the period (47 ps) of the mean at every corner, reading their early arrival against the late mean. With taps 20 to 30 ps ahead at FF the registers stood up to 68 ps ahead at SS, and with the branches held within 18 ps of the mean on the placed estimate still 61 ps. The taps are therefore off (``port_register_taps`` in ``flow/top/config.tcl``), and the input ports' hold is repaired on the routed database.

The top's scan chains are stitched by place before the tree and stitched again, leaf by leaf, once it stands. From the head of a chain, the next leaf, and then the next flop of that leaf, is the nearest one, where each ps that it is clocked later than the flop before it weighs as 5 um of wire. Every chain keeps its flops, its head and its last flop, so the chain lengths do not change. Stitched by place alone, consecutive flops sat on different leaves, and the scan inputs took 1,367 hold buffers in run ``release-1``.

Hold is repaired after the tree with a margin of 5 ps on the placed estimate, at global route only where it misses, and on the routed database up to a margin of 13 ps. That margin is the target of +8 ps plus the most by which sign-off's extraction read any of the worst hundred hold paths of run ``release-5`` under the flow's own, 4.1 ps on one path whose capture clock crosses a tile on a 140 um M7 wire, where sign-off read 2.2 fF more coupling. The other 99 paths differed by at most 0.9 ps (``runs/hold-slack-1.rst``). Each hold repair of the top pads with the RVT delay cell HB4xp67 alone, which no other step of the top adds, and the LVT and SLVT buffers are barred while it runs. The repair takes the smallest cell that it may use, so with every buffer free it pads with many small ones. An HB4xp67 gives about 34 ps at FF, three times an HB1xp67 or an LVT ``BUFx2``, and leaks less than an LVT buffer. Repair still keeps each path's setup at SS above its margin, and the SLVT share is not changed. On the netlist of release 1.2 with a margin of 13 ps, LVT buffers took 4,555 hold cells, RVT buffers 4,132, every RVT delay cell and buffer 3,470 (most of them HB1xp67), HB3xp67 and HB4xp67 alone 2,616, and HB4xp67 alone 2,583, of which 561 stand behind input ports (1,556 with LVT buffers). The delay cells are barred elsewhere with the platform's other xp cells for their pin access. Their routes were clean in those trials and in sign-off's routing check. On the routed database setup is repaired to 40 ps at SS first, and hold repair keeps that floor: it puts its buffers at the registers' data pins, on the long paths too, and without the floor it took setup from +54.0 to +4.7 ps on one layout (``runs/clock-slew-1.rst``). The clock tree and global route stages estimate wires with the extraction rules, so that repair answers the skew of the routed tree and not that of the platform's wire estimate, which read the long tree stages too slow. The scan enable is freed for hold repair so that the paths into the scan inputs are repaired, but its own paths to the flops' scan enables are left out, since both modes hold it constant. Repair with a margin at global route also padded every end that met hold narrowly, 3,690 buffers for 112 ends, so it repairs only misses. The flow times the top on the tiles' views, so its port budgets count from a register of the top's own tree, while flat timing and the hand-off constraints count them from the mean over every register, the tiles' included. In release 1.1 that reference arrived 20 ps earlier at FF, because the tiles' registers were clocked early, and five sample inputs that met hold by up to 18.4 ps on the flow missed it by up to 1.8 ps flat. With the tiles' clocks delayed the gap is about 4.5 ps, and the routed database repairs each input port with a second minimum input delay 4 ps earlier. The hold buffers by endpoint class and stage are in ``runs/hold-buffers-1.rst``, ``runs/hold-buffers-2.rst``, ``runs/top-route-9.rst``, ``runs/release-2.rst``, ``runs/release-3.rst``, ``runs/release-5.rst``, ``runs/hold-slack-1.rst``, ``runs/release-6.rst``, ``runs/release-8.rst`` and ``runs/release-9.rst``.

Floorplan
---------

The top is an L whose notch in the northeast corner is kept for the transmit framer. Tiles stand in two columns of three west of a central spine and in a column of two in the east arm under the notch.

::

   y=H  +-------+-------+-------+------+
        | tile  | bank  | tile  |output|   notch (framer)
        |       |       |       |stage |
   0.6H +-------+ spine +-------+------+-------+-----+
        | tile  | seq,  | tile  | bank | tile  | cap |
        |       | feed, |       |      |       | mem |
        | tile  | banks | tile  +------+ tile  |     |
        |       | input |       | bank |       |     |
   y=0  +-------+-buffers-------+------+-------+-----+
         west    spine   middle  east   east arm
         column          column  channel

=============  ===============================================================  ==========================================
Region         Holds                                                            Pins
=============  ===============================================================  ==========================================
West column    three tiles, pins facing east                                    ring ports, ``ring_clk``, ``ring_rst_n``
                                                                                and scan ports on the west edge, at the
                                                                                end of a row channel
Spine          two memory columns that face each other across a centre          ``in_*``, ``clk`` and ``rst_n`` on the
               channel: in each the input buffer at the south end and the       south edge
               banks of its column's tiles above it. The input stage, feeder,
               sequencer and weight fetch lie in the centre channel and
               between the memories
Middle column  three tiles, mirrored so that their pins face west
East channel   the banks of the two east-arm tiles below the notch, and the     ``out_*`` on the east-facing edge that
               output stage above them against the notch                        borders the notch
East arm       two tiles stacked, pins facing west, and the two capture
               memories side by side along the east edge
=============  ===============================================================  ==========================================

The tile has all its signal pins on its east edge, grouped by interface in data-flow order. Plain channels between tiles are at most 12 um. SRAMs are placed in N or FN orientation only, with their pins facing the logic that uses them. The fakeram inputs need 50 ps of hold, and room is left beside the pins for the buffers that hold repair adds there. Clocking the memories ahead of the registers (Clock trees) leaves few of them.

The main sizes follow from the tile and the memories. The first estimate was a square tile of 88 um and a top of 410 x 315 um. Release 1.0 held the four spine memories of the south end abreast (the west tile's bank, the two input buffers and the middle tile's bank), which set a spine of 84.16 um and a die of 463.104 x 356.400 um. The input buffers are written by the input stage at the south edge and read by the feeder, and nothing asks them to stand beside a bank. In release 1.1 each input buffer stands at the south end of a memory column under the banks, and the spine is 24.8 um narrower.

=======================  ==========================================================  ========================
Size                     Rule                                                        Value
=======================  ==========================================================  ========================
Tile die                 core near square at 54% of the synthesized area with scan,  93.096 x 89.100 um,
                         height set by the top's 10.8 um stacking step               core aspect 1.05
Spine                    two 2.16 um gaps, two memory columns of 16.72 um, a centre  59.416 um
                         channel of two 6.48 um pin channels and an 8.064 um strip
Width west of the notch  margin, two tiles, spine and east channel, each macro from  274.176 um
                         the last one's edge as the grid snaps it
East arm width           a tile, a gap, two ``fakeram7_2048x39`` (20.33 um each)     144.556 um
                         facing each other across one channel, and the margin
Top bounding box         W = 274.176 / 0.65, H = W / 1.3, snapped to the grids       422.208 x 325.080 um,
                                                                                     137,251.4 um2 (1.30:1)
Notch                    0.35 W by 0.4 H                                             35.1% x 40.0%, from
                                                                                     x 274.176, y 194.940 um
Tile rows                east arm from the south margin, west and middle columns     y = 2.16 and 99.36 um;
                         lifted by whole 10.8 um steps as far as the height allows   y = 34.56, 131.76 and
                                                                                     228.96 um
=======================  ==========================================================  ========================

The width is set by the part west of the notch. From west to east it holds the 2.16 um margin, two tiles (186.192 um), the spine and the east channel. The spine's memory columns are 16.72 um wide, the width of a bank and of an input buffer. The west column's memories face east and the middle column's face west, so that the 21.024 um centre channel serves the pins of both. Its two 6.48 um pin channels hold the memories' registers and hold buffers, and the 8.064 um strip between them holds the spine's logic. The spine then has 10,809 um2 of rows between the west and middle tiles, which held 2,721 um2 of logic in run ``top-route-9`` (3,168 um2 stood in the wider spine of run ``release-1``). The east channel holds a gap, an east-arm bank and its pin channel.

Each macro is placed from the edge of the one west of it, and the grid moves an unmirrored macro's west edge, or a mirrored one's east edge, up to the next 0.576 um. Summed along the row as placed, the part west of the notch ends at x = 274.176 um, and it must fit in 65% of the width, which asks for 421.81 um. The east arm needs only 144.556 um, which as 35% of the width would ask for 413.02 um. The height then follows from the 1.3 ratio (324.47 um). It is more than the three-tile columns need (287.82 um with two 8.1 um channels and the margins) and more than the two-tile arm needs below the notch (190.62 um, which is 60% of 317.70 um). Snapped up to the 0.576 um x grid and to two rows (0.54 um), the die is 422.208 x 325.080 um, a bounding box of 137,251.4 um2, within the 140,000 um2 that the floorplan check and the sign-off goal hold. The notch edge at 65% snaps down to x = 274.176 um, the end of the east channel, and the mirrored east-arm tiles keep their pin edge on the grid and stand from x = 274.392 um. The east arm is 148.032 um wide and has 3.5 um to spare.

Every tile row starts on the same 10.8 um step from the south margin (the least common multiple of the 2.16 um grid and the tiles' 5.4 um M6 strap pitch), because one M8 pattern of the top must lie over the M6 straps of every tile. The east arm's two rows start at the south margin (y = 2.16 and 99.36 um), since they must stay below the notch. The west and middle columns are lifted by three steps (32.4 um) to y = 34.56 um, the most that the height allows, and their top row ends at 318.06 um, 4.9 um under the north margin. A south bank would stand centred on its tile's weight pins at y = 64.98 um, but the input buffer under it reaches y = 86.16 um, so the bank keeps a 2.16 um gap above it and stands at y = 88.56 um, 23.6 um above its pins and 6.9 um over its tile's top edge. The other banks stand centred on their tiles' weight pins. The strip of 32.4 um below the lifted columns holds rows, and the input stage and the wires from the spine to the east channel use it.

Because the middle column is lifted and the east arm is not, the plain channels between the middle column's tiles no longer line up with the east arm's. The wires from the spine to the east arm cross the middle column in its lower channel and in the strip below it, and after repair the router's global routes end with 129 tracks of overflow in run ``release-2`` (as in run ``top-route-9``), against 248 in run ``release-1``. In run ``release-3`` the congestion report counts 694 overflowed gcells, 415 of them on M6 over the memories, where every strap stack now has its cut between M5 and M6 (Power grid). Detailed routing leaves no violation there.

Pins and the power grid follow the outline by query. The sample pins, clock and reset spread over the south edge under the spine (266 pins on M5 between the west and middle tiles, four tracks apart), the outputs over the notch's west edge (264 pins on M4), and the ring and scan ports over the west end of the channel between the south and middle tiles of the west column (79 pins). The bump grid and its feed points are given under Power grid.

Power grid
----------

The tile routes on M1 to M6 and has its supply pins on its M6 straps, which run horizontally. The top routes signals on M1 to M7 and carries its mesh on M8 (horizontal) and M9 (vertical). M8 runs parallel to the M6 straps of the tile and to the M4 supply pins of the SRAMs. The M8 straps of the top are therefore laid exactly over the tile straps and over the straps of the SRAM macro grids, and joined to them by stacked vias. A tile mirrored about its vertical axis keeps its strap rows, and the mirrored middle column and east arm need no second strap pattern. Over each memory every strap pair has an M8 pair centred on it, and each strap is joined to its M8 strap by three stacked vias 5.4 um apart, each with a cut on every layer from M4 to M8. The ground strap of the lowest pair lies on the memory's south edge, so its M8 strap reaches 0.096 um below the memory. The pdn stage fails where a memory strap has no M8 strap above it or a stack lacks a cut.

The M9 straps (2.4 um wide, a VDD and a VSS strap every 10.8 um) are placed from the channel between the two capture memories. That channel has a memory on each side, so its rows reach M9 only through the short M8 straps above it, and a 6.48 um channel lies under only one M9 strap unless the pattern is placed for it. In the first layout of the smaller outline the VSS straps missed the channel, and the drop estimate read 7.3% on VSS there. The pattern is now centred so that one strap of each net crosses the channel by 1.7 um.

The top is fed from flip-chip bumps of 16 um on a 30 um grid, VDD and VSS alternating, centred on the die and kept 8 um from its edges and the notch. Each bump feeds every M9 strap of its net under it at three points along the strap. ``make bumps-top`` writes these feed points from the final layout, and they are the power sources of ``signoff/dpd_top.toml``. ``make signoff-top`` fails if the two differ.

The static IR-drop target of 3% per rail is split as 1% in the tile and 2% at the top, because the drops of the two levels add. The drop analysis counts the SRAMs at these estimated powers:

====================  ======  ============  =====
Macro                 Copies  Each          Total
====================  ======  ============  =====
``fakeram_256x64``    8       2 mW          16 mW
``fakeram_256x128``   2       3 mW          6 mW
``fakeram7_2048x39``  2       4 mW          8 mW
====================  ======  ============  =====

Sign-off takes the power and the drop over the workload's full-rate stream, from the bench's ``workload_start_ns`` to its ``workload_end_ns``, because the drop must hold while the block works. The rest of the workload run is configuration and weight loading over the ring, and over the whole run the tile averages a seventh of its stream power. Each tile counts in the top at its own run's stream figure. On the release 1.2 layouts the stream gave the tile 0.325% on ``VDD`` and 0.368% on ``VSS``, and the top 0.829% and 1.066%, each inside its share, so the grid plan above stands as built (``runs/power-2.rst``).

SRAM timing views
-----------------

The ASAP7 fakeram macros come with one typical-only Liberty view, which is read at every corner. Timing through the SRAMs is an estimate. Their delays are derated by 10%, later at the slow corner and earlier at the fast corner, and figures that rest on them are marked as estimates. The SRAM outputs are registered at once (clock to output 218 ps, setup 50 ps in the view).

Figures from the implementation
-------------------------------

The table compares the first estimates with the figures of the RTL, synthesis and layout.

=====================================================  ===============  ====================  ====================================
Figure                                                 Estimate         Measured              Source
=====================================================  ===============  ====================  ====================================
Tile cells, 16 lanes                                   26,000           24,130                synthesis of the tile in
                                                                                              ``release-5``
Top cells, own logic                                   14,000           21,580                synthesis of the top in
                                                                                              ``release-9``, macros as black boxes
Gathering time, newest line write to first word        6 cycles         10 cycles             ``rtl/feeder.sv``
Worst wait, line write to the first word of its block  38 cycles        42 cycles             ``rtl/feeder.sv``
Reset tree depth below the compute synchronizer        up to 5 cycles   4 cycles              ``rtl/dpd_top_reset_fanout.sv``
Tile reset, from ``rst_n`` low to all registers        at most 16       2 cycles              Tile reset in Interface
Spread of the lane stage slacks at SS                  within 50 ps     36.1 ps               stage balance in ``release-2``
Tile die                                               88 um square     93.096 x 89.100 um    tile floorplan in ``release-2``
Top bounding box                                       410 x 315 um     422.208 x 325.080 um  top floorplan in ``release-2``
Scan flops per tile chain                                               2,816 and 2,815       scan shift in ``release-2``
Hold buffers at the SRAM inputs of the top             4,900            75 (2,008 in all)     ``make hold-buffers-top`` on
                                                                                              ``release-9``
=====================================================  ===============  ====================  ====================================

RTL freeze
----------

The RTL was frozen at commit ``3227825``. Every later change to the RTL needs a reason from a sign-off report, a review finding or a failing test, and is recorded with that reason in ``runs/``. Five changes have been made since:

===========  =====================================================  ===========================================
Commit       Change                                                 Reason
===========  =====================================================  ===========================================
``5def2e3``  clock gates for the top's registers that hold in most  sign-off's power report of run ``release-2``:
             cycles, and a gate of its own for each capture memory  the top's 7,011 ungated registers drew
             (Clock gating)                                         8.75 mW and their clock tree 3.77 mW at the
                                                                    workload (``runs/clock-gating-1.rst``)
``6e8cfc7``  the result registers load on their gated clock alone,  the own fanout check of run ``release-3``:
             without a select on the tile's ``rs_valid``            each tile's ``rs_valid`` register drove 67 to
                                                                    75 loads (``runs/release-3.rst``)
``fe7b39d``  the ring node's reset register, which alone takes the  failing tests: a ring reset asserted just
             ring synchronizer's output, and the output pin         before an edge repeated the last access
             registers on the compute tree's root register          (ring unit bench ``+reset_skew``), and a
             (Resets)                                               compute reset just before a release split a
                                                                    group (top unit bench ``+output_reset``)
                                                                    (``runs/rtl-mend-1.rst``)
``de2fe23``  a block start held for one cycle for a waiting weight  failing test: no posted word landed while
             word (Block formation)                                 the stream ran at one group every 16 or 32
                                                                    cycles or at 11, 11, 10 (top unit bench
                                                                    ``+posted_weight``, ``runs/rtl-mend-1.rst``)
``3dbbd97``  the hold allowed for every block of fewer than four    failing tests: at those rates a lone word
             groups, whatever groups are taken in the start cycle   never landed after some first gaps, and a
             or wait outside the block (Block formation)            set of two words a tile never loaded (top
                                                                    unit bench ``+posted_phases`` and
                                                                    ``+posted_set``, ``runs/rtl-mend-2.rst``)
===========  =====================================================  ===========================================

The port traces of every bench run on the RTL of release 1.2 equal those of release 1.1's RTL cycle for cycle (``make trace-compare``). Against release 1.3 the changes ``fe7b39d`` and ``de2fe23`` alter the traces only where they are meant to, as ``runs/rtl-mend-1.rst`` lists. Against release 1.4 the change ``3dbbd97`` leaves the port traces of every testbench run as they were. The outlines of release 1.0 (tile 94.554 x 89.100 um, top 463.104 x 356.400 um) were those of the frozen RTL at the freeze. Release 1.1 lays the same RTL out in the smaller outlines above. From the freeze on, CI runs sign-off's coverage check with the design, bench and mutant checks.
