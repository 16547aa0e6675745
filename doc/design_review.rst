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
     - Weight writes are posted into a one-word buffer, answered at once and written between blocks. A post to a full buffer is answered busy, and other requests go on.
     - ``workload`` (posts answered busy during the full-rate stream while ``STATUS`` reads go through, words land once it stops), ``linerate`` (every post answered ok)
   * - R4
     - Blocks started only when the tiles were free. With 7 cycles from the newest line to the first word, a block took 39 cycles (109 MSps), and at the line rate the latency passed 96 by the fifth block.
     - medium
     - The feeder gathers during the running block, and blocks run back to back. The worst wait, measured at 41 cycles, is in the latency budget.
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
     - Fixed. A block closes on the timeout only when the running block is within the gathering time of its last word, so at this rate blocks of four form.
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
     - Open. The lowest pair's exception is stated under Power grid. The stacks are those of release 1.0, and sign-off's drop check reads 1.27% with them.
     - sign-off's ``ir``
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
     - Open. The capture memories stay behind their clock gate. In runs ``top-route-9`` and ``release-2`` all 362 hold buffers at memory inputs stand at theirs (214 and 148), and the banks and input buffers need none.
     - ``make hold-buffers-top`` (``runs/top-route-9.rst``, ``runs/release-2.rst``)
