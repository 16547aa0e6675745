Release 1.1: one make signoff from a clean clone
================================================

Run ``release-2`` is ``make signoff RECORD=1 THREADS=4 CHECK_THREADS=8`` in a clean clone of commit ``31935af``, with its build folder empty and the locked files beside the clone, so that sign-off's lock check applied at both levels. It rebuilt both levels from synthesis to GDS, ran a whole sign-off run on each with ``--record`` and then every own check on the final layouts. It took 6,714 s (1 hour 52 minutes) in all: about 4 minutes for both flows, 1,185 s for the tile's sign-off, 2,906 s for the top's and 2,365 s for the own checks. Both levels signed off::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Before the run, ``signoff lock`` in the clone passed with the three rows of ``signoff/pending``::

    pass pending: 0 pending rows are not on the locked list
    LOCK PASS

The longest checks of the top were the mutants and DRC::

    PASS  mutants      2 of 2 items passed, 2568 s
    PASS  drc          3 of 3 items passed, 2895 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s

DRC of the top ran on 284 of the die's 1,419 windows, which sign-off samples for a die of its size, and DRC of the tile on 36 of its 90. Their 105,044 and 16,186 markers lie in 19 and 11 rules that stock blocks break too, which sign-off does not judge. The goals of the top include the bounding box of at most 140,000 um2 (137,251 um2) and those of the tile its die of at most 8,424.8 um2 (8,294.9 um2).

The final DEF files of both levels are identical to those of runs ``tile-route-3`` and ``top-route-9`` (commit ``22cd755``, built in a used build folder) and to those of the hand-off build below (same MD5 sums, ``df6153df…`` for the tile and ``12af8d92…`` for the top), so the layouts depend on nothing that an earlier run left in a build folder. The pictures in ``doc/`` were drawn again from the run's final layouts, and ``magick compare`` found no pixel different from those committed from ``top-route-9`` and ``tile-route-3``; only their time stamps differed, so the committed files stand.

The own checks, from the run's log (the clock-slew check printed ``clock slew: passed`` in each of its 12 parts, both levels and modes at SS, TT and FF)::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    == part scan-shift passed in 22 s
    FOUR-STATE PASS
    == part four-state passed in 1 s
    flat timing: func setup at SS 17.9 ps, met
    flat timing: func hold at FF 9.0 ps, met
    flat timing: shift setup at SS 6131.9 ps, met
    flat timing: shift hold at FF 9.0 ps, met
    == part flat-timing passed in 558 s
    boundary timing: passed, func setup at SS
    boundary timing: passed, func hold at FF
    boundary timing: passed, shift setup at SS
    boundary timing: passed, shift hold at FF
    == part boundary-timing passed in 691 s
    model check: passed, 20 groups within 3.0 ps or harsher on the model
    == part timing-model-check passed in 290 s
    latency: passed, 8 runs
    == part latency passed in 1 s
    fanout: passed, at most 28 loads against the limit of 32
    fanout: passed, at most 32 loads against the limit of 32
    == part fanout passed in 11 s
    stage balance: passed
    == part stage-balance passed in 19 s
    floorplan check: every item met
    floorplan check: every item met
    == part utilization-outline passed in 57 s
    == part clock-slew passed in 714 s
    == part own-checks passed in 2365 s

The stage balance spread is 36.1 ps (at most 50 ps), the floorplan check's bounding box 137,251.4 um2 (at most 140,000 um2), and the worst clock-path transition 67.0 ps at SS over the flat top and 53.1 ps in the tile (at most 75 ps). The model check found 54.1 ps of hold at FF at the worst sample input, flat.

Before and after
----------------

Release 1.0 is run ``release-1`` (commit ``230bff7``) and release 1.1 run ``release-2`` (commit ``31935af``). Figures are sign-off's unless the row names another source.

