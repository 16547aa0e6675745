Hold at FF of the top and its hold cells
========================================

In run ``release-5`` (release 1.2) sign-off read hold at FF of the top at +6.9 ps, against the project's target of +8 ps, while the flow's own extraction of the same layout read +10.9 ps and flat timing +10.2 ps. The layout also held 3,910 hold buffers, against the target of 2,595 of release 1.2 and the aim of 2,400 of release 1.1. This record gives the cause of the hold gap, the trials of the hold margin and of the cells that hold repair may use, and the flow that the next release run takes.

Extraction against extraction
-----------------------------

The release-5 layout was timed in OpenROAD's timer with sign-off's constraints (``timing/func/FF/effective.sdc`` of the run), sign-off's Liberty list and the tile's FF view, once with the flow's SPEF (``dpd_top_ff.spef``) and once with sign-off's (``parasitics/FF.spef``). The timer then gives sign-off's own slack on the worst path (+6.87 ps), so the gap lies in the extraction and not in the timer. Over the worst hundred hold endpoints by sign-off's slack (+6.9 to +14.6 ps):

========================================  ===========
Sign-off minus flow, hold slack           ps
========================================  ===========
worst endpoint (``write_data[225]``)      -4.07
second worst difference                   -0.93
median                                    -0.26
mean                                      -0.35
best                                      0.00
========================================  ===========

The worst path runs from ``u_input_stage.data_q[225]`` to ``u_input_stage.write_data[225]``, whose clock comes through the write gate ``g_write[1]``. Stage by stage, the two readings differ on the capture side alone::

    stage                              flow     sign-off
    wire to clkbuf_leaf_14_clk/A       8.06     10.71 ps   (slew 27.7 / 34.7 ps)
    clkbuf_leaf_14_clk (BUFx4)         26.28    27.29 ps
    clock reconvergence pessimism     -17.79   -18.31 ps

The net ``clknet_7_4__f_clk`` runs 140 um north on M7 over ``g_tile[7]`` and ``g_tile[3]`` to that buffer. Both extractions give it the same resistance (2,185 and 2,196 ohm) and ground capacitance (12.4 and 12.6 fF), but sign-off's gives it 7.5 fF of coupling against the flow's 5.3 fF, spread over the same neighbours (1.49 against 1.23 fF to the largest). Over all nets sign-off's capacitance is lower (median ratio 0.87), so the gap shows only where a capture clock has a long M7 wire that its launch clock lacks. The router's extraction options (coupling reach, context depth, coupling threshold, resistor merging) gave the same SPEF, so the flow cannot read these couplings itself. The ECO's hold margin is therefore set from the difference: +8 ps plus the worst 4.1 ps gives 12.1 ps, and the margin is 13 ps.

Trials
------

Each trial rebuilt the top from synthesis on the tile of run ``release-5``, on the flow of commit ``12a3bea`` (hold-a to hold-c) or ``ad40c3d`` (hold-d to hold-g, which also merges the RVT cells' layouts into the GDS) with the change in the table. The netlist is that of release 1.2 in every trial. Setup and hold are sign-off's ``--only slack`` figures. Hold cells are counted by ``make hold-buffers-top``.

=========  ==================================================  ==========  =======  =======  ========  ========
Trial      Change                                              Hold cells  Behind   Scan     Setup SS  Hold FF
                                                                           ports    inputs
=========  ==================================================  ==========  =======  =======  ========  ========
release-5  flow of release 1.2 (margin 10 ps)                  3,910       1,523    466      +51.0 ps  +6.9 ps
hold-b     margin 13 ps                                        4,555       1,556    839      --        --
hold-a     margin 13 ps, RVT ``BUFx2`` and ``BUFx4``           4,132       1,496    774      +55.9 ps  +11.7 ps
hold-c     as hold-a, with RVT ``HB1xp67`` to ``HB4xp67``      3,470       803      790      +51.4 ps  +14.0 ps
hold-d     RVT ``HB2xp67`` to ``HB4xp67`` only                 2,826       728      710      +51.7 ps  +11.5 ps
hold-e     RVT ``HB4xp67`` only                                3,788       1,003    724      --        --
hold-f     ``HB3xp67`` and ``HB4xp67``, other buffers barred   2,616       705      663      +45.8 ps  +14.4 ps
hold-g     ``HB4xp67`` alone, other buffers barred             2,583       561      640      +47.9 ps  +11.9 ps
=========  ==================================================  ==========  =======  =======  ========  ========

In hold-a the repair took ``BUFx2_ASAP7_75t_R`` for 3,407 cells and ``BUFx4_ASAP7_75t_R`` for 719. In hold-c it took ``HB1xp67`` for 2,792, ``HB2xp67`` for 336, ``HB3xp67`` for 248 and ``HB4xp67`` for 39. In hold-d it took ``HB2xp67`` for 2,446, and in hold-e, with the LVT buffers still free, ``BUFx2_ASAP7_75t_L`` for 2,724 and ``HB4xp67`` for 407 alone. The repair therefore pads with the smallest cell that it may use, and takes a larger one only where a path needs more than the smallest gives. With the LVT and SLVT buffers barred while it runs, hold-g took ``HB4xp67`` (about 34 ps at FF, against 11.6 ps for ``HB1xp67``) for 2,516 cells. 67 of the cells named as hold buffers in hold-g are LVT buffers (10 after the tree stage, 56 more after the ECO), which a repair step sized them to. Which step that was has not been traced. Behind input ports, whose paths need the most delay each, hold-g needs 561 cells against 1,523 in release-5.

Sign-off's routing and electrical checks passed on hold-c and hold-g, and its power over the stream (each tile at the 11.41 mW of its own run) gave 162.99 mW for hold-c and 162.92 mW for hold-g, against 163.57 mW for release-5. Sign-off did not read hold-b and hold-e. Their flow figures after the ECO were +38.0 and +41.1 ps setup, +12.5 and +12.7 ps hold.

The flow of the next release takes hold-g: the ECO's margin of 13 ps, ``HB4xp67_ASAP7_75t_R`` alone in each hold repair of the top with the LVT and SLVT buffers barred (``flow/top/config.tcl``, ``hold_cells`` and ``hold_barred_cells``), the RVT cells' layouts in the GDS merge, and RVT fillers beside them. A rebuild of that flow from the committed files gave the final DEF of hold-g byte for byte.

What stays open
---------------

* Hold cells: 2,583 in hold-g meet the release 1.2 target of 2,595 by 12 cells and miss the release 1.1 aim of 2,400. Of them 1,520 come from the routed database's repair, which pads every end under the margin, and 640 stand at the top's scan inputs.
* The flow's extraction still reads long M7 couplings low. The margin covers the gap measured on one layout, and a layout whose worst path has a longer M7 capture wire can need more.
