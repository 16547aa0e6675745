Power and drop over the stream on the release 1.2 layouts
=========================================================

Sign-off's power and static drop used to average the whole workload run, 68,672 ``clk`` cycles after the reset, of which the full-rate stream takes 3,294. The rest is configuration and weight loading over the ring, so the figures of releases 1.0 to 1.2 are close to idle figures. The locked limits now take both over the stream alone, from the bench's ``workload_start_ns`` to its ``workload_end_ns`` (``[power]`` in ``signoff/dpd_tile.limits.toml`` and ``signoff/dpd_top.limits.toml``). This record measures the release 1.2 layouts in that window before any change, beside the whole-run figures of run ``release-5``.

Runs
----

The layouts are those of run ``release-5`` (commit ``965a98d``), which ``make final-tile final-top`` rebuilds unchanged at commit ``12a3bea``, since the commits between them change only documents, records and the limits. At ``12a3bea``, in a build folder holding those layouts:

* ``tile-full``: ``signoff run signoff/dpd_tile.toml -j 4 --out build/signoff/tile-full``, a whole tile run (1,338 s). It passed every check but ``record``, which failed on ``power_mw`` 11.405 against the 1.6542 of ``runs/signoff.csv``.
* ``top-stream``: ``signoff run signoff/dpd_top.toml --only power,ir -j 4 --out build/signoff/top-stream`` (535 s). Sign-off noted that each ``dpd_tile`` counts with the 11.41 mW of its own run ``tile-full``, as in a whole run.
* ``tile-full-r5`` and ``top-full-r5``: the whole runs of ``release-5``, read as they were.

``make power-record`` (``scripts/power_record.py``, with ``scripts/drop_summary.py`` and ``scripts/power_breakdown.py``) printed the tables below from those four folders. Its checks failed once each on their broken inputs (``make power-record-bad``, ``make drop-summary-bad``, ``make power-breakdown-bad``, ``make workload-activity-bad``).

Tables
------

.. The power tables below are written by make power-record.

Power, drop and memory enables as ``scripts/power_record.py`` (``make power-record``) read them from sign-off's reports, instance tables and drop files of runs ``top-stream`` and ``top-full-r5``. The stream is run ``top-stream``, 3,099 ns from ``workload_start_ns`` 51009 to ``workload_end_ns`` 54108 (3,294 ``clk`` cycles). The whole run is run ``top-full-r5``, 64,665 ns (68,672 ``clk`` cycles after the reset).

========  ===================================  =========  =========  ============
Level     Part                                 Instances  Stream mW  Whole run mW
========  ===================================  =========  =========  ============
dpd_tile  registers                            5,631      6.343      0.728
dpd_tile  clock tree buffers                   238        2.378      0.662
dpd_tile  clock gates                          98         0.151      0.092
dpd_tile  hold buffers                         1,751      0.162      0.012
dpd_tile  repair and port buffers              1,017      0.270      0.027
dpd_tile  logic                                18,390     2.102      0.133
dpd_tile  sign-off's power_mw                             11.405     1.654
dpd_top   dpd_tile, own run                    8          91.240     13.233
dpd_top   fakeram7_2048x39, Liberty            2          0.258      0.262
dpd_top   fakeram_256x128, Liberty             2          6.142      5.986
dpd_top   fakeram_256x64, Liberty              8          23.969     23.904
dpd_top   fakeram7_2048x39, limits' estimate   2          8.000      8.000
dpd_top   fakeram_256x128, limits' estimate    2          6.000      6.000
dpd_top   fakeram_256x64, limits' estimate     8          16.000     16.000
dpd_top   registers                            7,012      5.201      3.613
dpd_top   clock tree buffers                   483        2.960      2.767
dpd_top   clock gates                          105        0.122      0.080
dpd_top   hold buffers                         3,910      0.833      0.060
dpd_top   repair and port buffers              7,659      2.191      0.182
dpd_top   logic                                15,231     0.651      0.078
dpd_top   sign-off's power_mw                             163.567    80.166
dpd_top   counted once, without the estimates             133.567    50.166
========  ===================================  =========  =========  ============

