# Moretonbay-DPD

Moretonbay-DPD is the neural-network predistortion array of an 8T8R radio transmitter, built as an ASAP7 hard macro clocked at 1.0625 GHz (941 ps). Each of its eight antennas has a small time-delay network that takes delayed I/Q samples of its own stream and of its two neighbours, so that the block corrects the coupling between adjacent power amplifiers as well as each amplifier's own distortion. Eight copies of one MAC tile (`dpd_tile`, 16 lanes with exact 40-bit accumulation of FP8 E4M3 weights) sit under a top (`dpd_top`) that holds the input stage, feeder, sequencer, weight banks, output stage, capture unit, register file and register-ring node, with 12 SRAMs.

<img src="doc/dpd_top_routed.png" alt="Routed top" width="480">

The L-shaped top as routed in run `release-1`. The eight tiles stand in three columns, the weight banks beside each tile's pins, the input buffer at the south end of the spine and the capture memories along the east edge. The northeast notch is kept free for the transmit framer.

## Targets and results

Every figure below comes from run `release-1`: one `make signoff` from a clean clone of commit `230bff7`, with an empty build folder and the locked limits in place (`runs/release-1.rst`). Timing is sign-off's, with extracted parasitics and 5% on-chip variation.

| Target (the specification's) | Limit | Measured in `release-1` |
|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C | 941 ps, slack >= 0 | tile +236.9 ps, top +63.0 ps |
| Hold at FF | slack >= 0 | tile +10.6 ps, top +9.6 ps |
| Throughput per antenna | >= 132.8 MSps | 132.84 MSps |
| Latency, input port to output port | <= 96 cycles, constant | 94 cycles in every bench run |
| Lane stage balance at SS | within 50 ps | 19.6 ps (245.9 to 265.5 ps) |
| Fanout of a register on a `clk` path | <= 32 loads | tile 28, top 32 |
| Clock-path transition, every clock pin | 75 ps at SS, TT and FF | worst 57.8 ps at SS and 46.3 ps at TT over the flat top, 57.6 ps at SS in the tile |
| Tile outline | near square, at most 8,500 um2 | 94.554 x 89.100 um, 8,424.8 um2 |
| Top outline | L, 1.3:1, notch 35% x 40%, at most 165,100 um2 | 463.104 x 356.400 um, a bounding box of 165,050.3 um2 (the L covers 141,894 um2), notch 35.1% x 40.0% |
| SLVT share at each level | <= 25% | tile 3.6%, top 3.8% |
| Static IR drop | tile 1%, top 2% | tile 0.25%; top 1.26% on VDD, 1.37% on VSS |
| Power at the workload | reported | tile 1.64 mW, top 86.5 mW |
| Cells at synthesis | tile 52,000, top 28,000 | tile 26,248, top 23,714 |
| DRC, LVS | no class beyond a stock block's | both levels pass |

## What is signed off and what is open

The RTL is frozen at commit `3227825` (RTL freeze in the specification).

Signed off in `release-1`:

- `dpd_tile`: `SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record`. Setup +236.9 ps at SS, hold +10.6 ps at FF, drop 0.25%, clock slew at TT 27.6 ps, 1.64 mW at the workload.
- `dpd_top`: `SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record`, on the tile's views and GDS of the same run. Setup +63.0 ps at SS, hold +9.6 ps at FF, drop 1.26% on VDD and 1.37% on VSS, clock slew at TT 34.5 ps, port skew 20.5 ps, 86.5 mW at the workload. Lock was applicable and passed at both levels.
- Every own check of `make signoff` passed on the final layouts: scan shift through all 5 chains of the top and 2 of the tile (52,055 and 5,631 flops), the four-state reset run, flat timing in both modes (func setup +53.4 ps at SS, hold +10.0 ps at FF), boundary timing of every tile pin flat against the tile's views, the timing models against flat timing in every port group, latency, fanout, lane stage balance, outline and pin sides, and clock slew at every clock pin at SS, TT and FF in both modes. Each of them fails on a broken input in `make own-checks-bad`, which ran on layouts identical to the run's (same final DEF).
- The testbench passes its eight runs on the RTL and in sign-off's gate simulation of both levels; coverage is 99.7% of lines and 98.7% of branches; the bench catches 29 of 30 mutants and 19 of 20 in control logic at the top, 29 of 30 and 18 of 20 at the tile.

Open and limits:

- `signoff/pending` holds no row: run `release-1` missed no check.
- The SRAMs have typical-only timing and power views, read at every corner and derated by 10%. Timing through the memories, the models' minimum period and the drop figures rest on them and are estimates.
- DRC of the top ran on the windows that sign-off samples for a die of its size (339 of its 1,692 windows, 0 violations; 118,197 markers lie in 19 rules that stock blocks break too), not on the whole die.
- Five mutants survive that no port can show under Interface's rules; their reasons are in [tb/README.rst](tb/README.rst) (Surviving mutants).
- The top's abstract obstructs M8, M9 and the pad layer over the whole L, so the chip's bumps over the macro must be placed against its M9 supply straps as the Integration notes give them (Supply feed).
- 1,753 of the top's 4,861 hold buffers stand behind input ports, whose minimum delay of 0 ps counts from the registers' mean clock arrival (`runs/hold-buffers-1.rst`).

## Hand-off views

`make handoff` writes the views that chip integration takes into `build/handoff/` and prints their SHA-256 sums: the GDS, LEF, timing models at SS and FF, routed netlists and SPEF of both levels, and plain SDC for each level and mode with the port budgets resolved. It reads each SDC back in a fresh timing session and fails where a view is missing or empty, or where the readback differs from the project's constraints. The Integration notes in [doc/integration.rst](doc/integration.rst) describe each view, the budgets, clocks, supply feed and scan. 

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. It carries the layouts of run `release-1` (commit `230bff7`): the release adds only documents, records and report rules that no layout stage reads, and its layout stages rebuild nothing in the run's build folder (`runs/release-1.rst`). [doc/release.rst](doc/release.rst) lists the hand-off views with the checksums that `make handoff` printed, and what is open.

## Using the repository

The project needs the tools that its machine provides: the sign-off command `signoff` (the project's sign-off, which no project file copies or wraps), OpenROAD and OpenSTA, Yosys, KLayout, Verilator, Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command (run by `.ci/run`): model self-checks, sign-off's lock, design, bench, coverage and mutant checks at both levels, both flows through global placement with their floorplan checks and equivalence, and sign-off's early checks |
| `make signoff` | both levels rebuilt to GDS, the sign-off command on each, and the project's own checks on the final layouts; `RECORD=1` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff/`, with their readback and checksums |
| `make final-tile final-top` | both levels to GDS, with netlists, SPEF, LEF and timing views |
| `make own-checks`, `make own-checks-bad` | the own checks on the current layouts, and each check on its broken input |
| `make bench` | the testbench's eight runs in the simulator |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the specification, the interface, the microarchitecture, the design review, the integration notes, the verification guide and the release. `runs/` keeps the table of runs (`runs.csv`), sign-off's figures (`signoff.csv`) and a record of each run that decided something.
