Clock-path slew of the gated top
================================

In run ``release-3`` the project's clock-slew check failed on the top: seven clock pins read more than the constraints' 75 ps at SS (Specification, Clock trees). The worst, 84.3 ps, was at a buffer of the branch that hangs the input capture memory on the tree; the capture memories' gates drove their memories' clock pins at 82.5 to 83.4 ps, and four pins of the tree builder's own nets read 75.5 to 81.6 ps. Commit ``6e8cfc7`` (the output stage's fanout fix) changed the netlist, and its layout, built with the flow of ``release-3``, missed at 5 pins (102.8 ps). This record gives the causes as read from the layouts and the trials that led to the flow of the next release run.

Causes
------

Read from the layout of ``6e8cfc7`` with the extracted SS parasitics:

* The capture memories' clock pins sit at the north end of the east arm, past two tiles. Their branches were laid on a straight line from the tree net, across the east-arm tile ``g_tile[4]``; legalization moved the buffers that fell inside the tile out to its edges, leaving hops of 95 um between ``clkbuf_branch_49`` at x = 273.0 um and ``clkbuf_branch_50`` at x = 368.1 um, which read 85 ps at the far buffer's input.
* A memory's clock pin loads its gate with 25 fF. On the same wires an ``ICGx4`` read 81.3 ps at its output, an ``ICGx5`` 67.7 ps, an ``ICGx6p67DC`` 50.0 ps and an ``ICGx8DC`` 42.6 ps.
* The gated capture registers' tree (behind ``u_capture_unit.u_clock_gate``) serves registers in two groups some 250 um apart; its first buffer, a ``BUFx24``, drove 164 um of wire (195 um by the channels), and its far load read 79 to 81 ps.
* The tree builder clusters a gate's clock pin with other sinks by distance alone. In the trials it fed ``u_output_stage.g_result[0].u_result_gate`` from a leaf 143 um away on the far side of ``g_tile[0]``; the wire, routed over the tile on M6 and M7, read 76.4 ps at the gate. The leaves next to the gate clock it about 29 ps later, since the builder feeds a gate early by the gate's own delay.

Trials
------

Each trial was a layout of commit ``6e8cfc7``'s netlist in a build folder of its own; none of them is a release figure. Hold buffers are counted by ``make hold-buffers-top``, setup and hold are the flow's own figures after the ECO (on slew-10, the one trial that sign-off also read, sign-off gave setup 7.1 ps more and hold 0.5 ps less), and slew is the worst clock pin at SS on the final extraction.

=========  ===================================================  ========  =======  ========  ========
Trial      Change                                               Pins      Hold     Setup SS  Hold FF
                                                                over 75   buffers  (flow)    (flow)
=========  ===================================================  ========  =======  ========  ========
slew-1     memory branches along the channels (a shortest way   0         4,531    +36.0 ps  +9.2 ps
           over the free grid points), ``ICGx8DC`` memory
           gates, ECO splits each clock wire over 70 ps halfway
slew-2     as slew-1, wires over their aim split at the tree    0         4,185    +13.8 ps  +10.0 ps
           stage, a ``BUFx12`` every 50 um
slew-3     as slew-2, a way more than 1.25 times the straight   0         3,894    +30.1 ps  +10.9 ps
           line crosses the tile, ``BUFx16f``
slew-4     as slew-3, one ``BUFx24`` at the driver for a        0         3,928    +13.5 ps  +11.8 ps
           crossing
slew-5     slew-1's branches and gates, the tree built with     0         3,092    +18.2 ps  +11.7 ps
           no wire over 80 um between its cells
slew-6     as slew-5 with 120 um                                1         4,256    +4.0 ps   +11.1 ps
slew-7     flow of ``release-3`` unchanged                      5         3,119    +15.1 ps  +8.5 ps
slew-8     slew-7 with gates hung from a near tree net          4         3,166    +31.5 ps  +10.3 ps
slew-9     slew-10 with the sample inputs' registers on early   0         5,084    +7.8 ps   +7.5 ps
           taps
slew-10    see below                                            0         4,030    +64.0 ps  +10.2 ps
slew-11    slew-10 with the reset leaves' fix of commit         0         3,910    +4.7 ps   +9.8 ps
           ``965a98d``
slew-12    slew-11, the ECO's setup repair to 40 ps and hold    0         3,910    +37.8 ps  +10.9 ps
           repair held at that floor
=========  ===================================================  ========  =======  ========  ========

What the trials showed:

