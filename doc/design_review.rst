Design review
=============

Before design work started, the plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the area and timing budgets. Each finding below came with a case that fails on the plan as it then stood, and the specification carries the fix. The last column names the runs of the top-level testbench (``+test=NAME``) and the checks of Own sign-off checks that cover each finding, with the outcome where a recorded run showed it. Every bench run that prints its latency figure gives 94 cycles.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - No bias operand. Each neuron computed ReLU of a weighted sum, which scales with the input and cannot correct AM/AM compression. A constant window entry does not fit either, since 12-8-2 then needs 17 entries while its second round still reads the inputs.
     - high
     - Bias bit in each weight entry selects the constant 16384. Destinations come from a base per layer. The shapes that fit 32 words are listed.
     - ``vectors`` (``biased`` case), ``sets`` (bias-only program)
   * - R2
     - The lane gate closed when no block ran. The last word stays in the lane pipeline for about four cycles, so the last block of a burst, or a lone sample, never wrote its result, and the copy cycle was gated too.
     - medium
     - The gate opens in the cycle before the staging copy and stays open until the last row has left the tile.
     - ``linerate`` (lone sample and burst ends, released at 94 cycles)
   * - R3
     - At the full rate every bank cycle is a read, so a weight write never completed, and the single crossing slot held status reads and capture readout behind it.
     - medium
     - Weight writes are posted into a one-word buffer, answered at once and written between blocks. Where blocks of fewer than four groups run back to back below the full rate, a waiting word holds a block start for one cycle (Block formation), so every word lands and a whole set loads while such a stream runs. A post to a full buffer is answered busy, and other requests go on.
     - ``workload`` (posts answered busy during the full-rate stream while ``STATUS`` reads go through, words land once it stops), ``linerate`` (every post answered ok), the top unit bench's ``posted_weight``, ``posted_phases`` and ``posted_set`` cases (a lone word lands at one group every 16 and 32 cycles and at 11, 11, 10, at phases with a group taken in every start cycle and with a group waiting outside every block, and a set of two words a tile loads at each rate), the model's search of every state of the rule
   * - R4
     - Blocks started only when the tiles were free. With 7 cycles from the newest line to the first word, a block took 39 cycles (109 MSps), and at the line rate the latency passed 96 by the fifth block.
     - medium
     - The feeder gathers during the running block, and blocks run back to back. The worst wait, 42 cycles from line write to first word with the holds for weight words, is in the latency budget.
     - ``workload`` (``FIGURE throughput_msps`` over 320 outputs), ``linerate`` (about 1,100 groups, each at 94 cycles)
   * - R5
     - The input history was not cleared. After reset a tap with delay 200 read lines that were never written, so the first 200 outputs differed from the model.
     - high
     - Lines written since reset are counted, saturating at 256, and a tap that reaches before the first reads zero.
     - ``vectors`` (``history`` case after a compute reset), ``resets`` (long taps after a reset in mid-traffic), ``four-state`` (unknown start, 12 of 12 groups out in ``own-checks-1``)
   * - R6
     - Groups closer than 8 cycles were not rejected. 23 groups at a spacing of 7 pushed one sample past its release, and from then on every antenna sent the previous sample.
     - medium
     - Such groups are dropped and counted as overruns. FIFO entries carry the group number, and a mismatch at release gives one flagged zero sample.
     - ``errors`` (23 groups 7 cycles apart, later outputs stay aligned)
   * - R7
     - Only the set number was copied. A layer table written between two ring writes could give a block a 40-term program, and a tap-delay write during gathering split the rows of a block between old and new delays.
     - medium
     - A block copies the set number, layer table and tap delays when gathering starts. Writes to a set in use are refused.
     - ``sets`` (table and tap-delay writes to a set in use refused)
   * - R8
     - One reset register drove the whole compute domain, over 100 loads against the limit of 32.
     - medium
     - A tree of reset registers that synthesis keeps, its depth counted in the minimum reset length.
     - ``fanout`` (31 loads at the top, 28 in the tile, ``own-checks-1``), ``resets`` (both resets at their minimum lengths)
   * - R9
     - The first lane cut could not balance within 50 ps. Operand select had about 650 ps of slack, accumulate 450 ps and the round and write stage 100 ps.
     - high
     - The lane is cut by delay around the one-cycle accumulate, and D follows from the cut.
     - ``stage-balance`` (spread 17.8 ps on the routed tile at SS, ``tile-balance-1``)
   * - R10
     - Per-lane controls over 40-bit datapaths (clear, shift, exponent), the staging copy enable and the selected-set registers each drove 40 to 768 loads.
     - medium
     - Two copies per lane, copy enables by row and entry pair, duplicated set registers, all kept through synthesis.
     - ``fanout`` at both levels (28 and 31 loads, ``own-checks-1``)
   * - R11
     - The outline fitted tiles of at most 88 um, while a recount gave about 28,600 cells and 5,100 scan flops per tile, which left no margin.
     - medium
     - Estimates raised to tiles of about 88 um and a top of about 410 x 315 um, and both outlines sized again from the synthesized areas (tile die 94.554 x 89.100 um, top 463.104 x 356.400 um).
     - ``utilization-outline`` (the top met every item in ``own-checks-1``)
   * - R12
     - The ring node had one slot and no back-pressure. A second request had nowhere to go, and a read cut by a compute reset could return reset values as data.
     - medium
     - One request at a time per node, a busy answer from the node itself for another, and an error answer for a read cut by a compute reset.
     - ``ring`` (three back-to-back requests, compute reset during a read), ``resets`` (compute reset in every cycle of a read)

