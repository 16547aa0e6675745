Interface
=========

Moretonbay-DPD connects to the transmitter through four interfaces: the sample inputs, the predistorted outputs, the register ring and the scan ports. Cycles are rising edges of ``clk`` unless ``ring_clk`` is named. "Cycle t" is the cycle that ends with rising edge t, and a signal "in cycle t" is sampled at edge t.

Top ports
---------

==================  =========  =====  ==================================================
Port                Direction  Width  Use
==================  =========  =====  ==================================================
``clk``             in         1      compute clock, 1.0625 GHz (941 ps)
``rst_n``           in         1      compute reset, active low, asynchronous assertion
``ring_clk``        in         1      register ring clock, 125 MHz, asynchronous to ``clk``
``ring_rst_n``      in         1      ring reset, active low, asynchronous assertion
``in_valid``        in         8      one valid per antenna
``in_data``         in         256    antenna a at bits 32a+31 to 32a, I in the upper half
``out_valid``       out        8      one valid per antenna
``out_data``        out        256    antenna a at bits 32a+31 to 32a, I in the upper half
``ring_in_valid``   in         1      ring flit valid
``ring_in_data``    in         32     ring flit
``ring_out_valid``  out        1      ring flit valid
``ring_out_data``   out        32     ring flit
``scan_en``         in         1      scan shift enable, low in functional mode
``scan_in``         in         5      chains 0 to 3 on ``clk``, chain 4 on ``ring_clk``
``scan_out``        out        5      as ``scan_in``
==================  =========  =====  ==================================================

I and Q are 16-bit two's complement numbers. In the RTL the scan outputs are tied low, and the chains are stitched in the layout.

Sample inputs
-------------

A sample group is taken in cycle t when all eight ``in_valid`` bits are high in cycle t, the compute domain is out of reset (see Resets) and no group was taken in cycles t-7 to t-1. Otherwise:

* A cycle with some but not all valids high is a framing error. The group is dropped and ``FRAMING_ERRORS`` counts it.
* A cycle with all valids high less than 8 cycles after the last taken group is an overrun. The group is dropped and ``OVERRUNS`` counts it. The 8-cycle spacing is always measured from the last taken group, never from a dropped one.

Taken groups are gathered into blocks of up to four, as the specification's Block formation section states; a block copies the selected set when its first group is taken, so the set that a group uses near a ``CONTROL`` write depends on where the block boundaries fall. Groups are numbered from 0 after each compute reset. Sample n of antenna a is the sample of antenna a in group n.

Predistorted outputs
--------------------

The output for group n, taken in cycle t, is presented in cycle t + L with all eight ``out_valid`` bits high, where L = 94. Outside such cycles ``out_valid`` is low and ``out_data`` is zero. The latency is the same for every group, whatever the input rate, the weight set or the gaps between groups.

A group taken in cycle t is lost, and its output never appears, when ``rst_n`` falls before edge t+L-2. When ``rst_n`` falls after that edge, the output is presented in cycle t+L. If the design ever fails to have a tile's result ready at release time, that antenna's sample is sent as zero with its valid high and ``MISSING_RESULTS`` counts it.

Output function
---------------

Each antenna a runs the network of the selected weight set on a window of its own. For group n, window entries 0 to 11 (the features) come from six taps, each giving I (even entry) and Q (odd entry):

===  =======  =====================
Tap  Entries  Source
===  =======  =====================
0    0, 1     antenna a, delay d0
1    2, 3     antenna a, delay d1
2    4, 5     antenna a, delay d2
3    6, 7     antenna a, delay d3
4    8, 9     antenna a-1, delay dL
5    10, 11   antenna a+1, delay dR
===  =======  =====================

A tap with delay d reads sample n-d of its antenna. It reads zero when n-d is negative (before the first group after reset) and when the antenna does not exist (left of antenna 0, right of antenna 7). Delays are 0 to 200.

