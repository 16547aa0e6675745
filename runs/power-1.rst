Power of release-1 by part: the memories count twice
====================================================

Sign-off of run ``release-1`` (commit ``230bff7``, ``runs/release-1.rst``) gave 1.641 mW for the tile and 86.482 mW for the top on the workload test, in the functional mode at TT. ``make power-breakdown`` (``scripts/power_breakdown.py``) splits each figure by part from sign-off's own instance table (``build/signoff/LEVEL/power/instances.tsv``, one row per leaf instance with its internal, switching and leakage power) and from ``report.json``. Hold buffers, clock tree buffers and repair buffers are told apart by the names that the layout flow gives them (``hold``, ``clkbuf_``, ``rebuffer`` and the like), registers and clock gates by their masters. The breakdown was read from the run's own build folder, and sign-off was not run again.

Tile
----

=========================  ==========  ==========  =========
Part                       Instances   mW          Share
=========================  ==========  ==========  =========
Registers                  5,631       0.722       44.0%
Clock tree buffers         279         0.664       40.5%
Clock gates                98          0.082       5.0%
Hold buffers               1,843       0.012       0.8%
Repair and port buffers    949         0.024       1.4%
Logic                      20,496      0.137       8.3%
Total                                  1.641
=========================  ==========  ==========  =========

The tile holds no memory, and its figure is exactly the sum of its instance table.

Top
---

===================================  ==========  ==========  =========
Part                                 Instances   mW          Share
===================================  ==========  ==========  =========
Tiles, at their own run's figure     8           13.128      15.2%
Memories, by their Liberty           12          30.154      34.9%
Memories, by the limits' estimate    12          30.000      34.7%
Registers                            7,011       8.689       10.0%
Clock tree buffers                   495         4.123       4.8%
Clock gates                          1           0.001       0.0%
Hold buffers                         4,861       0.076       0.1%
Repair and port buffers              6,926       0.203       0.2%
Logic                                16,793      0.108       0.1%
Total                                            86.482
===================================  ==========  ==========  =========

By memory, the Liberty gives 23.903 mW for the eight ``fakeram_256x64`` weight banks, 5.988 mW for the two ``fakeram_256x128`` input buffers and 0.262 mW for the two ``fakeram7_2048x39`` capture memories. The limits' estimates are 16, 6 and 8 mW for the same groups. The clock tree includes the 24 buffers that clock the memories ahead of the registers (0.276 mW).

What the figure includes
------------------------

The top's ``power_mw`` adds three things. The instance table holds every leaf instance of the top, the twelve memories included, at 43.354 mW. This is the sum of the report's internal, switching and leakage figures, so those three cover the table alone. The eight tiles stand in the table at zero (``instances.tsv`` lines 1670014 to 1670053) and are counted at the tile's own 1.641 mW each. The memories' ``macro_mw`` of the limits (``signoff/dpd_top.limits.toml`` line 87) is then added to each memory. The report's lines::

    report.json:53    "power_mw": 86.48200752730462,
    report.json:54    "internal_power_mw": 38.71973300840788,
    report.json:55    "switching_power_mw": 3.0068992254357076,
    report.json:56    "leakage_power_mw": 1.6274382827765599,
    report.json:60    "macro_power_mw": 73.28166495144659,
    report.json:1136  "each dpd_tile counts with the 1.641 mW of its own run",
    report.json:1137  "the power of fakeram7_2048x39, fakeram_256x128, fakeram_256x64 is only what Liberty
                       and power.macro_mw state, if anything, so power and IR drop are estimates"

``macro_power_mw`` is 30.154 + 13.128 + 30.000 = 73.282 mW, and ``power_mw`` is 43.354 + 13.128 + 30.000 = 86.482 mW, both to the last digit. Sign-off's help on its power settings states that ``macro_mw`` is added to each instance of the macro. The memories are therefore counted twice, once by their Liberty and once by the limits' estimate. The memory rows of the table, for example the first weight bank::

    instances.tsv:1688593  u_weight_fetch.g_bank[0].u_bank.u_ram  fakeram_256x64
                           internal 2.8587e-3 W  switching 4.8e-7 W  leakage 1.289e-4 W

The Liberty of each memory charges 1.345 pJ on each edge at its clock pin (``power/macro0.lib`` to ``macro2.lib``, line 103), which gives 2.86 mW a memory at 1.0625 GHz whether it is read or not. The capture memories, whose clock is gated while no capture is armed, give little more than their leakage. The remaining cell groups match sign-off's own: clock 4.124 mW, sequential 8.689 mW and combinational 0.387 mW (hold, repair and port buffers and logic).

===============================  ==============  ===========================  ===========================
Top, mW                          As signed off   Memories by Liberty alone    Memories by estimate alone
===============================  ==============  ===========================  ===========================
Own cells                        13.200          13.200                       13.200
Tiles                            13.128          13.128                       13.128
Memories                         60.154          30.154                       30.000
Total                            86.482          56.482                       56.328
===============================  ==============  ===========================  ===========================

The last two columns are sums of the parts above and not sign-off figures. Counted once, by either source, the top takes about 56.4 mW at the workload. The limits are locked and give ``macro_mw`` as the estimate for the drop analysis, so the signed-off figure stays as it is. The README and the integration notes quote 86.5 mW, which includes both counts. Sign-off computes the static drop at the same power, so the drop of ``release-1`` (1.26% on ``VDD``, worst at a weight bank, and 1.37% on ``VSS``) also carries the memories twice and is pessimistic there.

Unchecked
---------

The memories' power rests on their typical-only Liberty and on the limits' estimates, so every memory figure above is an estimate. The activity comes from a run without cell delays, so glitch power is left out at both levels. The split between hold, tree and repair buffers follows the flow's instance names. The table's 4,861 hold buffers agree with the final netlist of the top and with ``runs/hold-buffers-1.rst``.

``make power-breakdown-bad`` cuts the top's instance table at 50 MB, and the script refuses it::

    power breakdown: FAILED, .../bad/truncated/power/instances.tsv line 968988 can't be read: FILLER_367_5288

A table cut at the end of a line fails as well, because its sums then fall short of the report's internal, switching and leakage figures.
