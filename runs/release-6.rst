Release 1.3: one make signoff from a clean clone
================================================

Run ``release-6`` is ``make signoff RECORD=1 THREADS=4 CHECK_THREADS=8`` in a clean clone of commit ``b023890``, with its build folder empty and the locked files beside the clone, so that sign-off's lock check applied at both levels. It rebuilt both levels from synthesis to GDS, ran a whole sign-off run on each with ``--record`` and then every own check on the final layouts. It took 6,901 s (1 hour 55 minutes) in all, 2,200 s of them for the own checks, and ``make signoff`` ended with exit code 0. Both levels signed off and every own check passed::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's lock check passed at both levels against the limits that take power and drop over the workload's full-rate stream. Sign-off counted each tile at its own run's stream figure, and the top's goals include the power of at most 163.57 mW over the stream::

    PASS  power        4 of 4 items passed, 903 s
            note: activity is counted from 51009 to 54108 ns of the run's 64665.3
    PASS  ir           2 of 2 items passed, 1139 s
    PASS  mutants      2 of 2 items passed, 3050 s
    PASS  drc          3 of 3 items passed, 3196 s
    PASS  goals        5 of 5 items passed, 0 s

DRC of the top ran on 284 of the die's 1,419 windows, which sign-off samples for a die of its size, and DRC of the tile on 36 of its 90.

CI (``.ci/run``) passed on clean clones with an empty HOME at commits ``3aaf36c`` (754 s) and ``4bbff1e`` (757 s), seven parts each.

