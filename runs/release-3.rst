Candidate for release 1.2: one make signoff from a clean clone
==============================================================

Run ``release-3`` is ``make signoff RECORD=1 THREADS=4 CHECK_THREADS=8`` in a clean clone of commit ``2726800``, with its build folder empty and the locked files beside the clone, so that sign-off's lock check applied at both levels. It rebuilt both levels from synthesis to GDS, ran a whole sign-off run on each with ``--record`` and then every own check on the final layouts. It took 7,433 s (2 hours 4 minutes) in all: about 6 minutes for both flows, 1,306 s for the tile's sign-off, 3,358 s for the top's and 2,435 s for the own checks. Both levels signed off, but two of the own checks failed, so the run is not a release and ``make signoff`` ended with exit code 2::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before the run, ``signoff lock`` in the clone passed with the three rows of ``signoff/pending`` of release 1.1::

    pass files: 0 of 20 locked files are missing or changed
    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The longest checks of the top were the mutants and DRC, and its goals include the power of at most 81.0 mW::

    PASS  mutants      2 of 2 items passed, 3132 s
    PASS  drc          3 of 3 items passed, 3346 s
    PASS  goals        5 of 5 items passed, 0 s
    goals power_mw | 80.021 (at most 81)
    goals die_area_um2 | 1.3725e+05 (at most 1.4e+05)

DRC of the top ran on 284 of the die's 1,419 windows, which sign-off samples for a die of its size, and DRC of the tile on 36 of its 90. Their 107,874 and 16,186 markers lie in 19 and 11 rules that stock blocks break too, which sign-off does not judge.

The tile is that of release 1.1: its RTL, flow and layout inputs are unchanged, and its final DEF has the MD5 sum ``df6153df…`` of run ``release-2``. The top's final DEF (``28c193cd…``) equals that of trial gating-g5 in a used build folder and that of the hand-off clone below, so the layouts depend on nothing that an earlier run left in a build folder. The pictures in ``doc/`` were drawn from the run's final top.

The own checks, from the run's log::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    FOUR-STATE PASS
    flat timing: func setup at SS 67.1 ps, met
    flat timing: func hold at FF 9.4 ps, met
    flat timing: shift setup at SS 6137.8 ps, met
    flat timing: shift hold at FF 9.4 ps, met
    boundary timing: passed, func setup at SS
    boundary timing: passed, func hold at FF
    model check: passed, 20 groups within 3.0 ps or harsher on the model
    latency: passed, 8 runs
      MISS    75 loads  g_tile[4].u_tile/u_results.rs_valid$not$_DFF_P_
    fanout: FAILED, 8 registers drive more than 32 loads
      ok    spread 36.1 ps (at most 50 ps)
    stage balance: passed
      MISS  58534 clock pins, worst slew 84.3 ps at clkbuf_branch_39/A, 7 over 75 ps
    == part clock-slew-dpd_top.func-SS FAILED in 112 s
    failed parts: fanout clock-slew
    8 passed, 2 failed

The clock-slew check passed on the tile at every corner (worst 53.1 ps at SS) and missed on the top in all six parts: 7 pins at SS, 3 at TT and 2 at FF in both modes.

Fanout. Each tile's ``rs_valid`` register drives 67 to 75 loads in the flat top. The output stage's result registers loaded behind their gate and under a select on ``rs_valid`` as well, and the select of 32 bits hung on the tile's valid through buffers alone, which the fanout rule counts. Commit ``6e8cfc7`` lets each result register load on its gated clock alone, as the capture logic's registers do, and the gate check keeps those gates shut in both of its builds. The bench, the trace compare against release 1.1's RTL, the gate check and the equivalence of synthesis pass on it, and a layout of it reads at most 28 loads in the tile and 30 in the top. No sign-off run has been made on it.

Clock slew. ``clkbuf_branch_39`` is a buffer of the branch that hangs the input capture memory's gate on the tree. The branch is laid on a straight line from the tree net to the gate, across the east arm's tiles, and legalization moved its buffers out to the nearest rows: 104 um of wire lie between ``clkbuf_branch_38`` at x = 273.0 um and ``clkbuf_branch_39`` at x = 368.1 um. Sign-off's own clock check passed, since it reads the registers' clock pins at TT against 60 ps, while the project's check reads every clock pin against 75 ps at each corner. Three fixes were tried on layouts alone and dropped: the flow's repair of long clock nets buffered the trunk as well and moved the mean arrival at SS from 446 to 826 ps, and keeping the capture memories' branches within 90 um of their tree net clocked them 44 ps after the registers at FF and took the top to 3,355 hold buffers, while the gate of the output memory still drove its clock pin at 82.4 ps. Four rounds of clock buffer sizing on the routed database instead of one, with the memories' gates sized to x5, left 3 pins over at SS (85.1 ps at a branch buffer). This stays open; a branch that runs along the channels instead of across the tiles is the fix in view.

