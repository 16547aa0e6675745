Release 1.4: the two RTL mends laid out, one make signoff from a clean clone
===========================================================================

Run ``release-8`` is ``make signoff RECORD=1 THREADS=4 CHECK_THREADS=12 SIGNOFF_TOP_JOBS=12`` in a clean clone of commit ``f8639f6``, with its build folder empty and the locked files beside the clone. It rebuilt both levels from synthesis to GDS with the RTL of commits ``fe7b39d`` and ``de2fe23`` (``runs/rtl-mend-1.rst``), ran a whole sign-off run on each with ``--record`` and then every own check on the final layouts. It took 5,911 s (1 hour 39 minutes) in all, 2,628 s of them for the own checks, and ``make signoff`` ended with exit code 0. Both levels signed off and every own check passed::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's lock check passed at both levels, crossings passed 6 of 6 items at the top, and the top's goals, a bounding box of at most 140,000 um2 and a power of at most 163.57 mW over the stream, passed with 162.92 mW. DRC of the top ran on 284 of the die's 1,419 windows, and of the tile on 36 of its 90.

The own checks, from the run's log::

    scan shift: passed, 2 chains
    scan shift: passed, 5 chains
    FOUR-STATE PASS
    flat timing: func setup at SS 42.0 ps, met
    flat timing: func hold at FF 10.2 ps, met
    flat timing: shift setup at SS 6063.9 ps, met
    flat timing: shift hold at FF 10.2 ps, met
    boundary timing: passed, func setup at SS
    boundary timing: passed, func hold at FF
    boundary timing: passed, shift setup at SS
    boundary timing: passed, shift hold at FF
    model check: passed, 20 groups within 3.0 ps or harsher on the model
    latency: passed, 8 runs
    fanout: passed, at most 28 loads against the limit of 32
    fanout: passed, at most 32 loads against the limit of 32
      ok    spread 36.1 ps (at most 50 ps)
    stage balance: passed
      ok    58632 clock pins, worst slew 66.1 ps at clkbuf_3_1__f_clk/A, 0 over 75 ps
    clock slew: passed
    10 passed, 0 failed
    == part own-checks passed in 2628 s

The clock-slew check passed in all twelve parts, the tile's six (worst 53.1 ps at SS) and the top's six (66.1 ps at SS, 63.6 and 63.5 ps at the other corners). The top's fanout reaches the limit of 32 loads at the capture memories' ``stage_select`` registers, whose RTL did not change.

CI (``.ci/run``) passed on a clean clone of ``f8639f6`` with an empty HOME in 928 s, seven parts.

The tile is that of releases 1.1 to 1.3: its final DEF has the MD5 sum ``df6153df…``. The top's final DEF (``a06c6652…``) equals that of the hand-off clone below. The picture in ``doc/`` was drawn from it. At commit ``8cf1fd8``, which differs from the run's commit only in documents and records, ``make final-tile final-top`` in the run's build folder found every stage's content stamp equal to the run's and rebuilt nothing.

The run before it
-----------------

Run ``release-7``, the same command at commit ``158f59e``, built the same tile and signed it off, but sign-off's crossing check failed at the top::

    FAIL  crossings    5 of 6 items passed, 66 s
            fail synchroniser/u_ring_node.request_toggle: u_ring_node.u_compute.compute_reset_flag to u_ring_node.u_acknowledge_sync.u_flag_sync.first_stage: stage 1 of 2 (u_ring_node.u_acknowledge_sync.u_flag_sync.first_stage) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], u_ring_node.u_acknowledge_sync.u_flag_sync.q

Chain 4, the ``ring_clk`` chain that starts at ``scan_in[4]``, ended on the first stage of the flag synchronizer. The stitch kept first stages off a chain's end only for the chains behind a tile, and the ring node's new reset register changed the order of chain 4. Commit ``f8639f6`` applies the rule to every chain, and the run was stopped during the top's sign-off. Sign-off's slack, routing and electrical checks, run alone on the same top layout built in a trial folder, had passed with setup at SS +54.6 ps and hold at FF +14.0 ps. Its top cannot be compared with this one, because chain 4's new order changes the layout from placement on.