===============================  ====================  ====================  ================
Figure                           ``release-1``         ``release-2``         Limit or aim
===============================  ====================  ====================  ================
Tile die                         8,424.8 um2           8,294.9 um2           8,424.8 um2
Top bounding box                 165,050 um2           137,251 um2           140,000 um2
Area of the L                    141,894 um2           117,987 um2
Tile cells at synthesis          26,248                24,130                aim 23,000
Top cells at synthesis           23,698                21,450                aim 18,500
Tile cells after layout          29,296                27,125
Top cells after layout           36,087                31,914
Top cell area                    5,165.6 um2           4,854.5 um2
Top hold buffers                 4,861                 2,595                 aim 2,400
Tile power at the workload       1.641 mW              1.654 mW
Top power at the workload        86.5 mW               86.2 mW
Tile setup at SS, hold at FF     +236.9 ps, +10.6 ps   +227.0 ps, +10.0 ps   >= 0
Top setup at SS, hold at FF      +63.0 ps, +9.6 ps     +35.1 ps, +8.3 ps     >= 0
Flat func setup SS, hold FF      +53.4 ps, +10.0 ps    +17.9 ps, +9.0 ps     >= 0
Tile drop                        0.25%                 0.23%                 1%
Top drop, VDD and VSS            1.26%, 1.37%          1.34%, 1.17%          2%
Top port skew                    20.5 ps               15.3 ps               47.05 ps
Top clock slew at TT             34.5 ps               40.7 ps               60 ps
Lane stage spread                19.6 ps               36.1 ps               50 ps
Throughput, latency              132.84 MSps, 94       132.84 MSps, 94       132.8, 96
Mutants caught, top              29/30, 19/20          29/30, 19/20
Coverage, lines and branches     99.7%, 98.7%          99.7%, 98.7%          90%
===============================  ====================  ====================  ================

The cells after layout are sign-off's ``placed_cells``. The run was made with ``--record``, so its figures renew ``runs/signoff.csv``, and its rows stand in ``runs/runs.csv``. The memories' timing and power rest on their typical-only views, so the paths through them and the drop are estimates.

What did not improve
--------------------

* The cells at synthesis miss the aims of 23,000 and 18,500 (``runs/register-polarity-1.rst``); both stand in ``signoff/pending``.
* The top's 2,595 hold buffers miss the aim of 2,400 (pending): 1,657 stand behind input ports, whose registers meet hold against the flat reference of the hand-off constraints (``runs/top-route-9.rst``).
* Setup at SS at the top fell from +63.0 to +35.1 ps. Sign-off's worst path runs from the feeder's ``u_feeder.read_tap[0]`` to the input buffer's address register ``u_input_stage.port_address[7]``: 816.8 ps of data, 260.7 ps of it in a carry chain of seven ``FAx1`` cells, launched by a clock that arrives at 400.5 ps and captured by one at 352.2 ps, 48.3 ps earlier (15.3 ps of it given back as clock reconvergence pessimism). In release 1.0 this path was not among the five worst of the group. It meets the target; no change was made for it.
* The lane stages spread over 36.1 ps against 19.6 ps, within the 50 ps, after the polarity pass (``runs/register-polarity-1.rst``).
* The tile's power at the workload rose from 1.641 to 1.654 mW, and the top's hold at FF fell from +9.6 to +8.3 ps.
* The tiles' registers are clocked about 11 ps before the top's own at both corners (Clock insertion delay in the Integration notes), where release 1.0 had them within 4 ps.

Hold buffers
------------

``make hold-buffers-top`` on the final top of the run (in the hand-off clone, whose layouts are identical) gives the hold buffers by endpoint class and by the stage whose database first holds them, and by the start of their paths::

    Endpoint class           cts     grt     drt     eco   Total
    memory inputs            262       0       0     100     362
    top scan inputs (SI)      35       0       0      58      93
    top register data        974       0       0    1162    2136
    output ports               0       0       0       4       4
    Total                   1271       0       0    1324    2595

    Endpoint class            port  register      tile    memory     other
    memory inputs                0       362         0         0         0
    top scan inputs (SI)         2        91         0         0         0
    top register data         1657       217       260         2         0
    output ports                 0         4         0         0         0