======================  =========  =========  ============  =====  =========  ============
Unit of ``dpd_top``     Registers  Stream mW  Whole run mW  Gates  Stream mW  Whole run mW
======================  =========  =========  ============  =====  =========  ============
u_input_stage           863        1.326      0.841         2      0.003      0.002
u_weight_fetch          638        1.224      0.873         0      0.000      0.000
u_output_stage          2,155      0.996      0.325         24     0.061      0.021
u_sequencer             475        0.573      0.533         1      0.001      0.001
u_feeder                489        0.489      0.448         8      0.007      0.005
u_capture_unit          566        0.277      0.274         3      0.002      0.002
u_ring_node             274        0.160      0.160         0      0.000      0.000
u_register_file         1,527      0.126      0.127         67     0.049      0.049
top level               17         0.023      0.023         0      0.000      0.000
u_reset_sync_compute    2          0.003      0.003         0      0.000      0.000
u_reset_fanout_ring     2          0.003      0.003         0      0.000      0.000
u_reset_fanout_capture  2          0.003      0.003         0      0.000      0.000
u_reset_sync_ring       2          0.000      0.000         0      0.000      0.000
======================  =========  =========  ============  =====  =========  ============

========  ====  =========  ========  ============================================================  ============  ===========  ============================================================
Level     Rail  Stream mV  Stream %  Stream peak                                                   Whole run mV  Whole run %  Whole run peak
========  ====  =========  ========  ============================================================  ============  ===========  ============================================================
dpd_tile  VDD   2.27       0.325     clkbuf_leaf_46_clk, M1 (91.152, 33.210)                       1.58          0.226        clkbuf_leaf_46_clk, M1 (91.152, 33.210)
dpd_tile  VSS   2.57       0.368     input1309, M1 (91.773, 58.320)                                1.53          0.218        PHY_EDGE_ROW_211_Right_211, M1 (91.962, 58.320)
dpd_top   VDD   5.81       0.829     u_weight_fetch.g_bank[1].u_bank.u_ram, M1 (144.296, 282.528)  5.72          0.817        u_weight_fetch.g_bank[1].u_bank.u_ram, M1 (144.296, 282.528)
dpd_top   VSS   7.46       1.066     input8844, M1 (115.317, 2.700)                                4.82          0.688        u_weight_fetch.g_bank[0].u_bank.u_ram, M1 (144.296, 184.944)
========  ====  =========  ========  ============================================================  ============  ===========  ============================================================

=====================================  ================  ==============  =====  ==========  =================  ====  ==========
Memory                                 Master            Stream enabled  %      Liberty mW  Whole run enabled  %     Liberty mW
=====================================  ================  ==============  =====  ==========  =================  ====  ==========
u_weight_fetch.g_bank[0].u_bank        fakeram_256x64    3,201           97.18  2.999       4,197              6.11  2.988
u_weight_fetch.g_bank[1].u_bank        fakeram_256x64    3,200           97.15  2.994       4,197              6.11  2.988
u_weight_fetch.g_bank[2].u_bank        fakeram_256x64    3,200           97.15  2.994       4,197              6.11  2.988
u_weight_fetch.g_bank[3].u_bank        fakeram_256x64    3,200           97.15  2.998       4,197              6.11  2.988
u_weight_fetch.g_bank[4].u_bank        fakeram_256x64    3,200           97.15  2.994       4,197              6.11  2.988
u_weight_fetch.g_bank[5].u_bank        fakeram_256x64    3,200           97.15  2.996       4,197              6.11  2.988
u_weight_fetch.g_bank[6].u_bank        fakeram_256x64    3,200           97.15  2.997       4,197              6.11  2.988
u_weight_fetch.g_bank[7].u_bank        fakeram_256x64    3,200           97.15  2.997       4,197              6.11  2.988
u_input_stage.u_buffer_low             fakeram_256x128   2,800           85.00  3.078       3,640              5.30  2.993
u_input_stage.u_buffer_high            fakeram_256x128   2,800           85.00  3.064       3,640              5.30  2.993
u_capture_unit.u_input_memory.u_sram   fakeram7_2048x39  0               0.00   0.129       0                  0.00  0.131
u_capture_unit.u_output_memory.u_sram  fakeram7_2048x39  0               0.00   0.129       0                  0.00  0.131
=====================================  ================  ==============  =====  ==========  =================  ====  ==========