* The ways along the channels and the ``ICGx8DC`` gates cure the memories' pins in every trial (slew-1 on).
* Buffers added to the tree at the tree stage change its balance: in slew-2 the result gate of ``g_tile[0]`` got four buffers on a 205 um way round the tile and its registers were clocked 73 ps after the mean at FF; the ECO's hold repair then took setup down to +13.8 ps. A buffer at the far side of a crossing left the crossing on the old driver (98 ps at the new buffer), one beside the driver drove the crossing alone at 72.7 ps (slew-4).
* Splitting on the routed database and repairing at once read the split nets by estimates and the rest by extraction: slew-1's repair saw hold misses of up to 59 ps (83 ps in a later trial) that the routes don't have, and put in some 1,400 needless hold buffers.
* Limiting the tree's wire length lets the builder balance its own repeaters (slew-5), but it added 39 ps of insertion at SS, whose early and late arrivals then differ more, and at 120 um (slew-6) one wire read 143 ps once routed.
* Hanging a far gate from a nearby net of the same arrival, rather than the nearest leaf, keeps its registers' clock: the result gate of ``g_tile[0]`` moved from 143.6 um to 92.6 um from its driver at -6.2 ps, and the output FIFO gate of antenna 4 from 90.2 um to 24.5 um at +5.7 ps (slew-10).

Flow of slew-10
---------------

The flow of run ``release-4`` (commit ``9b9a321``) (``flow/top/cts.tcl``, ``flow/top/eco.tcl``, ``flow/top/procs.tcl``, ``flow/top/config.tcl``):

* Branches that the flow builds (memories, sample input taps) follow a shortest way over a 2 um grid of free points, where a row lies and no hard blockage does, with a ``BUFx8`` every 40 um of the way.
* Memory gates are ``ICGx8DC``.
* A clock gate whose driver stands more than 60 um away is hung from the tree net that passes nearest to it among those whose clock arrives at FF within 8 ps of the gate's own.
* The ECO sizes the tree's buffers for four rounds against 70 ps on the extracted routes; a load still over 73 ps, at least 40 um from its driver by a way at most 1.25 times the straight line, gets a ``BUFx24`` every 100 um of the way. The split nets are routed and extracted before the timing repairs.

On slew-10's layout the ECO split one wire (``clkbuf_2_0_0__08212_/A``, 79.3 ps, one ``BUFx24`` at x = 260.7 um, y = 33.0 um). The own clock-slew check (``make CHECK_LAYOUT=final clock-slew``) passed at every corner and mode of both levels, the worst top pin at SS reading 59.9 ps. ``signoff run --only power,slack,clocks,electrical`` of its top passed all four with setup +71.1 ps at SS, hold +9.7 ps at FF and 80.16 mW. ``make power-breakdown`` on that run: registers 3.601, tree buffers 2.767 (483 buffers), gates 0.080, together 6.448 mW; hold buffers 0.064 mW. ``make clock-insertion``: the tiles' registers 9.2 ps after the top's own at SS and 2.1 ps after them at FF.

Run release-4 and the reset leaves
----------------------------------

Run ``release-4``, ``make signoff RECORD=1`` in a clean clone of ``9b9a321``, built the layout of slew-10 (the same final DEF, MD5 ``c63b44fe…``, in the trial's folder, in the run and in a hand-off clone). The tile signed off; at the top sign-off's ``equiv`` and ``rtl`` checks failed: nine reset leaf registers of the register file (``u_register_file.u_reset_fanout.leaf_q[16]`` and eight more) had next states that differ from the synthesised netlist and from the RTL. The flow clocks each reset leaf from the net that clocks most of its registers. Its walk up from a register stopped at the first buffer, and where the tree builder had built a subtree of buffers behind a gate, it took a leaf of that subtree: ``leaf_q[16]`` hung on ``clknet_0__08163_``, behind the gate of its registers, and held while the gate was shut. No earlier layout had buffers behind the gates of those registers. Commit ``965a98d`` walks up through buffers and gates to the root and takes the net above the highest gate; ``signoff run --only equiv`` passed on its layout (slew-11). The run was stopped once both checks had failed.

The fix moved nine registers, and the rest of the layout followed: the ECO's hold repair, which puts its buffers at the registers' data pins, took setup from +54.0 to +4.7 ps on the path from ``u_feeder.feed_rows[0]`` to ``u_feeder.delay[40]``, whose data pin got two hold buffers. Commit ``965a98d`` therefore repairs setup to 40 ps on the routed database and gives hold repair that floor (slew-12): +37.8 ps and +10.9 ps in the flow, with the same 3,910 hold buffers.

Hold buffers
------------

No trial that cures the slew meets the target of at most 2,595 hold buffers. The count follows the tree's balance between the gated groups, which each layout sets anew: by endpoint, slew-10 has 1,603 at ``u_input_stage.data_q`` (1,305 in ``release-3``), 340 at ``u_input_stage.write_data`` (80), 307 at ``u_output_stage.out_data`` (0) and 179 at ``u_sequencer.run_table`` (17). Three attempts that change the tree differently (slew-5, slew-7 and slew-9) gave 3,092 to 5,084, and the two under 3,200 lose setup at SS to the hold repair (+18.2 and +15.1 ps in the flow, against the target of +35.1 ps at sign-off). The row stays in ``signoff/pending`` with the release run's figure.
