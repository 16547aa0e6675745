Own sign-off checks
===================

The sign-off command judges each level on its own: function, equivalence, timing, layout and the decks.
A few things that the design must meet lie outside what it measures. It traces no scan chain, times no path
across the tile boundary, and has no figure for the lane stage balance, the fanout limit or the L-shaped
outline. The checks below cover those. Each is a make target that prints its items as it runs and exits
non-zero on a miss.

Running the checks
------------------

``make own-checks`` runs every check at both levels, one after another, and lists those that failed. By
default the checks read the placed layouts (the ``dpl`` stage). Once a level is routed, you point them at its
final layout with ``CHECK_LAYOUT=final``, or at one level alone with ``TILE_LAYOUT=final`` or
``TOP_LAYOUT=final``. A placed layout has no extraction, so its parasitics are estimated from the placement
and its clocks are ideal. Timing figures of a placed layout are therefore estimates.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each level
and then runs these checks on the final layouts. The latency check then reads the bench logs of the top's
sign-off run instead of running the bench again.

Every check has a ``-bad`` target that runs it on a deliberately broken input. It succeeds only when the
check fails with its own verdict, so a crash does not count. ``make own-checks-bad`` runs them all. The
broken inputs are described in ``tests/cases/checks/README.rst``. Outputs go to ``build/checks``.

Checks
------

=======================  ===================================================  ==========================  ================================
Target                   What it checks                                       Input                       Broken input (``-bad``)
=======================  ===================================================  ==========================  ================================
``scan-shift``           A random pattern is shifted through every chain,     Netlist of the tile, and    The tile with one flop taken off
                         2 in the tile and 5 in the top through its tiles.    of the top with the tile's  its chain, and with a chain cut
                         Each chain's length is the delay at which the        netlist. Kit cells come
                         pattern reaches ``scan_out``. Every bit must arrive  from their Liberty
                         after the flush, and the chains together must hold   functions
                         every scan flop of the netlist.
``four-state``           The top RTL starts from unknown registers with       Top RTL, SRAM and clock     The compute reset left out
                         ``rst_n`` low for 48 ``clk`` cycles and              gate models
                         ``ring_rst_n`` low for 4 ``ring_clk`` cycles, then
                         takes 12 sample groups and 4 ring packets.
                         ``out_valid``, ``ring_out_valid`` and the tiles'
                         ``rs_valid`` must be known in every cycle after
                         their reset, every group must come out and every
                         request must be answered.
``flat-timing``          The top's netlist is linked over the tile's, and     Netlists and parasitics     450 ps more setup uncertainty
                         each tile copy reads the tile's parasitics under     of both levels              on ``clk``
                         its own instance path. Setup is timed at SS and
                         hold at FF, in ``func`` and in ``shift``, with the
                         top's constraints. No slack may be negative.
``latency``              Every bench run prints exactly one latency figure.   Bench logs of a sign-off    A run at 97 cycles and runs
                         Each must equal L (94 cycles), and the largest must  run (``LATENCY_LOGS``), or  without their figure
                         be at most 96 cycles.                                a bench run in the
                                                                              simulator
``fanout``               No register on ``clk`` drives more than 32 loads,    Netlists of both levels     A register with 33 loads behind
                         counted through buffers and inverters. At the top                                a buffer and an inverter
                         the count continues into the tiles.
``stage-balance``        The worst setup slacks of the five lane stages at    Tile netlist and            The accumulate stage 200 ps
                         SS lie within 50 ps of one another.                  parasitics                  shorter
``utilization-outline``  The floorplan check of both levels: utilization on   Layout DEF of both levels   The top's die drawn as its
                         the real outline (the tile's core, the top's L),                                 bounding box, and one tile
                         the 1.3 to 1 outline and its notch, channels                                     turned away from the spine
                         between tiles, tiles facing the spine or the east
                         channel, pin sides, layers, chains and at most 25%
                         SLVT cells at each level.
``clock-slew``           Where a mode's constraints limit clock-path slew     Netlists, parasitics and    A clock-path limit of 1 ps on
                         (``set_max_transition -clock_path``), the slew at    constraints                 the tile
                         every pin that carries a clock, at SS, TT and FF,
                         is held to it. Without such a limit the target
                         says that none is set.
=======================  ===================================================  ==========================  ================================

Testbench and reference model
-----------------------------

The sign-off command runs the top-level testbench on the RTL and on the netlists, and draws its mutants
against it. The bench drives ``dpd_top`` at its ports only and checks every output sample against a
scoreboard written from Interface. Its runs are listed below, and the Top-level testbench guide gives what
each covers, how the scoreboard predicts outputs (section Checking) and which mutants survive (section
Surviving mutants). The Reference model guide describes the model and its vector cases. ``make bench`` runs
every run in the simulator, and ``make model-check`` runs the model's self-checks and replays the committed
vectors.