Entries 12 to 15 hold hidden-layer results, and the staging copy at the start of a block leaves them as they are. A compute reset clears them to zero in every row of every tile, and a ring reset does not touch them. Each entry then keeps the last value written into it until the next write, from one block to the next and whatever set each block uses. A term that reads one of them before the block's own write is visible (see Read-after-write distance) therefore gets the value that the latest earlier block wrote into that entry of the same row, or zero when no block has written it since the reset. At the tile ports, ``rst_n`` low at two or more rising edges clears them (see Tile reset). With one low edge, a write-back that lands at edge k+2 keeps its result.

A block runs its program in all four rows of every tile, also in rows that hold no group. Such a row computes on the features of the last group that it held since the reset, or on zeros if it held none, and its hidden-layer results are written into its own entries 12 to 15 as in any other row. Only its output is dropped. The first group of a block takes row 0 and the others follow in order, so you predict such a read from the block boundaries that Block formation in the specification gives. A weight word posted while a stream runs can hold a block start, and the held start can move the boundaries of the blocks that follow it in the stream. Such a read, and the set of a block whose groups come near a ``CONTROL`` write, then follow the moved boundaries. The reference model forms its blocks with the holds of the weight posts that it is given.

Weight entries
~~~~~~~~~~~~~~

A weight word holds SLOTS = 4 entries, with entry j at bits 16j+15 to 16j.

====  ============================================================================
Bits  Field
====  ============================================================================
15:8  weight in OCP FP8 E4M3 (sign 15, exponent 14:11, mantissa 10:8)
7:4   source window entry
3:1   reserved, written as zero and ignored
0     bias, which makes the operand the constant 16384 instead of the window entry
====  ============================================================================

A weight with sign s, exponent e and mantissa m has the value (-1)^s x sig x 2^(E-10), where sig = 8 x (e != 0) + m and E = max(e, 1). All 256 codes are decoded this way, including the two that E4M3 reserves for NaN (0x7F and 0xFF), which give +480 and -480 like any other code (sig = 15, E = 15). The exact product of the 16-bit operand and the weight is added into a 40-bit accumulator in units of 2^-9, so a term is operand x sig x 2^(E-1). No sum of 32 terms can overflow 40 bits, so accumulation is exact and its order is free.

Layers
~~~~~~

A weight set has up to four layers, run in order. Layer l has T terms per neuron, R rounds, a destination base B, an output shift S (0 to 31), a ReLU flag and an output flag. Each round computes SLOTS neurons at once, slot j taking entry j of each of the round's T words. The set's words are used in order: layer 0 round 0 terms 0 to T-1, then layer 0 round 1, and so on. The program ends after the last round of the last layer. The total of T x R over the layers is at most 32.

At the end of round r, slot j computes y = saturate(round_half_even(acc / 2^S)) into the 16-bit range -32768 to 32767, then ReLU (y = max(y, 0)) when the flag is set. In a hidden layer y is written to window entry (B + 4r + j) mod 16. In the output layer (output flag set) slot 0 gives the antenna's output I and slot 1 its Q; slots 2 and 3 are discarded. If the program has no output layer, or the set is empty, every output is zero.

Read-after-write distance
~~~~~~~~~~~~~~~~~~~~~~~~~

Word w of a program is issued in block cycle w. A round whose last term is word w has its result visible to terms of word w+5 and later (D = 5). A term of words w+1 to w+4 reads the entry's old value. The program generator orders terms so that no term needs a result sooner, padding with zero weights where it must.

Valid tables
~~~~~~~~~~~~

Selecting a set (``CONTROL``) is refused with an error when its table breaks one of these rules. The table ends at the first layer with T = 0 or R = 0.

* The total of T x R is at most 32.
* Only the last layer may have the output flag, and then R = 1.
* Every hidden (non-output) round ends at word 26 or earlier, so that its result lands within the block.

Weight and delay values are not checked. A set whose table is empty is valid and gives zero outputs.

Register ring
-------------

The ring carries 32-bit flits, one per ``ring_clk`` cycle with ``ring_in_valid`` high. A packet is two flits in consecutive cycles: a header and a data flit. A valid flit after a cycle without one, or after a complete packet, is a header. A request header to node 13 that is not followed by a data flit in the next cycle is dropped without a response. Any other lone flit is forwarded.

