# Moretonbay-DPD

Moretonbay-DPD is the neural-network predistortion array of an 8T8R radio transmitter, built as an ASAP7 hard macro clocked at 1.0625 GHz (941 ps). Each of its eight antennas has a small time-delay network that takes delayed I/Q samples of its own stream and of its two neighbours, so that the block corrects the coupling between adjacent power amplifiers as well as each amplifier's own distortion. Eight copies of one MAC tile (`dpd_tile`, 16 lanes with exact 40-bit accumulation of FP8 E4M3 weights) sit under a top (`dpd_top`) that holds the input stage, feeder, sequencer, weight banks, output stage, capture unit, register file and register-ring node, with 12 SRAMs.

<img src="doc/dpd_top_routed.png" alt="Routed top" width="480">

The L-shaped top of release 1.1 as routed in run `release-2`. The eight tiles stand in three columns. The spine between the west and middle columns holds two memory columns that face each other, each with an input buffer at its south end and the weight banks of its column's tiles above it. The capture memories stand along the east edge, and the northeast notch is kept for the transmit framer.

## Releases

Each release is named by its commit. To rebuild one, check out its commit in a clean clone next to the locked files and run `make signoff` and then `make handoff`; the same commit gives the same final layouts in any build folder.

| Release | Commit | Layouts from run | Commit of the run |
|---|---|---|---|
| 1.0 | `b476944` | `release-1` | `230bff7` |
| 1.1 | `d7079b3` | `release-2` | `31935af` |

Both releases are signed off. Release 1.1 (a smaller outline, no polarity inverters, fewer hold buffers) carries the layouts of run `release-2`, one `make signoff RECORD=1` from a clean clone of commit `31935af` with an empty build folder, in which both levels ended SIGNOFF PASS and every own check passed (`runs/release-2.rst`). [doc/release.rst](doc/release.rst) lists the hand-off views of each release with their checksums. To rebuild release 1.0, use its commit `b476944`.

## Targets and results

Figures of release 1.0 come from run `release-1` (`runs/release-1.rst`, commit `230bff7`), those of release 1.1 from run `release-2` (`runs/release-2.rst`, commit `31935af`). Timing is sign-off's, with extracted parasitics and 5% on-chip variation.

