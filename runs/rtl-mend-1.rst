Two RTL defects: a ring reset between edges, and weight posts in a steady stream
==============================================================================

Both defects were in the RTL of release 1.3 and its layouts. Each came with a test that fails on that RTL, and each has its own commit: ``fe7b39d`` for the resets and ``de2fe23`` for the weight posts. The tests are in the unit benches (commit ``f5599ec``), since the top-level testbench is held as released.

A ring reset asserted between edges
-----------------------------------

The ring node took the output of the ring reset synchronizer, which asserts between edges, straight into its registers as their synchronous reset. With skew, or a flop inside its setup window, ``request_toggle`` could take the reset an edge before ``ring_reset_flag``. The cleared toggle then reached ``ring_compute`` about 4 ``clk`` cycles after the edge, while the flag's window opened about 7 cycles later, and ``ring_compute`` took the toggle change as a new request. It ran the last access again with the request fields that the node still held: after writes of ``WEIGHT_ADDR``, ``WEIGHT_LOW`` and ``WEIGHT_HIGH`` the word was posted a second time, into the next word of the set, with no response. The output pin registers had the same fault in the compute domain. They took the compute synchronizer's output directly, so a reset just before a release edge could leave some antennas or bits released and others cleared.

Zero-delay simulation cannot split an edge, so the benches model it. The ring unit bench's ``+reset_skew`` case asserts ``ring_rst_n`` 20 ps before a ``ring_clk`` edge after three completed writes, finds the node's registers that take the reset at that edge, and lets chosen subsets of them take it one edge later. On the RTL of release 1.3 it failed at 12 of 16 clock ratios and seeds::

    ERROR reset 1 (kept for one edge: ring_reset_flag): configuration bus access 4 is a write of 0x000a data 22222222 after the ring reset
    ERROR reset 1 (kept for one edge: ring_reset_flag): 4 configuration bus accesses for 3 writes

The top unit bench's ``+output_reset`` case asserts ``rst_n`` 5 to 600 ps before the edge that launches a release, lets output bits that show the reset at that edge keep their value for it, and requires each antenna to show its whole sample with its valid, or nothing, on all eight alike. It failed::

    cycle 16790 near a compute reset: out_valid 00001111, not all eight or none, valid without its whole sample on antennas 1 2 3

Commit ``fe7b39d`` gives the ring node its reset register (``node_rst_n``), the only register that takes the ring synchronizer's output. Every node register resets from it, so the toggle clears and the flag rises at one edge, and the hold-off after the release is one cycle shorter, so the first header is still taken in ring cycle k+4. The output pin registers take ``reset_root_n``, the root register of the compute tree, and clear at the second edge of a reset. Interface (Predistorted outputs) now gives that edge: a group taken in cycle t is lost when ``rst_n`` falls before edge t+L-2. Both failing cases pass.

Weight posts in a steady stream
-------------------------------

The sequencer read the bank in every cycle of a block, and at one group every 16 or 32 cycles, or at 11, 11, 10, the feeder closed each block as the running one neared its end, so blocks ran back to back and a posted word never found a free cycle. The top unit bench's ``+posted_weight`` case runs a 32-word program at those rates, posts a word to set 2 and requires ``STATUS`` bit 0 low within 400 cycles, then selects set 2. It failed at all three rates::

    one group every 16 cycles: time-out, STATUS bit 0 still high 416 cycles after the post's response, the posted word did not land within 400 cycles

Commit ``de2fe23`` holds a ready block's start for one cycle when a word waits, no group waits outside the block or is taken in that cycle, and the block's oldest group was taken 38 cycles ago or less (Block formation in the specification). The bank is free in the held cycle and the word is written. The case now passes, with ``STATUS`` bit 0 low 102, 110 and 102 cycles after the post's response at 16, 32 and 11-11-10.

The reference model's ``schedule_blocks`` takes the cycles in which a word waits. Its tests give the worst wait from take to block start as 39 cycles with and without holds, over 2,000 random legal streams with a word waiting at random or in every cycle (62,623 holds). Run on copies of the model, that test failed without the age term (a wait of 40 cycles) and without the group term (41). A scratch harness, not kept in the repository, drove the RTL through its ports with posts at random over four seeds of 1,070 groups each (16, 32, 11-11-10, 8, random spacings and bursts): every block's groups and start cycle agreed with ``schedule_blocks``, with 18 to 31 holds a seed and a worst wait of 36 to 39 cycles.

What did not improve
--------------------

In an unbroken steady stream at one group every 16 or 32 cycles, or at 11, 11, 10, each hold delays every later block by one cycle for good, because such a stream leaves no idle cycle in which the blocks could catch up. The oldest group's wait grows by a cycle each time, and once a group comes up to a start no further block is held. Of words posted back to back, four land while such a stream runs (two at 11, 11, 10), and the rest wait until the stream changes. No rule can do much better while keeping the worst wait. At one group every 16 cycles the blocks hold two groups each, and beyond the few cycles that the wait's slack gives, the bank can be freed only by blocks of three groups, whose oldest then waits at least 40 cycles from its take to the block's start, one more than the budget's 39. A whole set therefore cannot be loaded during such a stream. Where the stream has any spread in its spacing, as at the line rate, the blocks leave free cycles and every word lands.

Port traces against release 1.3
-------------------------------

``make trace-compare REFERENCE_COMMIT=b954870`` ran all eight top-level testbench runs on both RTLs. Every run passes on both, and the traces differ only here:

* every run, power-up cycle 2: the outputs stay unknown one cycle longer, until the root register has cleared them,
* ``resets``, a ring reset in ring cycle 1 of a write: the write now completes on the compute side, and the read-back returns ``02020202`` for ``00000000`` (Interface lets such an access complete or not),
* ``resets``, during a ring reset: ``ring_out_data`` shows a response header while ``ring_out_valid`` is low (Interface leaves ``ring_out_data`` free then).

No run's ports show a held block start.
