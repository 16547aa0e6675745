Weight posts at every phase of a steady stream
==============================================

The hold of commit ``de2fe23`` (``runs/rtl-mend-1.rst``) let a posted word land in a steady stream only at some of the phases at which the stream settles, and it never let a whole set load while the stream ran. Commit ``3dbbd97`` mends the rule, and the tests that show the defect are the top unit bench's ``+posted_phases`` and ``+posted_set`` cases (commit ``aff2942``).

Cause
-----

The feeder allowed the hold only when no group waited outside the closed block and none was taken in the start cycle, and the sequencer cancelled it on a take. At one group every 16 or 32 cycles, or at 11, 11, 10, blocks of fewer than four groups run back to back, and the gaps before the steady part decide the phase. At some phases the block's oldest group has waited 32 cycles at its start and a group is taken in every start cycle; at others it has waited 33 to 36 cycles and a group waits outside every block. No start was then ever held. From an idle start each hold moved the phase by one cycle towards those phases, so after four holds (two at 11, 11, 10) no further word landed. The bank is free at these rates only if a block gathers one group more, and that block's oldest group then waits 40 cycles from take to start, one more than the hold rule allowed for.

Tests
-----

``+posted_phases`` runs the three rates after first gaps that set nine phases, three with a group taken in every start cycle (12 at 16 cycles, 14 and 14 at 32, 17 at 11, 11, 10) and six with a group waiting outside every block, checks the phase at the starts, posts one word 600 cycles into the stream and requires ``STATUS`` bit 0 low within 400 cycles, then selects the set and checks its outputs. ``+posted_set`` posts words 0 and 1 to all eight tiles back to back in each stream, retrying busy posts, and requires all 16 to land within 6,400 cycles. On the RTL of release 1.4 (commit ``f6bc560``) both failed in Verilator and in the team's simulator, on every seed::

    one group every 16 cycles after a gap of 12: time-out, STATUS bit 0 still high 408 cycles after the post's response, the posted word did not land within 400 cycles
    (and eight more time-outs, one at each phase)
    one group every 16 cycles: time-out, 5 of 16 words taken and 4 landed 6416 cycles after the first WEIGHT_ADDR write, 48 posts answered busy
    groups 11, 11, 10 cycles apart: time-out, 3 of 16 words taken and 2 landed 6422 cycles after the first WEIGHT_ADDR write, 53 posts answered busy

Writing the set cases showed that a changed weight word often shows in no output: with random 12-5-2 programs the layer shifts can round the change away. The posted-word cases now choose words that change the outputs and fail when no set-2 output differs from the output with the old words. The ``+posted_weight`` case of release 1.4 had no such check, and its antenna-0 outputs showed its word only because of the program that its seed drew.

Mend
----

Commit ``3dbbd97`` allows the hold for every block of fewer than four groups whose oldest group has waited 38 cycles or less, whatever groups are taken in the start cycle or wait outside the block. A block of four is never held, so the full rate keeps running without holds and the top-level testbench's expectation there holds. The sequencer no longer takes the take strobe. Groups that wait outside a held block, and one taken in the held cycle, join the next block when the held block starts. Block formation, Latency and Throughput in the specification, Output function and Weight writes in the interface, the model's notes and the design review's R3 and R4 rows give the rule and its bounds.

On the mended RTL every case passes, in Verilator on seeds 1 to 3 and in the team's simulator. Every other case of the bench still passes::

    one group every 16 cycles after a gap of 12: STATUS bit 0 low 102 cycles after the post's response   (the word waited 8 cycles)
    one group every 16 cycles: 16 words taken and 16 landed, STATUS bit 0 low 4242 cycles after the first WEIGHT_ADDR write, 0 posts answered busy, the longest wait in the write buffer 30 cycles
    FIGURE worst_first_word_cycles 44
    FIGURE worst_release_slack_cycles 8

=====================================  ===========================  ============================
Figure                                 Release 1.4 (``de2fe23``)    ``3dbbd97``
=====================================  ===========================  ============================
Phases of ``+posted_phases`` landed    0 of 9                       9 of 9, 102 to 110 cycles
                                                                    after the post's response
Words of ``+posted_set`` landed        4, 4 and 2 of 16             16 of 16 at each rate
Worst wait, take to start              39 cycles                    40 cycles
Worst wait, pin cycle to first word    43 cycles                    44 cycles
Spare cycles in L = 94                 9                            8
=====================================  ===========================  ============================

The reference model
-------------------

The model's rule is now one cycle step, ``feeder_step``, and ``DpdModel.run`` forms its blocks with the holds of its accepted ``WEIGHT_HIGH`` writes (commits ``4e9a2f3``, ``5082a87`` and ``cdec0e0``). A hold can move later block boundaries: with a post in cycle 100, a stream of one group every 16 cycles after gaps of 27 and 13 forms blocks of 1, 2, 2, 2, 3, 2 … groups instead of 1, 2, 2, 2, 2, 2 …, and outputs that count blocks through entries 12 to 15 follow that (``test_weight_post_moves_block_boundaries``, which failed on a copy of the model whose ``run`` ignores posts).

``test_worst_wait_over_every_legal_input`` walks all 27,232 states of the rule that legal input reaches, with a word waiting or not in each cycle. It gives a worst wait of 39 cycles without holds and 40 with them, and finds that while a word waits the banks stay busy for ever only while blocks of four groups run back to back, and through at most one start of a smaller block. On copies of the model the test failed as it should: with release 1.4's rule it found runs that stay busy for ever through smaller blocks, with the age limit two cycles higher or without it a worst wait of 41 and 42 cycles, and without the four-group term 41 cycles (the steady-rate test then also found holds at the full rate).

A scratch harness, not kept in the repository, ran ``feeder``, ``sequencer`` and ``weight_fetch`` in Verilator over eight seeds of 1,000 groups (steady 16, 32, 11-11-10, 8, 9, 10 and 12 with the phases above, random spacings of 8 to 40, bursts) with 324 to 452 posts a seed, some back to back. Every block's start cycle and size and every held cycle agreed with ``schedule_blocks`` given the cycles in which ``word_waiting`` was high, with 135 to 239 holds a seed and a worst wait of exactly 40 cycles. The harness found mismatches on each of four altered copies of the RTL (hold age 39, holds for blocks of four, no post term in the hold flag, timeout 26).

Port traces
-----------

``make trace-compare REFERENCE_COMMIT=e3e070f`` ran the eight top-level testbench runs on the mended RTL and on release 1.4's, and every port trace is equal cycle for cycle. No testbench run holds a block start differently.

What is not covered
-------------------

* A lone word lands within 31 cycles at the phases that the model's tests and the bench try. Beyond them the bound rests on the state search: at most one start of a smaller block passes unheld while a word waits.
* At the rated ring clock a word lands within about 30 cycles and a ring access takes about 100, so on the mended RTL no post in ``+posted_set`` is answered busy and its retry path is not exercised.
* The scratch harness drives the three units directly, not through the ring and the input stage.