.. End of the power tables written by make power-record.

.. The feed table below is written by make power-record.

Current at the feeds as ``scripts/power_record.py`` (``make power-record``) read them from sign-off's reports, instance tables and drop files of runs ``top-stream`` and ``top-full-r5``. Each figure is in mA and sums the points of one bump of the top or of one pin strap of the tile:

========  ====  =========  =============  =====  ======  ========================  ======  ================  =====  =====  =========================  ======
Level     Rail  Feeds      Stream min mA  Mean   Max     Max at                    Total   Whole run min mA  Mean   Max    Max at                     Total
========  ====  =========  =============  =====  ======  ========================  ======  ================  =====  =====  =========================  ======
dpd_tile  VDD   16 straps  0.393          1.018  1.251   M6 strap y 55.977         16.29   0.026             0.148  0.241  M6 strap y 39.777          2.36
dpd_tile  VSS   17 straps  0.351          0.958  1.241   M6 strap y 55.593         16.29   0.023             0.139  0.244  M6 strap y 39.393          2.36
dpd_top   VDD   65 bumps   0.556          3.595  8.283   bump r2 c8 (256.1, 72.5)  233.67  0.083             1.762  7.615  bump r1 c3 (106.1, 42.5)   114.52
dpd_top   VSS   64 bumps   1.078          3.651  10.198  bump r1 c4 (136.1, 42.5)  233.67  0.173             1.789  8.675  bump r3 c4 (136.1, 102.5)  114.52
========  ====  =========  =============  =====  ======  ========================  ======  ================  =====  =====  =========================  ======

.. End of the feed table written by make power-record.

Findings
--------

* Over the stream the tile draws 11.405 mW, 6.9 times its whole-run 1.654 mW. Sign-off's own split gives 6.34 mW to sequential cells, 2.53 mW to the clock network and 2.53 mW to combinational cells. The tile's logic cells draw 2.10 mW against 0.13 mW.
* The top draws 163.57 mW as sign-off counts it, with the eight tiles at 91.24 mW and the memories twice, once by their Liberty (30.37 mW) and once by the limits' estimates (30 mW). Counted once the top draws 133.57 mW. The goal of ``signoff/dpd_top.toml`` is now at most 163.57 mW over the stream, in place of 81.0 mW over the whole run.
* The memories' Liberty gives nearly the same power in both windows, 2.99 mW a weight bank at 97% and at 6% enabled cycles, because the views charge their clock energy at every edge. The capture memories are never enabled in the workload run.
* The top's registers draw 5.20 mW against 3.61 mW, and its hold buffers 0.83 mW against 0.06 mW, since their data paths switch in the stream.
* The drop stays inside each level's share at the stream: the tile reads 0.325% on ``VDD`` and 0.368% on ``VSS`` (share 1%), and the top 0.829% and 1.066% (share 2%). The grid therefore stays as built, and no change to the grid plan was made. The top's ``VDD`` peak stays at the weight bank ``g_bank[1]``. Its ``VSS`` peak moves from the weight bank ``g_bank[0]`` to the port buffer ``input8844`` at the south edge, among the buffers of the sample inputs, which switch in every cycle of the stream. The tile's peaks lie at its east edge in both windows.
* The feeds carry 233.7 mA on each rail of the top over the stream against 114.5 mA over the whole run. The most loaded bump carries 8.3 mA on ``VDD`` and 10.2 mA on ``VSS``. In the tile the most loaded M6 strap carries 1.25 mA.

What was not run
----------------

The top was not run whole in the new window on these layouts, so its other checks were not repeated there. The memories' power rests on typical-only views and the limits' estimates, so the top's power and drop are estimates.