============  =====================================================================================
Run           Main content
============  =====================================================================================
``workload``  full-rate stream for throughput and power, weight posts during the stream
``linerate``  bursts at the line rate, a lone sample, a set loaded during traffic
``vectors``   the model's cases ``biased``, ``corners``, ``history`` and ``carried``, line by line
``sets``      set selection, refusals, table limits and switches in mid-traffic
``capture``   capture, readout, ECC injection and counters
``errors``    framing errors, overruns and their counters
``resets``    each reset alone and together, in mid-traffic and in every cycle of an access, and
              window entries 12 to 15 read before each block writes them, across blocks of one to
              four groups, a set switch and a compute reset in mid-traffic
``ring``      packets, refusals, forwarding under load
============  =====================================================================================

Window entries 12 to 15 keep their value from block to block (Output function in Interface), so a wrong
reset of them shows only in a program that reads them before a block writes them. The ``resets`` run and the
``carried`` case hold such programs, and ``+keep_carried``, which keeps the entries over a compute reset in the
scoreboard, makes ``resets`` fail.

Port traces against a release
-----------------------------

A change that must leave the outputs of ``dpd_top`` as they were, such as a new clock gate, is checked with
``make trace-compare``. It runs every bench run on the current RTL and on the RTL of ``REFERENCE_COMMIT``
(release 1.3, ``b954870``, by default) with the same bench and seed, four runs at a time. The monitor
``tb/trace/dpd_top_trace.sv`` is bound into ``dpd_top`` and records every output port at each ``clk`` edge and
the ring outputs at each ``ring_clk`` edge, from time zero. Each run must end with its bench verdict and a
complete trace, and the reference run must pass. The compare fails when the traces of a run differ in any
cycle, and when a run crashes, times out (300 s, or the bench's watchdog) or leaves a trace missing, cut off or
empty. The traces and logs are kept in ``build/trace/compare``.

``make trace-compare-bad`` runs the same compare on a copy of the current RTL in which ``out_valid[0]`` passes
through one more register, against the RTL of the checked-out commit, so that the delay alone can make a
difference. It succeeds only when the compare reports that traces differ.

Clock gates of the top
----------------------

A register behind one of the top's clock gates keeps its own load condition, so a gate may stop the clock only
in cycles in which its registers would hold. ``make gate-check`` tests this rule on every bench run. Each run
is simulated twice, on the RTL as it is and on a copy in which every ``clock_gate`` instance outside the tile's
files is replaced by ``tb/gate/clock_gate_open.sv``, which passes ``clk`` straight through. Both builds use the
same tile. The monitor ``tb/gate/dpd_top_state_dump.sv`` dumps every signal of ``dpd_top`` itself and of its
units outside the tiles, memory words included: the reset synchronizers and fanouts, the input stage, feeder,
sequencer, weight fetch, output stage, register file, ring node and capture unit. The values that both builds
hold just before each ``clk`` edge are compared from the first edge on, and an unknown value must be unknown in
both. The check fails on any difference, and when a gate of the top is left in the open build, a signal other
than the cell inside a gate is found in one build only, a run crashes or times out, or a dump is missing, empty
or shorter than its run. For each run you get the first differing signal with its edge and both values. Every
differing signal is listed in ``build/gate/check/differences``, and the dumps of runs that differ are kept.

Two kinds of gate stay shut in both builds, because their registers load on every edge that the gate passes and the gate itself is their load condition: the capture logic's gate (``u_capture_unit.u_clock_gate``) and the output stage's result gates (``u_result_gate``). The check cannot see a fault in their enables; only the bench's checks of the outputs can.

The check leaves out the tiles and the timing of the gated clocks (skew, the enable's setup to the latch).
It covers only the states that the eight bench runs reach, and never the test enable, because the bench holds
``scan_en`` low. ``make gate-check-bad`` runs it on a copy whose output FIFO entry gate is enabled by ``push``
alone, and succeeds only when the FIFO entries are among the differing signals.

``make workload-activity`` runs the ``workload`` run, the one that gives sign-off's power, with the monitor
``tb/trace/dpd_top_activity.sv``. It counts the ``clk`` cycles in which each of the 12 memories has its enable
asserted and in which each register group loads, from the release of ``rst_n`` to the end of the run and within
the full-rate stream, and writes the table to ``build/trace/activity/workload_activity.txt``.

Lane stages
-----------

The stage balance check names each stage by the registers of ``tile_lane`` that bound it. The window write is
named by the registers that start it, because the window entries are also written by the staging copy.

================  ======================================================================================
Stage             Registers
================  ======================================================================================
Operand           paths ending at ``operand_q``
Term              paths ending at ``term_q``
Accumulate        paths ending at ``acc_q``
Output shift      paths ending at ``quotient_q``, ``round_up_q``, ``limit_q``, ``zero_q`` and ``sign_q``
Window write      paths starting at those, ``dest_q``, ``hidden_write_q`` and ``result_write_q``
================  ======================================================================================

If the lane is cut again, you update these names in ``scripts/check_stage_balance.tcl``.