=====  ===============================================================
Bits   Header field
=====  ===============================================================
31:28  node, the destination of a request or the source of a response
27     response (1) or request (0)
26     write (1) or read (0)
25:24  status of a response (0 ok, 1 busy, 2 error), zero in a request
23:16  tag, returned in the response
15:0   register address
=====  ===============================================================

The data flit of a write request holds the write data. The data flit of a read request is ignored. The data flit of a response holds the read data for an ok read and zero otherwise.

The node number of this block is 13 (``4'hD``). Every flit that is not part of a request to node 13 is forwarded unchanged, with a delay of exactly two ``ring_clk`` cycles, so that a flit in cycle k is on ``ring_out`` in cycle k+2. Responses are always forwarded, whatever their node field. ``ring_out_data`` is free while ``ring_out_valid`` is low.

The node takes one request at a time. A request to node 13 that arrives while the node holds one is answered busy in its own place: its two flits leave two cycles later as a busy response (same tag, address and write flag, data zero). A request that the node takes is removed from the ring. Its response is sent in the first two consecutive cycles in which no forwarded flit is due, which is the earliest moment it can go out without delaying forwarded traffic. The node holds a request until its response header is on ``ring_out``. A request to node 13 whose header arrives before that cycle is answered busy, and one whose header arrives in that cycle or later is taken.

Every request gets exactly one response. At the rated clocks a response is ready at most 12 ``ring_clk`` cycles after its request's header. A request to an unmapped address, a write to a read-only register, and any request while the compute domain is in reset are answered with an error.

Registers
---------

All registers are 32 bits. Unused bits read as zero, and writes to them are ignored. A read of a write-only register is answered with an error. Counters are 16 bits, saturate at 65535 and are cleared by a write of any value.

===========  ===================  ======  ==========  ================================================================================
Address      Name                 Access  Reset       Fields
===========  ===================  ======  ==========  ================================================================================
0x0000       ``ID``               RO      0x44504401  block identifier
0x0001       ``CONTROL``          RW      0           2:0 selected weight set
0x0002       ``STATUS``           RO      0           0 weight write buffer full, 1 capture armed, 2 capture done
0x0003       ``FRAMING_ERRORS``   RC      0           15:0 count
0x0004       ``OVERRUNS``         RC      0           15:0 count
0x0005       ``MISSING_RESULTS``  RC      0           15:0 count
0x0006       ``HISTORY``          RO      0           8:0 groups taken since reset, saturating at 256
0x0008       ``WEIGHT_ADDR``      RW      0           4:0 word, 7:5 set, 10:8 tile
0x0009       ``WEIGHT_LOW``       RW      0           bits 31:0 of the next weight word
0x000A       ``WEIGHT_HIGH``      WO      none        bits 63:32, and the write posts the word
0x0010       ``CAPTURE_CONTROL``  RW      0           0 arm (write 1) or armed (read), 3:1 antenna, 4 done (read)
0x0011       ``CAPTURE_INJECT``   RW      0           5:0 bit A, 6 flip A, 13:8 bit B, 14 flip B
0x0012       ``CAPTURE_ADDR``     RW      0           10:0 address, 11 memory (0 input, 1 output)
0x0013       ``CAPTURE_DATA``     RO      none        corrected 32-bit sample
0x0014       ``ECC_CORRECTED``    RC      0           15:0 count
0x0015       ``ECC_FAILED``       RC      0           15:0 count
0x0100+8s+l  ``LAYER``            RW      0           set s, layer l = 0 to 3, with 5:0 T, 9:6 R, 13:10 B, 18:14 S, 19 ReLU, 20 output
0x0104+8s    ``TAPS_OWN``         RW      0           set s, with 7:0 d0, 15:8 d1, 23:16 d2, 31:24 d3
0x0105+8s    ``TAPS_NEIGHBOUR``   RW      0           set s, with 7:0 dL, 15:8 dR
===========  ===================  ======  ==========  ================================================================================

RC registers are read-only counters that a write clears. Every other address answers with an error.

Weight sets
~~~~~~~~~~~

Set s is in use while it is selected in ``CONTROL`` and while a block that copied it is gathering or running (a set that is no longer selected is out of use 100 cycles after the response to the selection, at the latest). A write to ``LAYER``, ``TAPS_OWN`` or ``TAPS_NEIGHBOUR`` of a set in use, or a ``WEIGHT_HIGH`` post to such a set (the set in ``WEIGHT_ADDR``), is answered with an error and has no effect. A ``LAYER`` write with T above 32, and a tap-delay write with a delay above 200, are answered with an error and have no effect.

Weight writes
~~~~~~~~~~~~~

To load a weight word, you write ``WEIGHT_ADDR``, then ``WEIGHT_LOW``, then ``WEIGHT_HIGH``. The write to ``WEIGHT_HIGH`` posts the 64-bit word into a one-word write buffer and is answered ok at once. The word is written into bank ``tile`` at address 32 x set + word in the first cycle in which that bank is not read for a block. Below the full rate such a cycle comes within a bounded time, because a waiting word can hold the start of a block of fewer than four groups for one cycle (Throughput in the specification). A successful post adds one to the word field (31 wraps to 0, and set and tile are kept). A post that finds the buffer full is answered busy and has no effect. A posted word is in the bank before the buffer accepts the next word.

Set selection
~~~~~~~~~~~~~

A write to ``CONTROL`` is answered with an error, and has no effect, when the new set's table is not valid, and busy, with no effect, while the write buffer holds a word for the new set. Otherwise it is answered ok, and the first block that starts gathering afterwards uses the new set. A block copies the selected set's layer table and tap delays when its first group is taken, and the whole block uses that copy.

Capture
~~~~~~~

Writing ``CAPTURE_CONTROL`` with bit 0 set arms the capture for the antenna in bits 3:1. The next 2,048 groups taken after the write store that antenna's input sample at addresses 0 to 2047 of the input memory, and the output for the same groups, at the same addresses, in the output memory. ``done`` is set when the last output is stored, and arming again clears it. Each stored word carries a 7-bit SECDED code. ``CAPTURE_INJECT`` flips the named bits (0 to 38, where 32 to 38 are the code) of every word stored while it is set. A bit named in both fields with both flip bits set flips twice, which leaves it unchanged, and a bit number above 38 flips nothing.

Reading ``CAPTURE_DATA`` returns the word at ``CAPTURE_ADDR`` and then adds one to the address (2047 wraps to 0). A single-bit error is corrected and counted in ``ECC_CORRECTED``. A double-bit error is counted in ``ECC_FAILED`` and answered with an error; the address still advances. While a capture runs, a write to ``CAPTURE_CONTROL`` and a read of ``CAPTURE_DATA`` are answered busy and have no effect, and writes to ``CAPTURE_INJECT`` and ``CAPTURE_ADDR`` take effect at once (an injection applies to the words stored after it).

Resets
------

``rst_n`` resets the compute domain and ``ring_rst_n`` the ring domain. Each is asserted asynchronously and released through a synchronizer. Their minimum lengths are 48 ``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``, with the other clock running at its functional period.

Let edge k be the first rising edge of ``clk`` at which ``rst_n`` is high after a reset. Groups in cycles k+6 and later can be taken, and any earlier one is ignored and not counted. Let edge k be the first rising edge of ``ring_clk`` at which ``ring_rst_n`` is high. A header in ``ring_clk`` cycle k+4 or later is taken. While ``ring_rst_n`` is low, ``ring_out_valid`` is low and incoming flits are dropped.

A compute reset clears the layer tables, tap delays, selected set, counters, write buffer, capture state and history, and drops every group in flight. After it every set is empty, so outputs are zero, still at latency L. The SRAM contents are not cleared. The weight banks keep their words, so a set whose table is written again runs on them, and no output depends on the earlier lines of the input buffer. A word in the write buffer when ``rst_n`` falls may or may not be written.

A ring reset clears the ring node. A request whose response has not left the node is lost, and its compute-side access completes or not. A compute reset while the node holds a request turns its response into an error, with zero data, when the response leaves 5 ``ring_clk`` cycles or more after ``rst_n`` falls. One that leaves earlier carries the outcome of the access as made before the reset. Requests that reach the node up to 4 ``ring_clk`` cycles after ``rst_n`` is released can still be answered with an error.

Requests that meet
------------------

============================================  =================================================================
Case                                          Outcome
============================================  =================================================================
Weight write and block reads on one bank      The block read wins, and the write waits for a free cycle, or for a
                                              block start held for it (Block formation in the specification).
Write to a set in use                         Error, no effect.
Select a set with a word of it in the buffer  Busy, no effect.
Weight post with the buffer full              Busy, no effect.
Capture arm while a capture runs              Busy, no effect.
``CAPTURE_DATA`` read while a capture runs    Busy, no effect.
Second request while the node holds one       Busy, answered in place.
Two refusals at once                          Error, no effect. For example, a selection of a set whose table is not
                                              valid with a word of it in the buffer, or a post to a set in use with
                                              the buffer full.
Framing error, overrun                        Dropped and counted. Spacing counts from the last taken group.
Compute reset alone                           As in Resets. The ring keeps forwarding.
Ring reset alone                              As in Resets. Samples keep flowing.
Both resets together                          Each domain as alone.
First cycle after a reset ends                As in Resets, taken in cycle k+6 (``clk``) or k+4 (``ring_clk``).
============================================  =================================================================

Tile ports
----------

============  =========  =====  =============================================================
Port          Direction  Width  Use
============  =========  =====  =============================================================
``clk``       in         1      compute clock
``rst_n``     in         1      synchronous reset, active low, from the top's reset tree
``fd_valid``  in         1      feed transfer
``fd_slot``   in         24     bit 6s+k: the transfer fills tap k of row s
``fd_iq``     in         96     own antenna 31:0, left neighbour 63:32, right neighbour 95:64
``wt_data``   in         64     weight word, entry j at bits 16j+15 to 16j
``sq_start``  in         1      block start, copies the staging into the window
``sq_rows``   in         4      rows that hold a sample, with ``sq_start``
``sq_first``  in         1      first term of a round: clear the accumulators
``sq_last``   in         1      last term of a round: write back
``sq_shift``  in         5      output shift S, with ``sq_last``
``sq_relu``   in         1      ReLU, with ``sq_last``
``sq_out``    in         1      output layer, with ``sq_last``
``sq_dest``   in         4      (B + 4r) mod 16, with ``sq_last``; slot j adds j
``rs_valid``  out        1      result row valid
``rs_iq``     out        32     result row, I in 31:16
``scan_en``   in         1      scan shift enable and clock gate test enable
``scan_in``   in         2      scan chains
``scan_out``  out        2      scan chains, tied low in RTL
============  =========  =====  =============================================================

Tile timing
~~~~~~~~~~~

Taps 0 to 3 take ``fd_iq[31:0]``, tap 4 ``fd_iq[63:32]`` and tap 5 ``fd_iq[95:64]``. A block starts with ``sq_start`` in cycle t. Feed transfers in cycles before t fill the staging that the block copies; transfers in cycle t and later belong to the next block. Word w of the block (``wt_data`` with ``sq_first``, ``sq_last``, ``sq_shift``, ``sq_relu``, ``sq_out`` and ``sq_dest``) is in cycle t+1+w, for w = 0 to 31. The next ``sq_start`` comes in cycle t+32 at the earliest. In cycles without a word the top drives ``sq_first`` and ``sq_last`` low.

The block's four result rows leave in cycles t+40 to t+43, row s in cycle t+40+s, with ``rs_valid`` high when bit s of ``sq_rows`` was set. A row's result is that of the block's output round, or zero when the block had none. ``rs_valid`` is low in every other cycle, and ``rs_iq`` is zero when ``rs_valid`` is low.

Tile reset. ``rst_n`` low at one rising edge is enough to reset the tile. If it is first sampled low at edge k, the tile is reset at edge k+2 and ``rs_valid`` is low from cycle k+3. If ``rst_n`` is first sampled high again at edge m, the tile takes transfers from cycle m+2.
