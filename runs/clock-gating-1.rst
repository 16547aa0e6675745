Clock gating of the top and the tree round its gates
====================================================

In run ``release-2`` sign-off gave the top 86.2 mW at the workload, of which its own 7,011 registers drew 8.754 mW and their clock tree 3.769 mW, with one clock gate (0.001 mW) for the capture logic. A top register cost 1.25 uW against a tile register's 0.13 uW, because the tile's registers are gated. Commit ``5def2e3`` puts 104 more gates behind the ``clock_gate`` wrapper in front of the top's registers that hold in most cycles (Specification, Clock gating), and the flow builds the tree round them. This record gives the workload's activity, the trials of the tree and what each one changed. The figures of the candidate run for release 1.2 are in ``runs/release-3.rst``.

Activity of the workload
------------------------

``make workload-activity`` counts the cycles of the bench's ``workload`` run, the one whose activity gives sign-off's power, in which each memory is enabled and each gated group loads. The run has 68,672 ``clk`` cycles after the reset, of which its full-rate stream takes 3,294, and sign-off's power averages the whole run::

    Group        Instance or register                    After reset       %   Stream       %
    SRAM enable  u_weight_fetch.g_bank[0].u_bank                4197   6.11%     3201  97.18%
    SRAM enable  u_input_stage.u_buffer_low                     3640   5.30%     2800  85.00%
    SRAM enable  u_capture_unit.u_input_memory.u_sram              0   0.00%        0   0.00%
    FIFO load    u_output_stage.g_antenna[0].u_fifo              912   1.33%      701  21.28%
    table write  u_register_file.g_set[1]                          6   0.01%        0   0.00%
    take         u_input_stage.write_data                        520   0.76%      400  12.14%
    result load  u_output_stage.result_iq[0]                     520   0.76%      400  12.14%

Every bank and both input buffers are enabled alike. In the stream the banks are enabled in 97% of the cycles and the input buffers in 85%, so gates would save little there. Over the whole run they are enabled in 6.1% and 5.3% of the cycles, and their Liberty charges 1.345 pJ on every clock edge, so gates on them would have removed some 27 mW of the 30.2 mW that their Liberty gives. The plan keeps their clocks ungated and hung ahead of the registers' tree, and the finding stays open. Every gated group of the top loads in under 1.5% of the cycles of the run.

Trials of the tree
------------------

Each trial was a layout of the gated RTL in a build folder of its own, with ``signoff run --only`` of the top's power, slack and clocks in a folder of its own; none of them is a release figure. The tile's offset is the mean clock arrival of the tiles' registers less that of the top's own, timed flat by ``make clock-insertion``.

===========  ===================================================  =======  =========  =========  ========  ===============
Trial        Tree and repair                                      Hold     Setup SS   Hold FF    Power     Tiles SS / FF
                                                                  buffers                        mW        ps
===========  ===================================================  =======  =========  =========  ========  ===============
gating-a     tree spends skew on the data paths, tiles' clocks    3,828    +21.4 ps   +7.8 ps    80.147
             through one ``BUFx4``, ports repaired 20 ps beyond
gating-b     tree built for balance alone, otherwise as           2,733    +38.8 ps   +7.1 ps    80.025    +13.2 / -1.8
             gating-a
gating-e     as gating-b, tiles through a ``BUFx8``, ports        2,534    +33.6 ps   +9.3 ps    80.029    +4.6 / -5.0
             repaired 8 ps beyond, ECO hold margin 7 ps
gating-g     as gating-e, reset leaves clocked from their         2,499    +52.0 ps   +8.2 ps    80.132    +2.2 / -6.6
             registers' leaf
gating-g3    as gating-g, reset leaves placed at their            2,393    +71.5 ps   +7.3 ps    80.022    +4.6 / -5.1
             registers' centre
gating-g4    as gating-g3, ECO hold margin 8.5 ps                 2,514    +71.5 ps   +7.2 ps
gating-g5    as gating-g3, ECO hold margin 10 ps, ports           2,569    +71.5 ps   +8.8 ps
             repaired 4 ps beyond
===========  ===================================================  =======  =========  =========  ========  ===============

In release 1.1 the top had 2,595 hold buffers, +35.1 ps of setup at SS and +8.3 ps of hold at FF, and its tiles were clocked 11.7 ps (SS) and 10.3 ps (FF) before its own registers.