Two attempts came before the run. The first, at commit ``ad25a43`` (trial hold-c's flow), stopped at the top's GDS with 724 RVT delay cells that had no layout, since the merge read only the LVT and SLVT cell layouts. Commit ``b996fde`` adds the RVT layouts. The second, at ``b996fde``, signed off the tile and was stopped during the top's sign-off, once trial hold-g had shown that hold repair with the delay cell ``HB4xp67`` alone needs 2,583 hold cells against 3,529 (``runs/hold-slack-1.rst``). Commit ``b023890`` takes that flow.

The tile is that of releases 1.1 and 1.2: its final DEF has the MD5 sum ``df6153df…`` of runs ``release-2`` and ``release-5``. The top's final DEF (``f8006215…``) equals that of trial hold-g, built in a used build folder, and that of the hand-off clone below. The picture in ``doc/`` was drawn from the run's final top. At commit ``4bbff1e``, which differs from the release commit ``b954870`` only in the README and the release list, ``make final-tile final-top`` in the run's build folder found every stage's content stamp equal to the run's and rebuilt nothing.

The own checks, from the run's log::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    FOUR-STATE PASS
    flat timing: func setup at SS 41.4 ps, met
    flat timing: func hold at FF 10.2 ps, met
    flat timing: shift setup at SS 6049.4 ps, met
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
      ok    58624 clock pins, worst slew 59.1 ps at u_input_stage.line_data[151]$not$_DFF_P_/CLK, 0 over 75 ps
    clock slew: passed
    10 passed, 0 failed
    == part own-checks passed in 2200 s

The clock-slew check passed in all twelve parts, the tile's six (worst 53.1 ps at SS) and the top's six (59.1 ps at SS, 54.3 ps at TT, 52.4 ps at FF in each mode), and the utilization and outline check passed at both levels.

Before and after
----------------

Release 1.2 is run ``release-5``, whose stream figures come from sign-off's power and drop checks on the same layouts with the current limits (``runs/power-2.rst``). Release 1.3 is this run. Power is sign-off's, split by ``make power-record``. The whole-run window cannot be run on the release 1.3 layouts, since the locked limits take the stream.

=======================================  ========================  ========================  ================
Figure                                   Release 1.2               Release 1.3               Target
                                         ``release-5``             ``release-6``
=======================================  ========================  ========================  ================
Tile, over the stream                    11.405 mW                 11.405 mW
Tile, over the whole run                 1.654 mW                  not run
Top, sign-off's figure, stream           163.567 mW                162.920 mW                at most 163.57 mW
Top, sign-off's figure, whole run        80.166 mW                 not run
Top, memories counted once, stream       133.567 mW                132.920 mW
Tiles at their own run's figure          91.240 mW                 91.240 mW
Memories by their Liberty                30.369 mW                 30.374 mW
Top registers                            5.201 mW                  5.205 mW
Top clock tree buffers                   2.960 mW (483)            2.956 mW (483)
Top clock gates                          0.122 mW (105)            0.122 mW (105)
Top hold cells                           0.833 mW (3,910)          0.177 mW (2,583)
Top repair and port buffers              2.191 mW (7,659)          2.188 mW (7,602)
Top logic                                0.651 mW                  0.656 mW
Drop, tile VDD and VSS, stream           0.325%, 0.368%            0.325%, 0.368%            1%
Drop, top VDD and VSS, stream            0.829%, 1.066%            0.829%, 0.874%            2%
Drop, top VDD and VSS, whole run         0.817%, 0.688%            not run
Setup at SS, tile and top                +227.0, +51.0 ps          +227.0, +47.9 ps          top +35.1 ps
Hold at FF, tile and top                 +10.0, +6.9 ps            +10.0, +11.9 ps           +8 ps
Flat func setup at SS, hold at FF        +38.4, +10.2 ps           +41.4, +10.2 ps           +17.9, +8 ps
Hold cells in the top                    3,910                     2,583                     at most 2,595
behind input ports                       1,523                     561
at the top's scan inputs                 466                       640
between registers                        1,673                     1,193
at memory inputs                         111                       108
Cells at synthesis, tile and top         24,130 and 22,198         24,130 and 22,198         23,000, 18,500
Cells after layout, top                  34,400                    33,010
SLVT and RVT share of the top's cells    3.5%, 0.0%                2.9%, 7.6%                SLVT 25%
Cell area of the top                     5,090.3 um2               5,046.8 um2
Top bounding box                         137,251 um2               137,251 um2               140,000 um2
Tiles' registers against the top's,      +10.0, +2.6 ps            +9.3, +2.1 ps             within 5 ps
SS and FF
Global routing, overflowed gcells        838                       843
=======================================  ========================  ========================  ================

The tiles' offsets are the mean clock arrivals, timed flat by ``make clock-insertion``. The drop of the top's ``VSS`` peaks at a buffer of the sample inputs at the south edge in both layouts (``input8844`` in release 1.2, ``input8792`` here), and that of ``VDD`` at the weight bank ``g_bank[1]``. Over the stream the top's feeds carry 232.7 mA on each rail (233.7 mA in release 1.2), and the most loaded bumps 8.3 mA on ``VDD`` and 9.7 mA on ``VSS`` (10.2 mA).

Hold cells
----------

``make hold-buffers-top`` on the final top of the same DEF::

    Endpoint class           cts     grt     drt     eco   Total
    memory inputs             60       0       0      48     108
    top scan inputs (SI)     118       0       0     522     640
    top register data        884       1       0     934    1819
    output ports               0       0       0      16      16
    Total                   1062       1       0    1520    2583

    Endpoint class            port  register      tile    memory     other
    memory inputs                0     108         0         0         0
    top scan inputs (SI)         1     639         0         0         0
    top register data          561    1193        15        50         0
    output ports                 0      16         0         0         0

Of the 2,583 cells, 2,516 are ``HB4xp67_ASAP7_75t_R`` and 67 LVT buffers.

Hand-off
--------

``make handoff`` in a second clean clone of ``b023890`` built the same final DEF files and wrote the views with the sums of ``doc/release.rst`` (Release 1.3). Its constraints read back within 1 ps at both levels::

    handoff: tile-func-SS        227.370 ps, project constraints    227.370 ps
    handoff: tile-func-FF          9.290 ps, project constraints     10.214 ps
    handoff: top-func-SS          41.360 ps, project constraints     41.360 ps
    handoff: top-func-FF          10.214 ps, project constraints     10.214 ps

The tile's hold at FF reads 0.92 ps harsher in the hand-off constraints, which count its budgets from the register nearest the mean, as in release 1.2.

What did not improve
--------------------

* Setup at SS of the top fell from +51.0 to +47.9 ps, still above the target of +35.1 ps. The layout differs from that of release 1.2 from the tree stage's hold repair on, and hold repair keeps the ECO's floor of 40 ps on the flow's extraction (+40.8 ps there).
* The top's scan inputs hold 640 hold cells against 466, since the larger margin pads more of the shift paths.
* Global routing ends with 843 overflowed gcells against 838. Detailed routing leaves no violation.
* The tiles' clock alignment (9.3 ps at SS), the synthesis cell aims and the release 1.1 aim of 2,400 hold cells stay missed and stand in ``signoff/pending``.
* The whole-run window was not run on the release 1.3 layouts.