The layout of commit ``6e8cfc7``, built in a used build folder without a sign-off run, passes the fanout check (at most 28 loads in the tile and 30 in the top) and misses the clock-slew check at SS by 5 pins (102.8 ps at a capture branch's buffer). It took 3,045 hold buffers against the 2,569 of this run, since the changed netlist placed and clocked differently; the tree settings tuned on the trials of ``runs/clock-gating-1.rst`` hold for the netlist of this run.
Port traces and the gate check
------------------------------

The RTL of the run is that of commit ``5def2e3``. ``make trace-compare`` ran every bench run on it and on release 1.1's RTL (``d7079b3``) and found every output port equal cycle for cycle, and ``make gate-check`` ran every bench run with the top's new gates working and held open and found the state of the top's units equal at every edge::

    trace compare: passed, 8 runs equal to d7079b33df31 cycle for cycle
    gate check: passed, 8 runs hold the same state with the top's gates open, edge for edge

Both ran at commit ``d9f1f3c`` on the same RTL, in CI and by hand, each beside its broken input (``make trace-compare-bad``, ``make gate-check-bad``). Sign-off's ``bench``, ``gatesim``, ``rtl`` and ``equiv`` passed at both levels, and its coverage of the top reads 99.7% of lines and 95.9% of branches.

Before and after
----------------

Figures of release 1.1 come from run ``release-2`` (``runs/release-2.rst``), those of the candidate from this run. Power is sign-off's at the workload, split by ``make power-breakdown``.

=======================================  ====================  ====================  ================
Figure                                   Release 1.1           Candidate             Target
=======================================  ====================  ====================  ================
Top registers                            8.754 mW              3.611 mW
Top clock tree buffers                   3.769 mW (419)        2.633 mW (438)
Top clock gates                          0.001 mW (1)          0.083 mW (105)
Registers, tree and gates                12.524 mW             6.327 mW              at most 7.0 mW
Tiles, at their own run's figure         13.233 mW             13.233 mW             up 0.1 mW at most
Memories by their Liberty                30.151 mW             30.152 mW             up 0.1 mW at most
Hold buffers                             0.056 mW              0.050 mW              up 0.1 mW at most
Repair and port buffers                  0.168 mW              0.183 mW              up 0.1 mW at most
Logic                                    0.075 mW              0.076 mW              up 0.1 mW at most
Top, sign-off's power_mw                 86.206 mW             80.021 mW             at most 81.0 mW
Tile, sign-off's power_mw                1.654 mW              1.654 mW
Top registers behind a clock gate        362 (capture logic)   4,254
Hold buffers in the top                  2,595                 2,569                 at most 2,595
Hold buffers at memory inputs            362                   98
Setup at SS, tile and top                +227.0, +35.1 ps      +227.0, +71.5 ps      top +35.1 ps
Hold at FF, tile and top                 +10.0, +8.3 ps        +10.0, +8.8 ps        +8 ps
Flat func setup at SS, hold at FF        +17.9, +9.0 ps        +67.1, +9.4 ps        +17.9, +8 ps
Tiles' registers against the top's,      -11.7, -10.3 ps       +4.6, -5.0 ps         within 5 ps
SS and FF
Top port skew at SS                      15.3 ps               17.9 ps               47.05 ps
Drop, tile and top VDD and VSS           0.23%; 1.34%, 1.17%   0.23%; 0.82%, 0.69%   1% and 2%
Cells at synthesis, tile and top         24,130 and 21,450     24,130 and 22,264
Cells after layout, top                  31,934                32,967
Global routing, overflowed gcells        129                   694
Top bounding box                         137,251 um2           137,251 um2           140,000 um2
=======================================  ====================  ====================  ================

The registers behind a gate are those of the Specification's table (Clock gating) and the capture logic's; their number comes from the final netlist. The tiles' offsets are the mean clock arrival of the tiles' registers less that of the top's own, timed flat by ``make clock-insertion`` (-5.016 ps at FF). By unit, registers and gates (mW)::

    Unit              Registers   release-2   release-3   Gates
    u_output_stage        2,154       2.875       0.327      24
    u_register_file       1,527       2.044       0.127      67
    u_input_stage           863       1.178       0.841       2
    u_weight_fetch          638       0.876       0.872       0
    u_feeder                489       0.663       0.447       8
    u_sequencer             475       0.648       0.532       1
    u_capture_unit          566       0.275       0.273       3
    u_ring_node             274       0.162       0.160       0

Counted once, with the memories' estimates of the limits left out, the top draws about 50.0 mW at the workload. The memories' power and timing rest on their typical-only views and are estimates.

Hold buffers
------------

``make hold-buffers-top`` on the run's final top::

    Endpoint class           cts     grt     drt     eco   Total
    memory inputs             60       4       0      34      98
    top scan inputs (SI)      54      17       0     218     289
    top register data       1359     148       0     669    2176
    output ports               0       0       0       6       6
    Total                   1473     169       0     927    2569

    Endpoint class            port  register      tile    memory     other
    memory inputs                0        98         0         0         0
    top scan inputs (SI)         2       287         0         0         0
    top register data         1379       797         0         0         0
    output ports                 0         6         0         0         0

1,379 stand behind input ports, against 1,657, since the flat reference of the port budgets now arrives about 4.5 ps before the flow's and not 20 ps. 797 stand between registers, against 219, most of them on paths between groups behind different gates or between a gated group and the ungated registers that feed it, whose common clock path ends higher in the tree. 70 of the 98 at memory inputs stand at the capture memories.

Hand-off
--------

``make handoff`` in a second clean clone of ``2726800`` built the same final DEF files and wrote the views with the sums of ``doc/release.rst`` (Candidate for release 1.2). Its constraints read back within 1 ps at both levels::

    handoff: tile func setup at SS 227.37 ps, project constraints 227.37 ps, difference 0.00 ps, matches
    handoff: tile func hold at FF 9.29 ps, project constraints 10.21 ps, difference -0.92 ps, matches
    handoff: top func setup at SS 67.11 ps, project constraints 67.11 ps, difference 0.00 ps, matches
    handoff: top func hold at FF 9.99 ps, project constraints 9.45 ps, difference 0.54 ps, matches
    abstract check: PASS, no supply pin shape of 2 abstracts lies under an obstruction

The tile's views but its hand-off abstract have the sums of release 1.1.

What did not improve
--------------------

* The fanout and clock-slew own checks failed, above, so release 1.2 is not made.

* The tiles' registers arrive 5.02 ps before the top's own at FF, against a target of 5 ps, and 4.6 ps after them at SS. A buffer in front of a tile's clock pin adds about 2.7 times as much delay at SS as at FF, while the gap that it closes is nearly the same at both corners, and the four buffers tried each missed one corner (``runs/clock-gating-1.rst``). The row stands in ``signoff/pending``.
* The hold buffers (2,569) stay above the aim of 2,400; the row of release 1.1 stays in ``signoff/pending`` with this figure. Between registers they rose from 219 to 797, the cost of the gated branches, while those behind input ports fell by 278.
* The cells at synthesis of the top rose from 21,450 to 22,264: the 104 gates, and the multiplexers that keep each gated register's load condition. The aim of 18,500 stays missed, in ``signoff/pending``.
* Global routing ends with 694 overflowed gcells against 129, 415 of them on M6 over the memories, where every stack now has its cut between M5 and M6, and the congestion report's tightest area lies in the south margin under the input buffers. Detailed routing left no violation, and sign-off's routing check passed.
* The capture memories lead the registers by 26.6 and 5.2 ps at FF instead of 50 ps: no net of the tree near the east edge is early enough, and the earliest branch found is hung instead.
* The weight banks and input buffers stay ungated although the whole workload run enables them in 6.1% and 5.3% of its cycles (``runs/clock-gating-1.rst``).
* The top's coverage of branches fell from 98.7% to 95.9%, since each gated register's load condition is now a branch of its own.
* The worst setup path of release 1.1, from ``u_feeder.read_tap[0]`` to ``u_input_stage.port_address[7]``, keeps its skew. On the flow's extraction of this run's final top at SS its capturing register is clocked 69 ps before the launching one, 45.7 ps of which comes back as reconvergence pessimism: the read tap hangs on ``clkbuf_leaf_65``, a ``BUFx4`` with 23 loads and 55.4 ps of delay, while the address register hangs on a ``BUFx8`` of 35.5 ps. The tree builder sizes its leaf buffers by their loads, and the flow leaves them so. The path's data now takes 711 ps against 817 ps, and it has +161.4 ps, so it no longer limits the top.
