# Moretonbay-DPD

Moretonbay-DPD is the neural-network predistortion array of an 8T8R radio transmitter, built as an ASAP7 hard macro clocked at 1.0625 GHz (941 ps). Each of its eight antennas has a small time-delay network that takes delayed I/Q samples of its own stream and of its two neighbours, so that the block corrects the coupling between adjacent power amplifiers as well as each amplifier's own distortion. Eight copies of one MAC tile (`dpd_tile`, 16 lanes with exact 40-bit accumulation of FP8 E4M3 weights) sit under a top (`dpd_top`) that holds the input stage, feeder, sequencer, weight banks, output stage, capture unit, register file and register-ring node, with 12 SRAMs.

<img src="doc/dpd_top_routed.png" alt="Routed top" width="480">

The L-shaped top as routed in run `release-9`, release 1.5. The eight tiles stand in three columns. The spine between the west and middle columns holds two memory columns that face each other, each with an input buffer at its south end and the weight banks of its column's tiles above it. The capture memories stand along the east edge, and the northeast notch is kept for the transmit framer.

## Releases

Each release is named by its commit. To rebuild one, check out its commit in a clean clone next to the locked files and run `make signoff` and then `make handoff`; the same commit gives the same final layouts in any build folder. Since release 1.3 the locked limits take power and drop over the workload's full-rate stream. The commits of releases 1.0 to 1.2 hold copies of the limits that take them over the whole workload run, so a clean run of one of those commits next to the current locked files fails sign-off's lock check. Their layouts still rebuild with `make final-tile final-top`.

| Release | Commit | Layouts from run | Commit of the run |
|---|---|---|---|
| 1.0 | `b476944` | `release-1` | `230bff7` |
| 1.1 | `d7079b3` | `release-2` | `31935af` |
| 1.2 | `4534794` | `release-5` | `965a98d` |
| 1.3 | `b954870` | `release-6` | `b023890` |
| 1.4 | `e3e070f` | `release-8` | `f8639f6` |
| 1.5 | `b35b0ee` | `release-9` | `4e9a2f3` |

All six releases are signed off, and release 1.5 is the latest. It was made by run `release-9`, one `make signoff RECORD=1` from a clean clone of commit `4e9a2f3` with an empty build folder (`runs/release-9.rst`). It lays out one mend of the top's RTL (`runs/rtl-mend-2.rst`): a waiting weight word now holds the start of every block of fewer than four groups whose oldest group has waited 38 cycles or less, whatever groups are taken or wait outside it, so that at every phase of a steady stream below the full rate a posted word lands and a whole set loads while the stream runs. The worst wait from take to block start grows from 39 to 40 cycles, and L stays 94. Both levels ended SIGNOFF PASS and every own check passed. Sign-off gives the top setup at SS +49.8 ps and hold at FF +14.8 ps, with 2,008 hold cells, and 162.54 mW over the stream. The tile is that of releases 1.1 to 1.4. Three rows of the project's own targets stay in `signoff/pending` (What is closed and what is open). Release 1.4 was made by run `release-8` from commit `f8639f6` (`runs/release-8.rst`), and release 1.3 by run `release-6` from commit `b023890` (`runs/release-6.rst`). [doc/release.rst](doc/release.rst) lists the hand-off views of each release with their checksums. To rebuild release 1.0 use its commit `b476944`, release 1.1 its commit `d7079b3`, release 1.2 its commit `4534794`, release 1.3 its commit `b954870`, release 1.4 its commit `e3e070f` and release 1.5 its commit `b35b0ee`.

## Targets and results

Figures of release 1.0 come from run `release-1` (`runs/release-1.rst`, commit `230bff7`), those of release 1.1 from run `release-2` (`runs/release-2.rst`, commit `31935af`), those of release 1.2 from run `release-5` (`runs/release-5.rst`, commit `965a98d`), those of release 1.3 from run `release-6` (`runs/release-6.rst`, commit `b023890`), those of release 1.4 from run `release-8` (`runs/release-8.rst`, commit `f8639f6`) and those of release 1.5 from run `release-9` (`runs/release-9.rst`, commit `4e9a2f3`). Timing is sign-off's, with extracted parasitics and 5% on-chip variation. Power and drop of releases 1.0 to 1.2 were taken over the whole workload run, which is mostly configuration, and those of releases 1.3 to 1.5 over the full-rate stream (Power over the stream). The figures of the candidate run `release-3` are in `runs/release-3.rst`.