Four further points came without a failing case and were taken into the specification as they stood: room for hold buffers beside the SRAM pins, the M8 straps of the top laid over the M6 straps of the tile, a set selected during a gap taking effect at the next gathering, and one antenna whose valid stays low stopping all eight streams as framing errors.

Second review
-------------

The corrected plan was reviewed again in the same way, and six more cases came out of it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Outcome in this design
     - Covered by
   * - C1
     - Groups every 10 cycles, a legal rate. A block closed on the 27-cycle timeout with three groups every 30 cycles, while each block runs 32, so the wait grew by 2 cycles a block until the latency broke.
     - high
     - Fixed. A block closes on the timeout only when the running block is within the gathering time of its last word. At this rate the first four blocks close with three groups and then every fourth with four, 13 groups in every 130 cycles, and blocks start 32 cycles apart (34 for a block of four).
     - ``linerate`` (200 groups 10 cycles apart, released at 94 cycles)
   * - C2
     - A clock gate that was closed when the reset came kept the synchronous reset from the lanes, which then left reset with old state.
     - medium
     - Fixed. The functional gates are forced open while the reset is asserted.
     - ``resets`` (both resets at minimum length from power-up), ``four-state`` (unknown start state)
   * - C3
     - A reset clears a handshake toggle, and the cleared toggle crossed one cycle ahead of the reset flag through its own synchronizer, where it was taken as an acknowledge.
     - medium
     - Fixed in the ring node. The flag is launched no later than the toggle is cleared, and a detected toggle is held two cycles and dropped if the flag appears.
     - ``resets`` (a ring reset in every ``ring_clk`` cycle of a write, a compute reset in every ``clk`` cycle of a read), ``ring``
   * - C4
     - A set was selected while its last posted word still waited in the write buffer, so the first block ran with one stale word.
     - medium
     - Fixed. Selecting a set with a word in the buffer is answered busy.
     - ``sets`` (a selection refused as busy while a word waits in the write buffer)
   * - C5
     - A short program after a long one wrote its results while the rows of the previous block were still being sent, and overwrote them.
     - high
     - Fixed. The result rows are copied at a fixed time and leave in cycles t+40 to t+43 whatever the program length.
     - ``sets`` (a long program followed by a short one and back, rows at t+40 to t+43)
   * - C6
     - The tile had no port for the destination base of a layer, so the layer table could not be carried out.
     - medium
     - Fixed. The tile has ``sq_dest`` (4 bits), valid with ``sq_last``.
     - ``vectors``, ``sets`` (layer tables at their boundaries)

