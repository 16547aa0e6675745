Release 1.1 candidate: the smaller outline, the polarity pass and the hold changes
=================================================================================

Run ``top-route-9`` is the top of commit ``22cd755`` built in a used build folder with ``make final-top THREADS=12``, on the tile of run ``tile-route-3`` (the same commit's tile, whose final DEF equals that of the clean attempt below). A whole sign-off run of the top and the own checks below ran on it. It is the candidate layout of release 1.1, not a release run: the clean ``make signoff`` of release 1.1 has not been run to its end. The release run ``release-2`` of commit ``31935af`` later built the same final layouts from a clean clone (``runs/release-2.rst``).

Clean attempts
--------------

Four clean ``make signoff`` runs of release 1.1 were started and stopped:

* At ``f1b7911`` sign-off refused the pending list, whose rows named checks that do not exist. The synthesis cell aims now stand as the project's own rows.
* At ``7f198c9`` the tile's supply feed points in ``signoff/dpd_tile.sources.toml`` were still those of the wider tile of release 1.0. ``make sources-tile`` wrote them anew.
* At ``e5af8b8`` the tile signed off, and ``make handoff`` on the same layout showed five sample inputs missing hold at FF flat by up to 1.8 ps, which the flow read as met by 18.4 ps. The ECO now repairs the input ports against the flat reference of the port budgets (Specification, Clock trees).
* At ``b4ada1c`` the tile signed off again (``SIGNOFF PASS dpd_tile: 27 passed``, 1,239 s), and the top's clocks check failed its port skew at SS and TT: the sample-input registers on their early taps stood up to 68.3 ps ahead of the mean, against 47.05 ps. Smaller leads and a guard at SS on the placed estimate still left them up to 61.4 ps ahead, so the taps are off in ``22cd755``.

Before and after
----------------

Release 1.0 is run ``release-1`` (commit ``230bff7``). The tile of release 1.1 is that of the clean attempt at ``b4ada1c``, the top that of ``top-route-9``. Figures are sign-off's unless the row names another source.

===============================  ====================  ===================================
Figure                           ``release-1``         Release 1.1 candidate
===============================  ====================  ===================================
Tile die                         8,424.8 um2           8,294.9 um2
Top bounding box                 165,050 um2           137,251 um2
Area of the L                    141,894 um2           117,987 um2
Tile cells at synthesis          26,248                24,130
Top cells at synthesis           23,698                21,450
Top cells after layout           36,087                31,914
Tile cells after layout          29,296                27,125
Top hold buffers                 4,861                 2,595
Tile power at the workload       1.641 mW              1.654 mW
Top power at the workload        86.5 mW               86.2 mW
Tile setup at SS, hold at FF     +236.9 ps, +10.6 ps   +227.0 ps, +10.0 ps
Top setup at SS, hold at FF      +63.0 ps, +9.6 ps     +35.1 ps, +8.3 ps
Flat func setup SS, hold FF      +53.4 ps, +10.0 ps    +17.9 ps, +9.0 ps
Tile drop                        0.25%                 0.23%
Top drop, VDD and VSS            1.26%, 1.37%          1.34%, 1.17%
Top port skew                    20.5 ps               15.3 ps
Top clock slew at TT             34.5 ps               40.7 ps
Lane stage spread                19.6 ps               36.1 ps
===============================  ====================  ===================================

Hold buffers
------------

``make hold-buffers-top`` on the final top gives the hold buffers by endpoint class and by the stage whose database first holds them, and by the start of their paths::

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

Against ``release-1`` (``runs/hold-buffers-1.rst``) the buffers at scan inputs fell from 1,367 to 93, those between registers and behind memory outputs from 1,006 to 219, and those at memory inputs from 392 to 362, all of them now at the two capture memories (214 and 148). The scan chains are stitched again against the tree, the memory branches are held within 15 ps of their lead, the estimates before routing use the extraction rules, and the scan enable's own paths are left out of hold repair. 1,657 buffers still stand behind input ports. The early taps that took them to 269 (2,068 in all) broke sign-off's port skew, and the repair against the flat reference adds about 490.

What did not improve
--------------------

* The cells at synthesis miss the aims of 23,000 and 18,500 (``runs/register-polarity-1.rst``, pending).
* The top's hold buffers miss the aim of 2,400 (pending), for the reason above.
* Setup margin at SS fell: the flow reads 17.5 ps at the top (49.6 ps in ``release-1``), at the input buffer's address register (``u_input_stage.port_address[7]``). The path was not analysed further.
* The lane stages spread over 36.1 ps against 19.6 ps, within the 50 ps, after the polarity pass (``runs/register-polarity-1.rst``).
* The tile's power at the workload rose from 1.641 to 1.654 mW.
* The tiles' registers are clocked about 11 ps before the top's own at both corners, where release 1.0 had them within 4 ps.

Own checks
----------

The own checks ran on the final layouts of ``top-route-9`` and ``tile-route-3`` (``CHECK_LAYOUT=final``), each part passing::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    FOUR-STATE PASS
    latency: passed, 8 runs
    fanout: passed, at most 28 loads against the limit of 32
    fanout: passed, at most 32 loads against the limit of 32
    stage balance: passed (spread 36.1 ps)
    floorplan check: every item met (both levels; bounding_box 137251.4 um2, at most 140000 um2)
    flat timing: func setup at SS 17.9 ps, met
    flat timing: func hold at FF 9.0 ps, met
    flat timing: shift setup at SS 6131.9 ps, met
    flat timing: shift hold at FF 9.0 ps, met
    boundary timing: passed in both modes, setup at SS and hold at FF
    model check: passed, 20 groups within 3.0 ps or harsher on the model
    clock slew: passed in all 12 parts, worst 67.0 ps at SS over the top and 53.1 ps in the tile

The top's sign-off run (``signoff run signoff/dpd_top.toml -j 6``, without ``--record``) ended::

    SIGNOFF FAIL dpd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Its record check compares the figures with those that ``runs/signoff.csv`` holds for release 1.0, and fails where they moved: die, core and cell area, wire length, synthesis cells and setup slack (+35.1 ps against +63.0 ps). A release run with ``--record`` renews them. The hand-off readback of the attempt at ``b4ada1c`` matched the project's constraints within 1 ps at both levels, and ``make handoff`` then took 37 minutes.