The timing-driven tree of gating-a clocked the register file's request and table registers up to 15 ps before the registers' mean at FF and the input stage up to 10 ps after it. The top's register arrivals spread over 21 ps between the 5th and the 95th percentile at FF, against 10 ps in ``release-2``. Hold repair then padded the input ports, which face the late input stage, with 2,266 buffers, and the paths between gated and ungated groups with 1,118. Two of those buffer chains sat on the worst setup path, from the sequencer's ``run_set`` through the table check's decision to ``u_input_stage.framing_errors[0]``: seven hold buffers there took 194 ps, for a slack of +21.4 ps. Building the tree for balance alone (gating-b) cut the buffers to 2,733 and raised setup to +38.8 ps.

The tree builder balances each tile's clock pin with the latest register of the tile's model, so the tiles' registers lag the top's by the gap between that register and their mean. One ``BUFx4`` in front of each tile's clock pin overshot at SS (+13.2 ps) and one ``BUFx8`` left the tiles about 5 ps off at both corners. A ``BUFx12`` gave +2.6 and -5.6 ps, a ``BUFx8`` placed at the tree's end of the wire +5.7 and -4.2 ps, and a ``BUFx6f`` -1.8 and -9.0 ps, all on flow layouts alone. A buffer adds about 2.7 times as much delay at SS as at FF, while the gap that it closes is nearly the same at both corners, so no single buffer brings the tiles within 5 ps at both. The target is missed by 0.1 ps and stands in ``signoff/pending``. With the tiles aligned, the flat reference of the port budgets arrives some 5 ps before the flow's at FF instead of 20 ps, so the routed database repairs the input ports 8 ps beyond the flow's reference instead of 20 (gating-e).

In gating-e the worst setup path moved to ``u_register_file.missing_results[15]`` (+33.6 ps), where four hold buffers served a short path from a reset leaf of the register file. Reset leaf registers drive up to 24 registers through their reset gates, and the tree clocked them where they had been placed, up to 50 ps before their registers at FF. Clocked from the tree net of most of their registers (gating-g), the 80 leaves needed no such buffers and setup rose to +52.0 ps, but a leaf left in place read 82.9 ps of clock slew at TT over its long clock wire. Placed at the centre of its registers as well (gating-g3), every clock pin met the limit and setup rose to +71.5 ps. Hold at FF read +7.3 ps there, on a scan path between two leaves of the input stage that the ECO stage had left at +7.5 ps. Repaired to 8.5 ps on the routed database (gating-g4), the worst hold path moved to ``u_input_stage.data_q[193]`` into the gated write data at +7.2 ps, 1.3 ps under the flow's own figure, so the release repairs hold to 10 ps. Since the flat reference now arrives only about 4.5 ps before the flow's, the input ports are repaired 4 ps beyond that margin instead of 8 (gating-g5), which kept the hold buffers under release 1.1's 2,595.

What was tried and dropped
--------------------------

* Early clock taps for the input ports' registers, with a lead of 4 ps at FF, climbed up to eight levels of the tree and left some registers 51 ps ahead of the mean at SS, over sign-off's port skew of 47 ps. Setup after ECO fell to +16.0 ps on the flow.
* Hanging each late gate one tree net higher, with a buffer of its own, moved the gated branches up to 70 ps off the mean, since each step up adds a long wire from the higher net.
* Sizing up the gates whose registers lagged the mean changed nothing: timing repair after placement had already made 80 of the 105 gates ``ICGx5`` or larger.
* A tree skew bound of 10 ps instead of 20 ps gave the same tree.

Power by unit
-------------

``make power-breakdown`` splits sign-off's power report by part and the registers and gates by unit. Before, from run ``release-2``, and after, from trial gating-e::

    Part                     release-2   gating-e
    registers                    8.754      3.612
    clock tree buffers           3.769      2.643
    clock gates                  0.001      0.080
    hold buffers                 0.056      0.052
    sign-off's power_mw         86.206     80.029

    Unit              Registers   mW before   mW after   Gates after
    u_output_stage        2,154       2.875      0.327            24
    u_register_file       1,527       2.044      0.127            67
    u_input_stage           863       1.178      0.841             2
    u_weight_fetch          638       0.876      0.873             0
    u_feeder                489       0.663      0.447             8
    u_sequencer             475       0.648      0.532             1
    u_capture_unit          566       0.275      0.274             3
    u_ring_node             274       0.162      0.160             0

The register counts of the units leave out the registers of their reset fan-out, which count under ``top level`` and the synchronizers. The tree's buffers serve several units and are given as one part.

Unchecked
---------

The trials were timed by sign-off's slack and clocks checks alone, not by a whole sign-off run, and their DRC, LVS, drop and gate-level simulations were not run. The memories' power and timing rest on their typical-only views.