Third review
------------

A reading of the signed-off layouts, the flow and the own checks gave six more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Outcome in this design
     - Covered by
   * - D1
     - Flat timing had run only on the placed top, where hold at FF missed by 14.8 ps at the weight-bank inputs before the clock tree. The top's sign-off times the tiles through their views alone, so a fault of the views at the tile boundary would go unseen.
     - high
     - Flat timing runs on the final layouts in both modes, setup at SS and hold at FF, and the paths through every tile pin are compared with timing through the tile's views.
     - ``flat-timing`` and ``boundary-timing`` in ``make signoff`` (``release-1``, ``release-2``), ``runs/flat-timing-1.rst``, ``runs/flat-timing-2.rst``
   * - D2
     - Fanout, the SLVT share and the scan chain lengths were measured on placed layouts, and the scan shift simulation ran through the placed netlists.
     - medium
     - Every own check reads the final netlists and parasitics in ``make signoff``, and the documents take their figures from that run.
     - ``own-checks`` in ``make signoff`` (``release-1``, ``release-2``)
   * - D3
     - No constraint file limited the slew on clock paths, so the clock-slew check measured nothing and still passed.
     - medium
     - Both modes of both levels limit clock paths to 75 ps (Specification, Clock trees), the trees are built to it at SS, and the check fails on a mode without a limit.
     - ``clock-slew`` at SS, TT and FF in both modes, ``clock-slew-bad``
   * - D4
     - The top held 6,521 hold buffers in about 30,000 cells, and its memories were clocked 10 to 15 ps after the registers' mean, which added to the 50 ps of hold that their inputs need.
     - medium
     - The memories are clocked at least 50 ps ahead of the registers at FF (Specification, Clock trees). The hold buffers at memory inputs fell from 1,559 to under 100.
     - ``runs/hold-buffers-1.rst``
   * - D5
     - Interface left window entries 12 to 15 undefined until a block writes them, while a compute reset clears them, so no test could see that reset and two mutants survived in it.
     - low
     - Interface gives the value that a compute reset leaves in those entries, a program may read them before a block writes them, and the bench reads them after a compute reset in mid-traffic.
     - ``resets``, ``mutants``
   * - D6
     - The tile's ECO stage read sign-off's parasitics when an earlier run had left them in the build folder, and the top's drop estimate read the tile's sign-off report, so a clean checkout could build other layouts than the recorded runs. A first clean ``make signoff`` also built the top on the placed tile's views, because the flow chose the views before the tile existed.
     - high
     - Both ECO stages time on their own extraction, the drop estimate counts each tile at a fixed 2 mW, and every goal that ends in a final layout takes the tile's final views. A clean build gives the same layouts as a build in a used folder.
     - ``make signoff`` from a clean clone (``release-1``, ``release-2``)

Fourth review
-------------

