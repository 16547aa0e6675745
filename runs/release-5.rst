Release 1.2: one make signoff from a clean clone
================================================

Run ``release-5`` is ``make signoff RECORD=1 THREADS=4 CHECK_THREADS=8`` in a clean clone of commit ``965a98d``, with its build folder empty and the locked files beside the clone, so that sign-off's lock check applied at both levels. It rebuilt both levels from synthesis to GDS, ran a whole sign-off run on each with ``--record`` and then every own check on the final layouts. It took 8,585 s (2 hours 23 minutes) in all, 2,794 s of them for the own checks, and ``make signoff`` ended with exit code 0. Both levels signed off and every own check passed::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's lock check passed at both levels (``PASS lock 3 of 3 items``). The longest checks of the top were DRC and the mutants, and its goals include the power of at most 81.0 mW::

    PASS  mutants      2 of 2 items passed, 3419 s
    PASS  drc          3 of 3 items passed, 3751 s
    PASS  goals        5 of 5 items passed, 0 s

DRC of the top ran on 284 of the die's 1,419 windows, which sign-off samples for a die of its size, and DRC of the tile on 36 of its 90.

The run before it, ``release-4`` of commit ``9b9a321``, signed off the tile, and at the top sign-off's ``equiv`` and ``rtl`` checks failed on nine reset leaf registers that the flow had clocked from a leaf behind a gate; it was stopped, and commit ``965a98d`` fixes the flow (``runs/clock-slew-1.rst``).

The tile is that of release 1.1: its RTL, flow and layout inputs are unchanged, and its final DEF has the MD5 sum ``df6153df…`` of runs ``release-2`` and ``release-3``. The top's final DEF (``19716001…``) equals that of trial slew-12 in a used build folder and that of the hand-off clone below, so the layouts depend on nothing that an earlier run left in a build folder. The pictures in ``doc/`` were drawn from the run's final top.

The own checks, from the run's log::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    FOUR-STATE PASS
    flat timing: func setup at SS 38.4 ps, met
    flat timing: func hold at FF 10.2 ps, met
    flat timing: shift setup at SS 6047.2 ps, met
    flat timing: shift hold at FF 10.2 ps, met
    boundary timing: passed, func setup at SS
    boundary timing: passed, func hold at FF
    boundary timing: passed, shift setup at SS
    boundary timing: passed, shift hold at FF
    model check: passed, 20 groups within 3.0 ps or harsher on the model
    latency: passed, 8 runs
    fanout: passed, at most 28 loads against the limit of 32
    fanout: passed, at most 29 loads against the limit of 32
      ok    spread 36.1 ps (at most 50 ps)
    stage balance: passed
      ok    58624 clock pins, worst slew 61.0 ps at clkbuf_2_1_0__08212_/A, 0 over 75 ps
    clock slew: passed
    12 passed, 0 failed
    == part own-checks passed in 2794 s

The clock-slew check passed in all twelve parts, the tile's six (worst 53.1 ps at SS) and the top's six (61.0 ps at SS, 56.2 ps at TT, 54.4 ps at FF in the functional mode), and the utilization and outline check passed at both levels.

Fixes against run release-3
---------------------------

* Fanout: each tile's ``rs_valid`` drove 67 to 75 loads through the result registers' selects in ``release-3``. The RTL of commit ``6e8cfc7`` lets each result register load on its gated clock alone; the own check passes with at most 28 loads in the tile and 29 in the top.
* Clock slew: 7 clock pins of the top read up to 84.3 ps at SS in ``release-3``. The flow of commits ``9b9a321`` and ``965a98d`` runs the capture memories' branches along the channels, gives the memories ``ICGx8DC`` gates, hangs a far clock gate from a near tree net of the same arrival, and splits on the routed database the one wire that sizing leaves over 73 ps (``runs/clock-slew-1.rst``). The own check passes at every corner and mode of both levels, the worst top pin at SS at 61.0 ps.

Before and after
----------------

