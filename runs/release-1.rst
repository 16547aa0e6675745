Release candidate: one make signoff from a clean clone
======================================================

Run ``release-1`` is ``make signoff RECORD=1 THREADS=4`` in a clean clone of commit ``230bff7``, with its build folder empty and the locked limits beside the clone, so that sign-off's lock check applied at both levels. It rebuilt both levels from synthesis to GDS, ran a whole sign-off run on each and then every own check on the final layouts. It took 10,561 s (2 hours 56 minutes) in all: about 8 minutes for both flows, 1,420 s for the tile's sign-off, 4,921 s for the top's and 3,883 s for the own checks. Both levels signed off::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The longest checks of the top were DRC and drop::

    PASS  ir           2 of 2 items passed, 3631 s
    PASS  drc          3 of 3 items passed, 4904 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s

The own checks, from the run's log (the clock-slew check printed ``clock slew: passed`` in each of its 12 parts, both levels and modes at SS, TT and FF)::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    == part scan-shift passed in 28 s
    FOUR-STATE PASS
    == part four-state passed in 1 s
    flat timing: func setup at SS 53.4 ps, met
    flat timing: func hold at FF 10.0 ps, met
    flat timing: shift setup at SS 6094.2 ps, met
    flat timing: shift hold at FF 10.0 ps, met
    == part flat-timing passed in 951 s
    boundary timing: passed, func setup at SS
    boundary timing: passed, func hold at FF
    boundary timing: passed, shift setup at SS
    boundary timing: passed, shift hold at FF
    == part boundary-timing passed in 1283 s
    model check: passed, 20 groups within 3.0 ps or harsher on the model
    == part timing-model-check passed in 424 s
    latency: passed, 8 runs
    == part latency passed in 1 s
    fanout: passed, at most 28 loads against the limit of 32
    fanout: passed, at most 32 loads against the limit of 32
    == part fanout passed in 16 s
    stage balance: passed
    == part stage-balance passed in 34 s
    floorplan check: every item met
    floorplan check: every item met
    == part utilization-outline passed in 105 s
    == part clock-slew passed in 1040 s
    == part own-checks passed in 3883 s

A first attempt at commit ``2350df1`` was stopped after its flows: in a clean build the top chose its tile views before the tile existed and was laid out on the placed tile's views, with 1.1 ps of setup missed and 16 slew and load misses after its ECO. Commit ``230bff7`` makes every goal that ends in a final layout take the tile's final views. The clean build of ``release-1`` then gave final DEFs of both levels identical to those of a build made step by step in a used build folder, so the layouts depend on nothing that an earlier run left (the ECO stages time on their own extraction since commit ``86889e7``).

Figures
-------

=============================  ================  ================  ================
Figure (sign-off)              ``top-route-8``   ``release-1``     Limit
=============================  ================  ================  ================
Tile setup at SS               235.1 ps          236.9 ps          >= 0
Tile hold at FF                8.5 ps            10.6 ps           >= 0
Tile drop                      0.19%             0.25%             1%
Top setup at SS                54.2 ps           63.0 ps           >= 0
Top hold at FF                 6.1 ps            9.6 ps            >= 0
Top drop, VDD and VSS          1.26%, 1.14%      1.26%, 1.37%      2%
Top clock slew at TT           38.9 ps           34.5 ps           60 ps
Top port skew                  18.4 ps           20.5 ps
Top power at the workload      86.0 mW           86.5 mW
Throughput, latency            132.84 MSps, 94   132.84 MSps, 94   132.8, 96
Mutants caught, top            28/30, 17/20      29/30, 19/20
Coverage, lines and branches   99.7%, 98.7%      99.7%, 98.7%      90%
=============================  ================  ================  ================

The ``top-route-8`` tile figures are those of its tile run ``tile-route-2``. The run was made with ``--record``, so its figures renew ``runs/signoff.csv``, and its rows stand in ``runs/runs.csv``. The memories' timing and power rest on their typical-only views, so the paths through them and the drop are estimates. DRC of the top ran on 339 of the die's 1,692 windows, and its 118,197 markers lie in 19 rules that stock blocks break too.

Hand-off
--------

``make handoff`` then ran in the same clone and build folder. It rebuilt no stage, wrote the hand-off constraints with the budgets resolved, and read each back in a fresh timing session::

    handoff: tile func setup at SS 235.57 ps, project constraints 235.57 ps, difference -0.00 ps, matches
    handoff: tile func hold at FF 10.71 ps, project constraints 10.71 ps, difference -0.00 ps, matches
    handoff: tile shift setup at SS 6623.57 ps, project constraints 6623.57 ps, difference 0.00 ps, matches
    handoff: tile shift hold at FF 10.71 ps, project constraints 10.71 ps, difference -0.00 ps, matches
    handoff: top func setup at SS 53.41 ps, project constraints 53.41 ps, difference -0.00 ps, matches
    handoff: top func hold at FF 10.01 ps, project constraints 10.05 ps, difference -0.04 ps, matches
    handoff: top shift setup at SS 6094.19 ps, project constraints 6094.19 ps, difference 0.00 ps, matches
    handoff: top shift hold at FF 10.01 ps, project constraints 10.05 ps, difference -0.04 ps, matches

It took 2694 s and ended by printing the sums of its 18 views, which ``doc/release.rst`` lists.

Release
-------

``make final-tile final-top`` ran again in the run's own clone and build folder at commit ``095aee1``, whose layout inputs are those of the release commit: the release adds only documents, records and report rules that no layout stage reads. It recomputed the content stamp of every stage, found each equal to the run's, and rebuilt nothing. Make printed no line and ended in 5 s, and the databases kept the times at which the run wrote them (the top's ``final.odb`` 09:05). The content stamps of the top's stages, for example, read::

    synth      32f7a6ce7e2a
    floorplan  addb701e6537
    cts        dc06f391aebb
    eco        41f615e21c67
    final      242b38d1dd18

