Own checks: first run on the placed levels and the routed tile
==============================================================

Run ``own-checks-1`` ran ``make own-checks`` at commit a359058 on the layouts then in the build folder: the
placed tile and top (``dpl``), whose parasitics were estimated from the placement and whose clocks were
ideal. The tile-level checks were repeated on the routed tile with ``TILE_LAYOUT=final``, and
``make own-checks-bad`` showed every check failing on its broken input (8 passed, 0 failed). The whole run took
7 minutes on 2 threads, 6 of them in flat timing.

=======================  ==================================================  ====================================
Check                    Placed tile and top                                 Routed tile
=======================  ==================================================  ====================================
``scan-shift``           tile 2,816 + 2,815 flops, top 13,044 + 13,040 +     2,816 + 2,815 flops, all 5,631,
                         13,044 + 13,038 + 176, all 52,342, passed           passed
``four-state``           RTL, no unknown control output, 12 of 12 groups     (RTL only)
                         out, 3 of 3 requests answered, passed
``flat-timing``          func setup +29.6 ps, shift setup +6,169.5 ps,       func setup +29.6 ps, hold -14.8 ps
                         hold -14.8 ps in both modes, failed                 under the placed top, failed
``latency``              94 cycles in 7 runs, ``test=resets`` printed no     (RTL only)
                         figure, failed
``fanout``               tile 28 loads, top 31 loads, passed                 28 loads, passed
``stage-balance``        spread 140.0 ps, failed                             spread 147.8 ps, failed
``utilization-outline``  tile aspect 1.063, failed; top met every item       tile aspect 1.063, failed
``clock-slew``           no limit is set                                     no limit is set
=======================  ==================================================  ====================================

Flat timing
-----------

Setup is met in both modes. The worst functional path is the top's own, into the register file::

    u_register_file.check_valid$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  884.25  854.66   29.59 (MET)

Hold at FF misses on the SRAM inputs in both modes, 48 of the worst 50 endpoints at the weight banks::

    u_weight_fetch.g_bank[4].u_bank.u_ram/addr_in[2] (fakeram_256x64)   58.00   43.21  -14.79 (VIOLATED)

The fakeram inputs need about 50 ps of hold, and the placed top has no clock tree and no hold repair yet,
which its clock tree stage brings. No path inside a tile is among the worst 50. The run has to be repeated on
the final top with extracted parasitics and propagated clocks.

Stage balance
-------------

The output shift stage is about 130 ps lighter than the others on both the placed and the routed tile.

============  ===================  ===================
Stage         Placed tile (ps)     Routed tile (ps)
============  ===================  ===================
Operand       252.4                251.0
Term          259.1                236.8
Accumulate    266.1                254.9
Output shift  392.4                384.7
Window write  292.3                269.8
Spread        140.0                147.8
============  ===================  ===================

The tile meets its clock with about 240 ps to spare, so the balance has to come from the cut of the lane
(moving work into the output shift stage, or out of the other four) and not from timing repair.

Other misses
------------

The latency run ``test=resets`` stops on its 400 us watchdog before it prints its figure, in the simulator
and in sign-off's bench alike, so the latency check counts it as a run without a figure. The other seven runs
give 94 cycles.

The floorplan check holds the tile's core to an aspect of 1.00 within 0.05. The floorplan takes the core
height nearest the square whose die stacks on the top's 10.8 um step, which gives 1.063.

Unchecked
---------

Flat timing, fanout and scan shift of the top ran on the placed top only. Clock-path slew was not measured,
since no constraint file sets a limit.