| Target (the specification's) | Limit | Release 1.0, `release-1` | Release 1.1, `release-2` |
|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C | 941 ps, slack >= 0 | tile +236.9 ps, top +63.0 ps | tile +227.0 ps, top +35.1 ps |
| Hold at FF | slack >= 0 | tile +10.6 ps, top +9.6 ps | tile +10.0 ps, top +8.3 ps |
| Throughput per antenna | >= 132.8 MSps | 132.84 MSps | 132.84 MSps |
| Latency, input port to output port | <= 96 cycles, constant | 94 cycles in every bench run | 94 cycles in every bench run |
| Lane stage balance at SS | within 50 ps | 19.6 ps | 36.1 ps |
| Fanout of a register on a `clk` path | <= 32 loads | tile 28, top 32 | tile 28, top 32 |
| Clock-path transition, every clock pin | 75 ps at SS, TT and FF | worst 57.8 ps at SS over the flat top | worst 67.0 ps at SS over the flat top, 53.1 ps in the tile |
| Tile outline | near square at 54%; release 1.1: no larger than 8,424.8 um2 | 94.554 x 89.100 um, 8,424.8 um2 | 93.096 x 89.100 um, 8,294.9 um2 |
| Top outline | L, 1.3:1, notch 35% x 40%, at most 165,100 um2; release 1.1: bounding box at most 140,000 um2 | 463.104 x 356.400 um, 165,050 um2 | 422.208 x 325.080 um, 137,251 um2 (the L 117,987 um2), notch 35.1% x 40.0% |
| SLVT share at each level | <= 25% | tile 3.6%, top 3.8% | tile 5.0%, top 2.4% |
| Static IR drop | tile 1%, top 2% | tile 0.25%; top 1.26% VDD, 1.37% VSS | tile 0.23%; top 1.34% VDD, 1.17% VSS |
| Power at the workload (see Power) | reported | tile 1.64 mW, top 86.5 mW | tile 1.65 mW, top 86.2 mW |
| Cells at synthesis (sign-off's `synth_cells`) | tile 52,000, top 28,000; release 1.1 aims 23,000 and 18,500 | tile 26,248, top 23,698 | tile 24,130, top 21,450 (aims missed, pending) |
| Hold buffers in the top | release 1.1 aim 2,400 | 4,861 | 2,595 (aim missed, pending) |
| DRC, LVS | no class beyond a stock block's | both levels pass | both levels pass |

## What is closed and what is open

The RTL is frozen at commit `3227825` (RTL freeze in the specification), and release 1.1 changes no RTL.

Closed in release 1.1 (run `release-2`, commit `31935af`, `runs/release-2.rst`):

- `dpd_tile`: `SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record`, with the die-area goal of at most 8,424.8 um2.
- `dpd_top`: `SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record` (DRC, LVS, slack, clocks with port skew 15.3 ps, electrical, drop, power, gate simulation, rtl and equiv with the register polarity pass, mutants, goals with the bounding box of at most 140,000 um2). The run was made with `--record`, which renewed `runs/signoff.csv`.
- The own checks on the final layouts: scan shift through all 7 chains, four-state reset, flat timing (func setup at SS +17.9 ps, hold at FF +9.0 ps, shift setup +6,131.9 ps, hold +9.0 ps), boundary timing of every tile pin, the timing models in 20 port groups, latency 94 cycles, fanout, stage balance 36.1 ps, outline and pins (with the bounding-box item), clock slew at every clock pin at SS, TT and FF in both modes.
- The hand-off views of a second clean clone of the same commit, whose constraints read back within 1 ps at both levels (tile hold at FF 0.92 ps harsher than the project's constraints, the rest within 0.01 ps), with their sums in [doc/release.rst](doc/release.rst). The Integration notes give the figures of `release-2`.

After release 1.1, the scan flop swap and its check, which the two levels' scan stages repeated, moved into one shared script, `flow/common/scan.tcl`. Its check is seen to fail on a tile whose flops are not swapped (`make scan-form-bad`, part of `make ci`). Rebuilt from it, both levels gave the final DEF files, netlists, timing views, abstract and SPEF of `release-2` byte for byte. The figures above are those that sign-off gave at `31935af`; the current commit builds the same layouts, and sign-off was not run on it again.

The top's GDS of both releases was written with the time of writing in its structure headers, so its hand-off checksum holds only for the build that [doc/release.rst](doc/release.rst) names; the layout in it repeats. After release 1.1 the top's GDS is written without time stamps, as the tile's is, and every hand-off view repeats byte for byte (commits `551b243` and `0931989`).

Open:

- `signoff/pending` holds three rows of the project's own, none of them a sign-off check: the synthesis cell aims of release 1.1 (tile 24,130 against 23,000, top 21,450 against 18,500, `runs/register-polarity-1.rst`) and the top's hold buffers (2,595 against 2,400). 1,657 of the hold buffers stand behind input ports, which must meet hold against the flat reference of the hand-off constraints. Early clock taps for their registers cut the buffers to 2,068 but broke sign-off's port skew at SS (`runs/top-route-9.rst`).
- The tiles' registers are clocked about 11 ps before the top's own at both corners (Clock insertion delay in the Integration notes), where release 1.0 had them within 4 ps.
- Setup at SS at the top is +35.1 ps, against +63.0 ps in release 1.0; its worst path, from the feeder's read tap through a carry chain to the input buffer's address register, is captured 48.3 ps before it is launched (`runs/release-2.rst`, What did not improve).
- The SRAMs have typical-only timing and power views, read at every corner and derated by 10%. Timing through the memories, the models' minimum period and the drop rest on them and are estimates.
- DRC of the top runs on the windows that sign-off samples for a die of its size (284 of 1,419 in `release-2`), not on the whole die.
- Five mutants survive that no port can show under Interface's rules; their reasons are in [tb/README.rst](tb/README.rst) (Surviving mutants).
- The top's abstract obstructs M8, M9 and the pad layer over the whole L, so the chip's bumps over the macro must be placed by the feed points of the bump plan (Supply feed in the Integration notes).
- Over each memory only the middle stack of three on each strap has a cut between M5 and M6, and the lowest strap pair has no M8 above it (design review D10). The capture memories stay behind their clock gate, with 362 hold buffers at their inputs (D13).

## Power at the workload

Sign-off's power figure of the top is the sum of its own instance table at the workload, which includes the 12 memories at what their Liberty gives, of each tile at the tile's own figure, and of the memory estimates `macro_mw` of `signoff/dpd_top.limits.toml` (30 mW), which sign-off adds to each memory instance. The memories are therefore counted twice, once by their Liberty and once by the estimates (`runs/power-1.rst`), and the drop analysis uses the same sum, so its figures err on the high side. `make power-breakdown` splits the figure by part from sign-off's report and instance table.

In `release-2` sign-off gives the top 86.2 mW: 43.0 mW of its own instance table, of which 30.2 mW are the memories by their Liberty, 13.2 mW for the eight tiles at 1.654 mW each, and the 30 mW of `macro_mw`. Counted once, the top draws about 56.2 mW at the workload. Of the tile's 1.654 mW, sign-off gives 0.73 mW to the registers and 0.75 mW to the clock network.

## Hand-off views

`make handoff` writes the views that chip integration takes into `build/handoff/` and prints their SHA-256 sums: the GDS, LEF, timing models at SS and FF, routed netlists and one SPEF of each level (the kit has one set of RC rules, so it serves SS and FF), and plain SDC for each level and mode with the port budgets resolved. It reads each SDC back in a fresh timing session and fails where a view is missing or empty, or where the readback differs from the project's constraints. The Integration notes in [doc/integration.rst](doc/integration.rst) describe each view, the budgets, clocks, supply feed and scan.

## Using the repository

The project needs the tools that its machine provides: the sign-off command `signoff` (the project's sign-off, which no project file copies or wraps), OpenROAD and OpenSTA, Yosys, KLayout, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): model self-checks, sign-off's lock, design, bench, coverage and mutant checks at both levels, both flows through global placement with their floorplan checks and equivalence, and sign-off's early checks |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks on the final layouts; `RECORD=1` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/`, with their readback and checksums |
| `make final-tile final-top` | both levels to GDS, with netlists, SPEF, LEF and timing views |
| `make own-checks`, `make own-checks-bad` | the own checks on the current layouts, and each check on its broken input |
| `make notes`, `make power-breakdown` | the figures of the Integration notes, and sign-off's power at the workload by part |
| `make bench` | the testbench's eight runs in the simulator |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the specification, the interface, the microarchitecture, the design review, the integration notes, the verification guide and the releases. `runs/` keeps the table of runs (`runs.csv`), sign-off's figures (`signoff.csv`) and a record of each run that decided something.