| Target (the specification's) | Limit | Release 1.0, `release-1` | Release 1.1, `release-2` | Release 1.2, `release-5` | Release 1.3, `release-6` | Release 1.4, `release-8` | Release 1.5, `release-9` |
|---|---|---|---|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C | 941 ps, slack >= 0; release 1.2: top at least +35.1 ps | tile +236.9 ps, top +63.0 ps | tile +227.0 ps, top +35.1 ps | tile +227.0 ps, top +51.0 ps | tile +227.0 ps, top +47.9 ps | tile +227.0 ps, top +52.7 ps | tile +227.0 ps, top +49.8 ps |
| Hold at FF | slack >= 0; from release 1.2: at least +8 ps | tile +10.6 ps, top +9.6 ps | tile +10.0 ps, top +8.3 ps | tile +10.0 ps, top +6.9 ps (release 1.2 target missed, pending) | tile +10.0 ps, top +11.9 ps | tile +10.0 ps, top +14.5 ps | tile +10.0 ps, top +14.8 ps |
| Flat timing of the top, setup at SS and hold at FF | slack >= 0; release 1.2: at least +17.9 and +8 ps | +53.4 ps, +10.0 ps | +17.9 ps, +9.0 ps | +38.4 ps, +10.2 ps | +41.4 ps, +10.2 ps | +42.0 ps, +10.2 ps | +45.9 ps, +10.2 ps |
| Throughput per antenna | >= 132.8 MSps | 132.84 MSps | 132.84 MSps | 132.84 MSps | 132.84 MSps | 132.84 MSps | 132.84 MSps |
| Latency, input port to output port | <= 96 cycles, constant | 94 cycles in every bench run | 94 cycles in every bench run | 94 cycles in every bench run | 94 cycles in every bench run | 94 cycles in every bench run | 94 cycles in every bench run |
| Lane stage balance at SS | within 50 ps | 19.6 ps | 36.1 ps | 36.1 ps | 36.1 ps | 36.1 ps | 36.1 ps |
| Fanout of a register on a `clk` path | <= 32 loads | tile 28, top 32 | tile 28, top 32 | tile 28, top 29 | tile 28, top 29 | tile 28, top 32 | tile 28, top 30 |
| Clock-path transition, every clock pin | 75 ps at SS, TT and FF | worst 57.8 ps at SS over the flat top | worst 67.0 ps at SS over the flat top, 53.1 ps in the tile | worst 61.0 ps at SS over the flat top, 53.1 ps in the tile | worst 59.1 ps at SS over the flat top, 53.1 ps in the tile | worst 66.1 ps at SS over the flat top, 53.1 ps in the tile | worst 61.1 ps at SS over the flat top, 53.1 ps in the tile |
| Tile outline | near square at 54%; from release 1.1: no larger than 8,424.8 um2 | 94.554 x 89.100 um, 8,424.8 um2 | 93.096 x 89.100 um, 8,294.9 um2 | as release 1.1 | as release 1.1 | as release 1.1 | as release 1.1 |
| Top outline | L, 1.3:1, notch 35% x 40%, at most 165,100 um2; from release 1.1: bounding box at most 140,000 um2 | 463.104 x 356.400 um, 165,050 um2 | 422.208 x 325.080 um, 137,251 um2 (the L 117,987 um2), notch 35.1% x 40.0% | as release 1.1 | as release 1.1 | as release 1.1 | as release 1.1 |
| SLVT share at each level | <= 25% | tile 3.6%, top 3.8% | tile 5.0%, top 2.4% | tile 5.0%, top 3.5% | tile 5.0%, top 2.9% | tile 5.0%, top 4.9% | tile 5.0%, top 2.8% |
| Static IR drop | tile 1%, top 2% | tile 0.25%; top 1.26% VDD, 1.37% VSS | tile 0.23%; top 1.34% VDD, 1.17% VSS | tile 0.23%; top 0.82% VDD, 0.69% VSS | over the stream: tile 0.33% VDD, 0.37% VSS; top 0.83% VDD, 0.87% VSS | over the stream: tile 0.33% VDD, 0.37% VSS; top 0.83% VDD, 0.83% VSS | over the stream: tile 0.33% VDD, 0.37% VSS; top 1.01% VDD, 0.78% VSS |
| Power at the workload (see Power over the stream) | reported; release 1.2: top at most 81.0 mW over the whole run; release 1.3: at most 163.57 mW over the stream | tile 1.64 mW, top 86.5 mW | tile 1.65 mW, top 86.2 mW | tile 1.65 mW, top 80.2 mW | over the stream: tile 11.41 mW, top 162.92 mW | over the stream: tile 11.41 mW, top 162.92 mW | over the stream: tile 11.41 mW, top 162.54 mW |
| Top registers, clock tree and gates at the workload | release 1.2: at most 7.0 mW over the whole run | | 12.52 mW | 6.46 mW | 5.21, 2.96 and 0.12 mW over the stream (8.28 mW) | 5.18, 2.95 and 0.13 mW over the stream (8.27 mW) | 5.23, 2.67 and 0.13 mW over the stream (8.03 mW) |
| Cells at synthesis (sign-off's `synth_cells`) | tile 52,000, top 28,000; release 1.1 aims 23,000 and 18,500 | tile 26,248, top 23,698 | tile 24,130, top 21,450 (aims missed, pending) | tile 24,130, top 22,198 (aims missed, pending) | tile 24,130, top 22,198 (aims missed, pending) | tile 24,130, top 22,094 (aims missed, pending) | tile 24,130, top 21,580 (aims missed, pending) |
| Hold buffers in the top | release 1.1 aim 2,400; release 1.2: at most 2,595 | 4,861 | 2,595 (aim missed, pending) | 3,910 (both missed, pending) | 2,583 (release 1.2 target met, release 1.1 aim missed, pending) | 2,157 (release 1.1 aim and release 1.2 target met) | 2,008 (release 1.1 aim and release 1.2 target met) |
| Tiles' registers against the top's own, clock mean | release 1.2: within 5 ps at SS and FF | within 4 ps | 11.7 ps (SS) and 10.3 ps (FF) before | 10.0 ps after at SS, 2.6 ps after at FF (missed, pending) | 9.3 ps after at SS, 2.1 ps after at FF (missed, pending) | 4.0 ps before at SS, 5.7 ps before at FF (FF missed, pending) | 8.0 ps after at SS (missed, pending), 0.7 ps after at FF |
| DRC, LVS | no class beyond a stock block's | both levels pass | both levels pass | both levels pass | both levels pass | both levels pass | both levels pass |

## What is closed and what is open

The RTL was frozen at commit `3227825`. Release 1.2 changes the top's RTL twice (RTL freeze in the specification): commit `5def2e3` adds its clock gates, with the reason from sign-off's power report of `release-2`, and commit `6e8cfc7` lets the result registers load on their gated clock alone, since the own fanout check of `release-3` failed on their selects. For every bench run the trace of every output port of release 1.2's RTL equals that of release 1.1's cycle for cycle (`make trace-compare`, seen failing on a copy with one output bit a cycle late).

Release 1.4 mends two defects of the top's RTL, each found by a unit-bench case that failed on the RTL of release 1.3 (`runs/rtl-mend-1.rst`). Commit `fe7b39d` gives the ring node its reset register, so that a ring reset asserted just before an edge can no longer clear the request toggle an edge before the reset flag rises and repeat the last access, and clocks the output pins' reset from the compute tree's root register, so that a compute reset just before a release can no longer split a group. Commit `de2fe23` holds a block start for one cycle for a waiting weight word where blocks run back to back. Against release 1.3 the port traces of the testbench's eight runs differ only in power-up cycle 2 and at two ring resets of the `resets` run, as Interface allows.

Release 1.5 changes the rule of that hold (commit `3dbbd97`, `runs/rtl-mend-2.rst`). A waiting weight word holds the start of every block of fewer than four groups whose oldest group has waited 38 cycles or less, so a posted word lands, and a whole set loads, while a steady stream below the full rate runs, at every phase of the stream. A block of four is never held, so the full rate runs without holds. The worst wait from take to block start is 40 cycles (44 from the pin cycle to the first word), which leaves 8 of the latency budget's spare cycles. Against release 1.4 the port traces of the testbench's eight runs are equal cycle for cycle.

Closed in release 1.5 (run `release-9`, commit `4e9a2f3`, `runs/release-9.rst`):

- `dpd_tile`: `SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record`. The tile is that of releases 1.1 to 1.4, and its final DEF and views equal theirs.
- `dpd_top`: `SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`, with the goals of a bounding box of at most 140,000 um2 and a power of at most 163.57 mW over the stream (162.54 mW). The run was made with `--record`, which renewed `runs/signoff.csv`.
- Every own check passed on the final layouts: scan shift through all 7 chains, four-state reset, flat timing (+45.9 ps setup at SS, +10.2 ps hold at FF), boundary timing, the timing models, latency 94 cycles, fanout (at most 30 loads in the top), stage balance, outline and pins, and the clock-path slew at every corner and mode of both levels.
- The mend of the hold rule (`runs/rtl-mend-2.rst`). The top unit bench's `+posted_phases` case (one word at nine phases of the three steady rates) and `+posted_set` case (two words to each of the eight tiles in each stream) failed on the RTL of release 1.4 and pass on this one, in Verilator and in the team's simulator. The reference model forms its blocks with the holds of its weight posts, and its search of every state of the rule that legal input reaches gives the worst wait of 40 cycles and shows that, while a word waits, the banks stay busy for ever only while blocks of four groups run back to back. The top-level testbench, which is held as released, passes all eight runs with latency 94.
- Hold cells: the top holds 2,008 hold cells, under the release 1.1 aim of 2,400. Sign-off gives hold at FF +14.8 ps at the top and flat timing +10.2 ps.
- Power and drop over the stream stay inside their shares, the tile at 0.33% and 0.37% and the top at 1.01% and 0.78%, so the power grid stays as built.

Open:

- `signoff/pending` holds three rows of the project's own targets, none of them a sign-off check: the synthesis cell aims of release 1.1 (tile 24,130 against 23,000, top 21,580 against 18,500) and the tiles' clock alignment (8.0 ps after the top's registers at SS against 5 ps; 0.7 ps at FF is within it).
- A lone weight word lands within 31 cycles at the phases of the steady rates that the model's tests and the unit bench try. Beyond them the bound rests on the model's state search, which allows at most one unheld start of a block of fewer than four groups while a word waits. At the full rate of one group every 8 cycles a posted word waits until the stream slows, as Throughput states.
- On the mended RTL no post of `+posted_set` is answered busy at the rated ring clock, since a word lands within about 30 cycles and a ring access takes about 100, so the bench's retry of a busy post is not exercised.
- The weight banks and input buffers stay ungated. Over the stream they are enabled in 97% and 85% of the cycles, and their Liberty charges its clock energy on every edge, so their power is the same in both windows.
- The capture memories lead the registers by 6.0 and 6.1 ps at FF, not by the 50 ps of the other memories (D13): their branches run round the east-arm tiles, and no net of the tree near them is early enough. These figures are those of run `release-5` and were not measured again on the final layouts since. At the clock tree stage of `release-9` the flow's `memory_clocks.txt` gives them a lead of 9.7 and 9.3 ps at FF.
- Global routing ends with 531 overflowed gcell edges in `release-9` (408 in `release-8`, 129 in `release-2`), 367 of their 545 excess tracks on M6, where the full strap stacks over the memories take tracks. Detailed routing leaves no violation.
- The flow's extraction reads long M7 couplings lower than sign-off's. The ECO's hold margin covers the gap measured on one layout (`runs/hold-slack-1.rst`).
- The SRAMs have typical-only timing and power views, read at every corner and derated by 10%. Timing through the memories, the models' minimum period, the power and the drop rest on them and are estimates.
- DRC of the top runs on the windows that sign-off samples for a die of its size (284 of 1,419 in `release-9`), not on the whole die.
- Six mutants survive; five of them no port can show under Interface's rules, and the sixth, a table word's reset term, has its test in the top unit bench because the bench is locked ([tb/README.rst](tb/README.rst), Surviving mutants).

## Power over the stream

Sign-off takes power and the static drop over the workload's full-rate stream, the 3,099 ns (3,294 `clk` cycles) from the testbench's `workload_start_ns` to its `workload_end_ns`. The figures of releases 1.0 to 1.2 in the table above were taken over the whole workload run, 68,672 cycles after the reset, which is mostly configuration and weight loading over the ring. On the layouts of release 1.2 the tile drew 11.405 mW over the stream and 1.654 mW over the whole run, and the top 163.57 and 80.17 mW (`runs/power-2.rst`).

Sign-off's figure of the top is the sum of its own instance table, which includes the 12 memories at what their Liberty gives, of each tile at its own run's figure, and of the memory estimates `macro_mw` of `signoff/dpd_top.limits.toml` (30 mW), which sign-off adds to each memory instance. The memories are therefore counted twice, and the drop analysis uses the same sum, so its figures err on the high side. `make power-breakdown` and `make power-record` split the figure by part from sign-off's report and instance table, and the top's registers and clock gates by unit.

In `release-9` sign-off gives the tile 11.405 mW over the stream: its registers draw 6.34 mW, its clock tree and gates 2.53 mW and its logic 2.10 mW. It gives the top 162.54 mW: 91.24 mW for the eight tiles, 30.34 mW for the memories by their Liberty, the 30 mW of `macro_mw`, and 10.96 mW for the top's own cells. Of these the 7,014 registers draw 5.23 mW, the 426 tree buffers 2.67 mW, the 105 clock gates 0.13 mW, the 2,008 hold cells 0.16 mW, the repair and port buffers 2.12 mW and the logic 0.65 mW. Counted once, the top draws 132.54 mW over the stream, and the chip must bring 232.2 mA on each rail to the bumps of the bump plan (Supply feed in the Integration notes).

## Hand-off views

`make handoff` writes the views that chip integration takes into `build/handoff/` and prints their SHA-256 sums: the GDS, the abstracts (the tile's with its M6 straps open), timing models at SS and FF, routed netlists and one SPEF of each level (the kit has one set of RC rules, so it serves SS and FF), and plain SDC for each level and mode with the port budgets resolved. It reads each SDC back in a fresh timing session and fails where a view is missing or empty, where the readback differs from the project's constraints, or where a supply pin of an abstract lies under an obstruction. The Integration notes in [doc/integration.rst](doc/integration.rst) describe each view, the budgets, clocks, supply feed and scan.

## Using the repository

The project needs the tools that its machine provides: the sign-off command `signoff` (the project's sign-off, which no project file copies or wraps), OpenROAD and OpenSTA, Yosys, KLayout, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): model self-checks, sign-off's lock, design, bench, coverage and mutant checks at both levels, both flows through global placement with their floorplan checks and equivalence, the pdn stage's memory grid checks on a broken grid, the gate check, the top unit bench and their broken inputs, and sign-off's early checks |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks on the final layouts; `RECORD=1` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/`, with their readback, the abstract check and checksums |
| `make final-tile final-top` | both levels to GDS, with netlists, SPEF, LEF and timing views |
| `make own-checks`, `make own-checks-bad` | the own checks on the current layouts, and each check on its broken input |
| `make notes`, `make power-breakdown` | the figures of the Integration notes, and sign-off's power over the stream by part |
| `make power-record`, `make drop-summary` | sign-off's power by part and unit, the drop of each rail with its peak, the current at each bump and tile strap and the memories' enabled cycles over the stream, beside the whole run where `POWER_WHOLE_TILE` and `POWER_WHOLE_TOP` name its sign-off folders; with `NOTES_RUN` the tables go into the Integration notes |
| `make bench` | the testbench's eight runs in the simulator |
| `make trace-compare`, `make trace-compare-bad` | every bench run on the current RTL and on that of `REFERENCE_COMMIT` (release 1.3, `b954870`), with the outputs of `dpd_top` compared cycle for cycle, and the same compare with `out_valid[0]` one cycle late against the checked-out commit |
| `make gate-check`, `make gate-check-bad` | every bench run with the clock gates of the top's units working and held open, with the state of those units and the outputs of `dpd_top` compared at each `clk` edge, and the same check with the output FIFO gate enabled by `push` alone |
| `make workload-activity` | the clk cycles in which each memory is enabled and each register group loads during the `workload` run, over the stream and the whole run |
| `make top-unit`, `make top-unit-reset-bad` | the top unit bench, and its `tables` case on a copy of the RTL whose layer gates miss their reset term |

`make ci` runs its parts in three lanes side by side, and the parts of a lane one after another. The lanes' threads add up to the machine's 15 cores, and the top's sign-off checks, the longest part, get the most.

| Lane | Parts, in order | Threads |
|---|---|---|
| Top sign-off | sign-off's lock, design, bench, coverage and mutant checks of `dpd_top` (`lock-design-bench-top`) | 7 |
| Checks | the model self-checks (`model-check`), the gate check and the top unit bench with their broken inputs (`ci-gates`), and sign-off's checks of `dpd_tile` as above (`lock-design-bench-tile`) | 4 |
| Flow | the tile's flow through global placement with its checks and equivalence (`ci-tile`), the top's with its checks (`ci-top`), and sign-off's early checks on both placed levels (`ci-early`) | 4 |

The flow lane keeps its order because each part reads the layouts of the part before. Each part writes its output to `build/ci/PART.log`, which is printed whole when the part ends. A failed part fails CI, and the other parts still run to the end. The run closes with each part's result and time, the last lines of the log of every failed part, and the count of passed and failed parts. You can run any part alone, for example `make ci-gates`, and `make lock-design-bench` runs both levels' sign-off checks one after the other.

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the specification, the interface, the microarchitecture, the design review, the integration notes, the verification guide and the releases. `runs/` keeps the table of runs (`runs.csv`), sign-off's figures (`signoff.csv`) and a record of each run that decided something.