The ECO's reroute of the nets at a remaining violation (commit ``f167caa``) found nothing to do in either run. It was written after a trial layout of the reset change ended its ECO with a short on M6 over the east input buffer, which two rounds of rerouting cleared there.

Before and after
----------------

Release 1.3 is run ``release-6``. Power is sign-off's, split by ``make power-record``, the hold cells are counted by ``make hold-buffers-top`` and the tiles' offsets are the mean clock arrivals that ``make clock-insertion`` times flat.

=======================================  ========================  ========================  ================
Figure                                   Release 1.3               Release 1.4               Target
                                         ``release-6``             ``release-8``
=======================================  ========================  ========================  ================
Setup at SS, tile and top                +227.0, +47.9 ps          +227.0, +52.7 ps          top +35.1 ps
Hold at FF, tile and top                 +10.0, +11.9 ps           +10.0, +14.5 ps           +8 ps
Flat func setup at SS, hold at FF        +41.4, +10.2 ps           +42.0, +10.2 ps           +17.9, +8 ps
Tile, over the stream                    11.405 mW                 11.407 mW
Top, sign-off's figure, stream           162.920 mW                162.920 mW                at most 163.57 mW
Top, memories counted once, stream       132.920 mW                132.920 mW
Top registers                            5.205 mW (7,012)          5.184 mW (7,014)
Top clock tree buffers                   2.956 mW (483)            2.954 mW (486)
Top hold cells                           0.177 mW (2,583)          0.163 mW (2,157)
Drop, top VDD and VSS, stream            0.829%, 0.874%            0.829%, 0.835%            2%
Drop, tile VDD and VSS, stream           0.325%, 0.368%            0.325%, 0.368%            1%
Hold cells in the top                    2,583                     2,157                     aim 2,400
behind input ports                       561                       558
at the top's scan inputs                 640                       675
between registers                        1,193                     710
at memory inputs                         108                       73
at output ports                          16                        89
Cells at synthesis, top                  22,198                    22,094                    aim 18,500
Cells after layout, top                  33,010                    32,559
SLVT and RVT share of the top's cells    2.9%, 7.6%                4.9%, 6.5%                SLVT 25%
Tiles' registers against the top's,      +9.3, +2.1 ps             -4.0, -5.7 ps             within 5 ps
SS and FF
Global routing, overflowed gcell edges   843                       408
=======================================  ========================  ========================  ================

The new registers are the ring node's reset register and the sequencer's hold flag. The hold cells fell by 426: 483 fewer between registers and 73 more at the output ports. The layout differs from placement on, and the cause of the fall was not traced further. The drop of the top's ``VSS`` peaks at a buffer of the sample inputs at the south edge (``input8990``) and that of ``VDD`` at the weight bank ``g_bank[1]``, as in release 1.3.

What did not improve
--------------------

* The tiles' registers now arrive 5.7 ps before the top's own at FF, against the target of 5 ps, and 4.0 ps before at SS. The row stays in ``signoff/pending`` with the new figures.
* The synthesis cell aims of release 1.1 stay missed (tile 24,130, top 22,094).
* The top's scan inputs hold 675 hold cells against 640, and the output ports 89 against 16.
* The whole-run window was not run on the release 1.4 layouts, since the locked limits take the stream.


Hand-off
--------

``make handoff`` in a second clean clone of ``f8639f6`` built the same final DEF files and wrote the views with the sums of ``doc/release.rst`` (Release 1.4). Its constraints read back within 1 ps at both levels::

    handoff: tile-func-SS        227.370 ps, project constraints    227.370 ps
    handoff: tile-func-FF          9.290 ps, project constraints     10.214 ps
    handoff: top-func-SS          41.994 ps, project constraints     41.994 ps
    handoff: top-func-FF          10.214 ps, project constraints     10.214 ps

The tile's hold at FF reads 0.92 ps harsher in the hand-off constraints, which count its budgets from the register nearest the mean, as in releases 1.2 and 1.3.
