Release 1.5: the hold for every block under four groups laid out, one make signoff from a clean clone
=====================================================================================================

Run ``release-9`` is ``make signoff RECORD=1 THREADS=4 CHECK_THREADS=12 SIGNOFF_TOP_JOBS=12`` in a clean clone of commit ``4e9a2f3``, with its build folder empty and the locked files beside the clone. It rebuilt both levels from synthesis to GDS with the RTL of commit ``3dbbd97`` (``runs/rtl-mend-2.rst``), ran a whole sign-off run on each with ``--record`` and then every own check on the final layouts. It took 8,643 s (2 hours 24 minutes) in all, 3,617 s of them for the own checks, on a machine that ran a second clone's hand-off build and the top unit bench beside it, and ``make signoff`` ended with exit code 0. Both levels signed off and every own check passed::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's lock check passed at both levels, crossings passed 6 of 6 items at the top, and the top's goals, a bounding box of at most 140,000 um2 and a power of at most 163.57 mW over the stream, passed with 162.54 mW. DRC of the top ran on 284 of the die's 1,419 windows, and of the tile on 36 of its 90.

The own checks, from the run's log::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    FOUR-STATE PASS
    flat timing: func setup at SS 45.9 ps, met
    flat timing: func hold at FF 10.2 ps, met
    flat timing: shift setup at SS 6057.6 ps, met
    flat timing: shift hold at FF 10.2 ps, met
    boundary timing: passed, func setup at SS
    boundary timing: passed, func hold at FF
    boundary timing: passed, shift setup at SS
    boundary timing: passed, shift hold at FF
    model check: passed, 20 groups within 3.0 ps or harsher on the model
    latency: passed, 8 runs
    fanout: passed, at most 28 loads against the limit of 32
    fanout: passed, at most 30 loads against the limit of 32
      ok    spread 36.1 ps (at most 50 ps)
    stage balance: passed
      ok    58512 clock pins, worst slew 61.1 ps at u_weight_fetch.g_bank[4].port_address[0]$not$_DFF_P_/CLK, 0 over 75 ps
    clock slew: passed
    10 passed, 0 failed
    == part own-checks passed in 3617 s

The clock-slew check passed in all twelve parts, the tile's six (worst 53.1 ps at SS) and the top's six (61.1 ps at SS, 58.0 and 57.6 ps at TT and FF).

The tile is that of releases 1.1 to 1.4: its final DEF has the MD5 sum ``df6153df…``. The top's final DEF (``d4108f28…``) equals that of the hand-off clone below, and the picture in ``doc/`` was drawn from it. At commit ``613a134``, which differs from the run's commit only in the model and its tests, the unit bench, documents and records, ``make final-tile final-top`` in the run's build folder found every stage's content stamp equal to the run's and rebuilt nothing.

CI (``.ci/run``) passed on a clean clone of ``613a134`` with an empty HOME in 1,902 s, seven parts. The trial layout of the same RTL in a copy of run ``release-8``'s build folder, which reran the top from synthesis on, had ended its ECO with setup +41.5 ps and hold +15.1 ps at the flow's extraction and no rule violation, so the run was started on it.

Before and after
----------------

Release 1.4 is run ``release-8``. Power is sign-off's, split by ``make power-record``, the hold cells are counted by ``make hold-buffers-top`` and the tiles' offsets are the mean clock arrivals that ``make clock-insertion`` times flat.

=======================================  ========================  ========================  ================
Figure                                   Release 1.4               Release 1.5               Target
                                         ``release-8``             ``release-9``
=======================================  ========================  ========================  ================
Setup at SS, tile and top                +227.0, +52.7 ps          +227.0, +49.8 ps          top +35.1 ps
Hold at FF, tile and top                 +10.0, +14.5 ps           +10.0, +14.8 ps           +8 ps
Flat func setup at SS, hold at FF        +42.0, +10.2 ps           +45.9, +10.2 ps           +17.9, +8 ps
Tile, over the stream                    11.407 mW                 11.405 mW
Top, sign-off's figure, stream           162.920 mW                162.543 mW                at most 163.57 mW
Top, memories counted once, stream       132.920 mW                132.543 mW
Top registers                            5.184 mW (7,014)          5.227 mW (7,014)
Top clock tree buffers                   2.954 mW (486)            2.670 mW (426)
Top clock gates                          0.128 mW (105)            0.134 mW (105)
Top hold cells                           0.163 mW (2,157)          0.164 mW (2,008)
Drop, top VDD and VSS, stream            0.829%, 0.835%            1.011%, 0.780%            2%
Drop, tile VDD and VSS, stream           0.325%, 0.368%            0.325%, 0.368%            1%
Hold cells in the top                    2,157                     2,008                     aim 2,400
Cells at synthesis, top                  22,094                    21,580                    aim 18,500
Cells after layout, top                  32,559                    31,789
SLVT and RVT share of the top's cells    4.9%, 6.5%                2.8%, 6.2%                SLVT 25%
Tiles' registers against the top's,      -4.0, -5.7 ps             +8.0, +0.7 ps             within 5 ps
SS and FF
Fanout, most loads in the top            32                        30                        32
Global routing, overflowed gcell edges   408                       531
=======================================  ========================  ========================  ================

The hold cells of release 1.5 stand at the top's scan inputs (683), behind the input ports (551), between registers (662, of them 54 from a tile and 3 from a memory), at the memory inputs (75), at the output ports (35) and at tile inputs (2). The top's synthesis has 514 cells fewer. The feeder's hold condition no longer reads the pending count or the take strobe, and how much of the difference that accounts for was not traced. The layout differs from placement on, and the other changes were not traced further either.

What did not improve
--------------------

* The top's ``VDD`` drop rose from 0.829% to 1.011%, within the top's share of 2%. It peaks at the clock buffer ``clkbuf_5_5_0_clk`` at x = 96.2 um and y = 87.2 um, where the ``VSS`` drop also peaks, in place of the weight bank ``g_bank[1]``.
* The tiles' registers now arrive 8.0 ps after the top's own at SS, against the target of 5 ps, and 0.7 ps after at FF. The row stays in ``signoff/pending`` with the new figures.
* The synthesis cell aims of release 1.1 stay missed (tile 24,130, top 21,580).
* Global routing ends with 531 gcell edges over their adjusted capacity by 545 tracks, 367 of the tracks on M6, against 408 edges in release 1.4. Detailed routing and the ECO leave no violation other than the 528 markers between the notch pins and the notch that every run of the top shows.

Hand-off
--------

``make handoff`` in a second clean clone of ``4e9a2f3`` built the same final DEF files and wrote the views with the sums of ``doc/release.rst`` (Release 1.5). Its constraints read back within 1 ps at both levels::

    handoff: tile func setup at SS 227.37 ps, project constraints 227.37 ps, difference 0.00 ps, matches
    handoff: tile func hold at FF 9.29 ps, project constraints 10.21 ps, difference -0.92 ps, matches
    handoff: top func setup at SS 45.88 ps, project constraints 45.88 ps, difference -0.00 ps, matches
    handoff: top func hold at FF 10.21 ps, project constraints 10.21 ps, difference -0.00 ps, matches

The tile's hold at FF reads 0.92 ps harsher in the hand-off constraints, which count its budgets from the register nearest the mean, as in releases 1.2 to 1.4. The tile's views equal those of release 1.4 byte for byte.