Figures of release 1.1 come from run ``release-2`` (``runs/release-2.rst``), those of the candidate from ``release-3`` (``runs/release-3.rst``) and those of release 1.2 from this run. Power is sign-off's at the workload, split by ``make power-breakdown``.

=======================================  ====================  ====================  ====================  ================
Figure                                   Release 1.1           Candidate             Release 1.2           Target
                                         ``release-2``         ``release-3``         ``release-5``
=======================================  ====================  ====================  ====================  ================
Top registers                            8.754 mW              3.611 mW              3.613 mW
Top clock tree buffers                   3.769 mW (419)        2.633 mW (438)        2.767 mW (483)
Top clock gates                          0.001 mW (1)          0.083 mW (105)        0.080 mW (105)
Registers, tree and gates                12.524 mW             6.327 mW              6.460 mW              at most 7.0 mW
Tiles, at their own run's figure         13.233 mW             13.233 mW             13.233 mW             up 0.1 mW at most
Memories by their Liberty                30.151 mW             30.152 mW             30.152 mW             up 0.1 mW at most
Hold buffers                             0.056 mW              0.050 mW              0.060 mW              up 0.1 mW at most
Repair and port buffers                  0.168 mW              0.183 mW              0.182 mW              up 0.1 mW at most
Logic                                    0.075 mW              0.076 mW              0.078 mW              up 0.1 mW at most
Top, sign-off's power_mw                 86.206 mW             80.021 mW             80.166 mW             at most 81.0 mW
Tile, sign-off's power_mw                1.654 mW              1.654 mW              1.654 mW
Hold buffers in the top                  2,595                 2,569                 3,910                 at most 2,595
Hold buffers at memory inputs            362                   98                    111
Setup at SS, tile and top                +227.0, +35.1 ps      +227.0, +71.5 ps      +227.0, +51.0 ps      top +35.1 ps
Hold at FF, tile and top                 +10.0, +8.3 ps        +10.0, +8.8 ps        +10.0, +6.9 ps        +8 ps
Flat func setup at SS, hold at FF        +17.9, +9.0 ps        +67.1, +9.4 ps        +38.4, +10.2 ps       +17.9, +8 ps
Tiles' registers against the top's,      -11.7, -10.3 ps       +4.6, -5.0 ps         +10.0, +2.6 ps        within 5 ps
SS and FF
Capture memories ahead of the            74, 88 ps after       26.6, 5.2 ps          6.0, 6.1 ps           50 ps (D13)
registers' mean at FF
Worst clock pin at SS, top               67.0 ps               84.3 ps               61.0 ps               75 ps
Top port skew at SS                      15.3 ps               17.9 ps               15.0 ps               47.05 ps
Drop, tile and top VDD and VSS           0.23%; 1.34%, 1.17%   0.23%; 0.82%, 0.69%   0.23%; 0.82%, 0.69%   1% and 2%
Cells at synthesis, tile and top         24,130 and 21,450     24,130 and 22,264     24,130 and 22,198
Cells after layout, top                  31,934                32,967                34,400
Global routing, overflowed gcells        129                   694                   838
Top bounding box                         137,251 um2           137,251 um2           137,251 um2           140,000 um2
=======================================  ====================  ====================  ====================  ================

The tiles' offsets and the memories' lead are the mean clock arrivals, timed flat by ``make clock-insertion`` and read from the tree stage's ``memory_clocks.txt``. Registers and gates by unit in this run (mW)::

    Unit              Registers   release-2   release-3   release-5   Gates
    u_output_stage        2,155       2.875       0.327       0.325      24
    u_register_file       1,527       2.044       0.127       0.127      67
    u_input_stage           863       1.178       0.841       0.841       2
    u_weight_fetch          638       0.876       0.872       0.873       0
    u_feeder                489       0.663       0.447       0.448       8
    u_sequencer             475       0.648       0.532       0.533       1
    u_capture_unit          566       0.275       0.273       0.274       3
    u_ring_node             274       0.162       0.160       0.160       0