Against ``release-1`` (``runs/hold-buffers-1.rst``) the buffers at scan inputs fell from 1,367 to 93, those between registers and behind memory outputs from 1,006 to 219, those at memory inputs from 392 to 362, all of them now at the two capture memories, and those behind input ports from 1,753 to 1,657. The causes and fixes are in ``runs/hold-buffers-2.rst`` and ``runs/top-route-9.rst``.

Power
-----

``make power-breakdown`` on the run's sign-off reports (``make notes NOTES_RUN=release-2``) splits the top's 86.206 mW at the workload by part::

    dpd_tile, own run                            8      8.379      4.410      0.444     13.233    15.4
    fakeram7_2048x39, Liberty                    2      0.004      0.000      0.258      0.262     0.3
    fakeram_256x128, Liberty                     2      5.718      0.009      0.258      5.985     6.9
    fakeram_256x64, Liberty                      8     22.869      0.003      1.031     23.904    27.7
    fakeram7_2048x39, limits' estimate           2                                       8.000     9.3
    fakeram_256x128, limits' estimate            2                                       6.000     7.0
    fakeram_256x64, limits' estimate             8                                      16.000    18.6
    registers                                 7011      8.700      0.036      0.018      8.754    10.2
    clock tree buffers                         419      1.071      2.697      0.001      3.769     4.4
    clock gates                                  1      0.001      0.000      0.000      0.001     0.0
    hold buffers                              2595      0.041      0.011      0.004      0.056     0.1
    repair and port buffers                   7308      0.036      0.118      0.014      0.168     0.2
    logic                                    14580      0.024      0.033      0.019      0.075     0.1
    power breakdown: 86.206 mW in parts, sign-off's figure 86.206 mW

The memories are counted twice, 30.2 mW by their Liberty and 30.0 mW by the limits' ``macro_mw`` (``runs/power-1.rst``); counted once the top draws about 56.2 mW at the workload. Release 1.0 gave 86.5 mW on the same terms.

Hand-off
--------

``make handoff THREADS=4`` ran in a second clean clone of ``31935af`` with its own empty build folder. It built both levels again (the same final DEF files as the run), wrote the hand-off constraints with the budgets resolved, and read each back in a fresh timing session::

    handoff: tile func setup at SS 227.37 ps, project constraints 227.37 ps, difference 0.00 ps, matches
    handoff: tile func hold at FF 9.29 ps, project constraints 10.21 ps, difference -0.92 ps, matches
    handoff: tile shift setup at SS 6615.37 ps, project constraints 6615.37 ps, difference -0.00 ps, matches
    handoff: tile shift hold at FF 9.29 ps, project constraints 10.21 ps, difference -0.92 ps, matches
    handoff: top func setup at SS 17.87 ps, project constraints 17.87 ps, difference -0.00 ps, matches
    handoff: top func hold at FF 8.97 ps, project constraints 8.97 ps, difference -0.00 ps, matches
    handoff: top shift setup at SS 6131.90 ps, project constraints 6131.90 ps, difference -0.00 ps, matches
    handoff: top shift hold at FF 8.97 ps, project constraints 8.97 ps, difference -0.00 ps, matches

The tile's hand-off constraints read hold at FF 0.92 ps harsher than the project's, within the readback's 1 ps: the hand-off file counts the minimum input delays from the register whose clock arrives nearest the mean at FF, and the project's constraints from the mean itself. The hand-off took 2,261 s, its flows included, and ended by printing the sums of its 16 views (one SPEF a level), which ``doc/release.rst`` lists.

Release
-------

Release 1.1 is commit ``d7079b3``, which adds this record and the documents with the run's figures to the run's commit ``31935af``; no file that a layout stage reads changed between the two. ``make final-tile final-top`` ran again in the run's own clone and build folder at ``d7079b3``. It recomputed the content stamp of every stage, found each equal to the run's, and rebuilt nothing: make printed no line and ended in 4 s, and the final databases kept the times at which the run wrote them (the top's ``final.odb`` 23:06). The content stamps of the top's stages, for example, read::

    synth      df116ec98cae
    floorplan  a093c7b1c048
    cts        78eb80abba1e
    eco        791ba8a784e7
    final      e894b263b78a