Before the smaller outline of release 1.1 was laid out for sign-off, the new floorplan derivation (Specification, Floorplan and Power grid) was reviewed against the requirements by working concrete cases through a trial layout of it: the areas and sizes, the pin and channel counts, the power grid and the bump feed points, and the timing across the new distances. Each row below came with a case that fails on the derivation or the trial layout as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Outcome in this design
     - Covered by
   * - D7
     - The M9 pattern kept its offset from the die's west edge, so no VSS strap crossed the channel between the capture memories, whose rows reach M9 only through the M8 above them. The flow's drop estimate read 7.30% on VSS there, against 2.68% in release 1.0.
     - high
     - Fixed. The M9 pattern is centred on the capture channel (Specification, Power grid), and one strap of each net crosses it. The estimate then read 3.68% at worst, and sign-off's drop check on that layout 1.258% on VDD and 1.269% on VSS.
     - ``make drop-top``, sign-off's ``ir``
   * - D8
     - The bump feed points in ``signoff/dpd_top.toml`` were those of release 1.0. 120 of its 801 points lay off the new L, and ``make signoff-top`` stopped on the comparison with the layout's bumps.
     - high
     - Fixed. The feed points are written by ``make bumps-top`` from the new layout, and the comparison in ``make signoff-top`` passes.
     - ``make signoff-top``
   * - D9
     - The floorplan ordered the input buffers by the sample inputs found four cells behind their write data, which found none, so the buffer of antennas 4 to 7 stood under the pins of antennas 0 to 3 (in release 1.0 as well), and all 256 write wires crossed in the spine.
     - medium
     - Fixed. The trace goes six cells deep, and the floorplan stops if either buffer finds no sample input.
     - ``make floorplan-top`` (log line of the buffers' order)
   * - D10
     - Over each memory only the middle one of the three stacks on a strap has a cut between M5 and M6, and the lowest strap pair has no M8 above it. The drop analysis warns that 1.8% of each memory's supply pin area is joined to no source.
     - low
     - Fixed. Every strap pair has its M8 pair and every stack its cut between M5 and M6 (Power grid). The kit's generated M5 to M6 rule, with which only the middle stack was cut, is left out of the memories' stacks, and ``make drop-top`` no longer warns of memory metal joined to no source. ``make pdn-top-bad`` shows both checks of the pdn stage failing on the grid of release 1.1. The drop of the candidate layout is in ``runs/release-3.rst``.
     - sign-off's ``ir``, the pdn stage's strap and stack checks, ``make drop-top``
   * - D11
     - The width was derived from the macros' nominal widths, but the grid snapping moved the middle column east, so the east channel kept a 1.712 um gap against 2.16 um and the capture channel 6.336 um against 6.48 um. Several documents still gave the outline and clock figures of release 1.0.
     - low
     - Fixed. The width follows the macros' east edges as the grid snaps them, so every channel keeps its width (die 425.664 x 327.780 um). The documents take their figures from run ``release-2``, the release run of release 1.1, whose layouts equal those of run ``top-route-9``.
     - floorplan check (``bounding_box``, ``tile_channels``), ``make notes``
   * - D12
     - The Specification says the top keeps 329 ps of the period on its side of each tile port, but in the trial layout 184 ``fd_iq`` pins (worst 429.8 ps, tile 2) and 16 result pins of tile 7 (432.9 ps) took more, as 137 ``fd_iq`` pins did in release 1.0 (511.3 ps). Nothing checks the top's side.
     - medium
     - Answered in the Specification (Clocks and modes). The 329 ps share is the input and output budget with which each tile is closed alone. The top is timed against the tile's own views and flat, and those paths keep at least 263 ps of setup, so a port whose top side runs over the share fails no timing.
     - sign-off's ``slack`` at both levels, ``flat-timing``, ``boundary-timing``
   * - D13
     - The capture unit's clock gate was placed in the middle column's lower channel, so the capture memories' branches ran about 200 um and the memories were clocked 74 and 88 ps after the registers' mean at FF, with 498 hold buffers at their inputs.
     - low
     - Fixed in run ``release-3``, the candidate for release 1.2. Each capture memory has a gate of its own at its clock pin, hung on the tree like a memory's clock pin. In run ``release-3`` they are clocked 26.6 and 5.2 ps before the registers' mean at FF, short of the 50 ps lead since no net of the tree near them is early enough, and 98 hold buffers stand at all memory inputs (362 in ``release-2``). In run ``release-5`` their branches run round the east-arm tiles, they lead by 6.0 and 6.1 ps, and 111 hold buffers stand at all memory inputs.
     - ``make hold-buffers-top`` (``runs/top-route-9.rst``, ``runs/release-2.rst``, ``runs/release-3.rst``)

Fifth review
------------

Before the top's clock gates of release 1.2 were added to the RTL, the gating plan (Specification, Clock gating and Clock trees) was reviewed against the requirements by working concrete cases through it: a synchronous reset with every enable low, a ring write in the cycle in which a block copies the selected set, a capture armed and disarmed in mid-traffic, the first access after each reset ends, scan shift and capture through every gate, the reset of one domain alone, and the clock arrival and hold of the registers behind each gate at FF. The reviewers read only the requirements and the plan. Each row gives the case, the outcome in this design and the test or run that shows it. Findings that concern the handshake, the weight post and the capture protocol of release 1.1, which this change leaves as they were, are answered by Interface and by the bench runs named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - No.
     - Failing case
     - Severity
     - Outcome in this design
     - Covered by
   * - D14
     - A compute reset with every functional enable low. The plan forced every gate open "with the unit's reset" without naming the signal, so a gate's reset term could come from another leaf of the reset tree than the reset of its registers, and the plan gave a reset term to groups that have no reset.
     - low
     - Plan changed. A gate whose registers reset takes its reset term from the same reset register, and a gate of registers without a reset has none. Every register behind a gate keeps its load condition, so an edge that a gate passes early or late loads what the register held.
     - ``resets``, the four-state reset, ``make gate-check``
   * - D15
     - The output data register is cleared through its data by ``early_rst_n`` while its gate opens on a leaf of the output stage, three cycles later, so at reset entry the port might show data with ``out_valid`` low.
     - medium
     - Holds. ``early_rst_n`` is the root register of the compute reset tree, and ``out_valid`` and the data take it. Data is nonzero only in the cycle after a release, when ``out_valid`` is high and the gate open, so the second edge of the reset clears both. The leaf only opens the gate through the reset, so the register is zero when the reset ends.
     - ``resets``, ``make trace-compare``, ``make gate-check``
   * - D16
     - A register behind a gate must load in a cycle in which the plan's enable is low: the capture logic's gate might close one cycle before its registers' last load, and a FIFO entry shifts on a pop as well as on a push.
     - high
     - Checked by simulation. ``make gate-check`` runs every bench case with the top's gates and again with each gate made a pass-through, and compares every register of the top's units at every edge. A gate whose enable misses a load shows as a difference (``make gate-check-bad`` drops the pop from the FIFO gate).
     - ``make gate-check``, ``make gate-check-bad``
   * - D17
     - A ring write to a table word in the cycle in which a block copies the selected set, and a weight post against a switch of the selected set.
     - high
     - Holds, unchanged from release 1.1. A write to a set that the feeder, the sequencer or ``CONTROL`` holds is refused, ``CONTROL`` is answered busy while the post buffer holds a word of the new set, and the table words keep their load condition behind their gates.
     - ``sets``, ``workload``, ``make gate-check``
   * - D18
     - A capture armed and disarmed in mid-traffic, with each capture memory behind a gate of its own.
     - medium
     - Holds. The memory gates have exactly the enable of the capture logic's gate, which clocked the memories in release 1.1, so the memories see the same edges. The capture protocol is that of Interface (Capture registers).
     - ``capture``, ``make trace-compare``, ``make gate-check``
   * - D19
     - The first access after each reset ends: the first ring write to a table word, the first group into the feeder queue and the input buffer, the first row into an output FIFO and the first release.
     - medium
     - Holds. Each enable comes from registers that the reset has set, and the request fields load one edge after the strobe as before. The first accepted cycle of each port after a reset is given in Interface (Resets).
     - ``resets``, ``make trace-compare``
   * - D20
     - A reset of one domain alone: the ring reset with traffic running, and the compute reset in the middle of a ring read, where a response register cleared under a sent toggle would return zero data.
     - high
     - Holds. The handshake is that of release 1.1, and the register file's own response, the request fields and the data copies have no reset, so their gates have no reset term and they keep their data through a compute reset.
     - ``resets``, ``ring``
   * - D21
     - Scan shift and capture through every gate. The plan said that gated registers capture like the rest, but in the capture cycle a gated register loads only with its functional enable, and the memories are written with shift data. ``scan_en`` is held constant in both modes, so its change around a capture cycle is not timed.
     - low
     - Plan changed in its wording. Every gate's test enable is ``scan_en``, so every gate is open in shift. The two modes of the specification hold ``scan_en`` constant, and no capture mode is timed. This stays as in release 1.1.
     - scan shift through every chain, sign-off's ``scan`` and ``gatesim``
   * - D22
     - A memory branch hung from the leaf nearest the memory could start behind a gate, for example the gated write data beside an input buffer, and the memory would clock only on ``take``.
     - high
     - Holds. The flow walks from the ungated clock net through buffers and inverters only, and climbs only nets that buffers drive, so no branch starts behind a gate. The source net of each memory is listed in ``memory_clocks.txt`` of the clock tree stage, and in run ``release-3`` every bank and input buffer hangs on a net of the ungated tree.
     - ``memory_clocks.txt``, sign-off's ``gatesim`` on the final netlist
   * - D23
     - The capture memories' gates add their delay to the memories' clock, and the plan did not say whether the 50 ps lead counts it, or how a gate is balanced when it stands far from the tree.
     - medium
     - Plan changed. The lead is timed at the memory's clock pin, through its gate, which is sized to x4. A memory that no net brings to its lead hangs from the net with the earliest arrival, and its inputs take hold buffers for the rest. In run ``release-3`` the capture memories lead by 26.6 and 5.2 ps at FF, and all memory inputs together took 98 hold buffers.
     - ``memory_clocks.txt``, ``make hold-buffers-top``
   * - D24
     - The gated branches are balanced to the registers' mean only as well as the tree builder knows the gates' delay, and an x1 gate cannot drive a branch of 180 registers at the clock-path limit. Late gated registers cost hold buffers at their inputs.
     - medium
     - Plan changed. The tree is built for balance alone, since the timing-driven tree of the gated top spread the registers over twice the range of release 1.1 and took 3,828 hold buffers (``runs/clock-gating-1.rst``). In run ``release-3`` the registers behind the 103 gates of registers lie from 12.8 ps before to 17.7 ps after the registers' mean at FF (median +0.1 ps), every clock pin meets the slew limit, and the top has 2,569 hold buffers against 2,595 in ``release-2``.
     - ``gates.txt``, clock slew at every clock pin, ``make hold-buffers-top``
   * - D25
     - A gate is clocked earlier than its registers by its branch, and some enables come from far: ``rs_valid`` from a tile port and ``take`` through logic behind the pin registers.
     - medium
     - Checked by timing. The gates' enables are timed as clock-gating checks with every other path. On the flow's extraction of run ``release-3`` the worst of the 105 enables has +144.6 ps of setup at SS (a table word's gate of the register file) and +62.0 ps of hold at FF, and sign-off's slack check passed at every corner.
     - sign-off's ``slack``, flat timing
   * - D26
     - The output data registers are port registers, and sign-off holds the registers on port paths within 47 ps of the mean at every corner; a gated branch that runs late could break it.
     - medium
     - Holds. In run ``release-3`` sign-off reads the port registers at most 17.9 ps from the mean at SS, 16.2 ps at TT and 15.2 ps at FF, and the clock insertion table of the Integration notes gives the macro's arrivals.
     - sign-off's ``clocks``, ``make notes``
   * - D27
     - The plan's reason for leaving the sequencer ungated was wrong: its running copy of the layer table loads only at a block start and at a layer change.
     - low
     - Plan changed. The running copy is gated by a block start or a layer change. The pending copy loads in every cycle and stays ungated.
     - ``make gate-check``
   * - D28
     - Found after the review, by sign-off's ``equiv`` and ``rtl`` checks in run ``release-4``: nine reset leaf registers of the register file had next states that differ from the synthesised netlist and the RTL. The flow, which clocks each reset leaf from the net that clocks most of its registers, stopped its walk at the first buffer and took a leaf of a gate's own subtree, so the leaf held while the gate was shut.
     - high
     - Fixed in commit ``965a98d``. The walk climbs through buffers and gates to the root and takes the net above the highest gate (Clock trees in the Specification). Both checks pass in run ``release-5``.
     - sign-off's ``equiv`` and ``rtl`` (``runs/clock-slew-1.rst``)