Counted once, with the memories' estimates of the limits left out, the top draws about 50.2 mW at the workload. The memories' power and timing rest on their typical-only views and are estimates.

Hold buffers
------------

``make hold-buffers-top`` on the final top of the same DEF::

    Endpoint class           cts     grt     drt     eco   Total
    memory inputs             97       0       0      14     111
    top scan inputs (SI)     165       0       0     301     466
    top register data       1567       1       0    1763    3331
    output ports               0       0       0       2       2
    Total                   1829       1       0    2080    3910

    Endpoint class            port  register      tile    memory     other
    memory inputs                0       111         0         0         0
    top scan inputs (SI)         1       465         0         0         0
    top register data         1523      1673        31       104         0
    output ports                 0         2         0         0         0

By endpoint register, 1,439 stand at ``u_input_stage.data_q`` (1,305 in ``release-3``), 381 at ``u_input_stage.write_data`` (80), 307 at ``u_output_stage.out_data`` (0) and 174 at ``u_sequencer.run_table`` (17). The count follows the balance between the gated groups, which each layout of the tree sets anew; ``runs/clock-slew-1.rst`` gives the trials.

Hand-off
--------

``make handoff`` in a second clean clone of ``965a98d`` built the same final DEF files and wrote the views with the sums of ``doc/release.rst`` (Release 1.2). Its constraints read back within 1 ps at both levels::

    handoff: tile func setup at SS 227.37 ps, project constraints 227.37 ps, difference 0.00 ps, matches
    handoff: tile func hold at FF 9.29 ps, project constraints 10.21 ps, difference -0.92 ps, matches
    handoff: top func setup at SS 38.44 ps, project constraints 38.44 ps, difference 0.00 ps, matches
    handoff: top func hold at FF 10.21 ps, project constraints 10.21 ps, difference -0.00 ps, matches
    abstract check: PASS, no supply pin shape of 2 abstracts lies under an obstruction

The tile's views have the sums of release 1.1 but for its hand-off abstract.

What did not improve
--------------------

* Hold at FF of the top reads +6.9 ps in sign-off, under the target of +8 ps, while the flow's extraction read +10.9 ps after the ECO and flat timing on the flow's parasitics +10.2 ps. The worst path runs from ``u_input_stage.data_q[225]`` to ``u_input_stage.write_data[225]``, behind the write gate ``g_write[1]`` and its own subtree of a ``BUFx24`` and ``BUFx4`` leaves; sign-off's extraction gives it 4 ps less than the flow's, against 1.3 ps on the trials of ``runs/clock-gating-1.rst``. The ECO's margin of 10 ps met the target in ``release-3`` (+8.8 ps); the row stands in ``signoff/pending``.
* The hold buffers rose to 3,910 against the target of at most 2,595: no layout whose clock slew meets the limit came under 3,900 (``runs/clock-slew-1.rst``). The row stands in ``signoff/pending``, as does the release 1.1 aim of 2,400.
* The tiles' registers arrive 10.0 ps after the top's own at SS and 2.6 ps after them at FF, against 5 ps; the tile's clock buffer is that of ``release-3``, and the tree behind it changed. The row stands in ``signoff/pending``.
* Setup at SS of the top fell from +71.5 to +51.0 ps, still above release 1.1's +35.1 ps, since the ECO repairs setup to 40 ps and keeps it there while it repairs hold.
* The capture memories lead the registers by 6.0 and 6.1 ps at FF instead of 50 ps: their branches run round the east-arm tiles now, which makes them longer, and the earliest branch found is hung.
* Global routing ends with 838 overflowed gcells against 694, most of them on M6 over the memories. Detailed routing left no violation, and sign-off's routing check passed.
* The weight banks and input buffers stay ungated although the whole workload run enables them in 6.1% and 5.3% of its cycles (``runs/clock-gating-1.rst``).
* The cells at synthesis stay above the aims of release 1.1 (tile 24,130 against 23,000, top 22,198 against 18,500), in ``signoff/pending``.
