# Moretonbay-DPD

Moretonbay-DPD is the neural-network predistortion array of an 8T8R radio transmitter, built as an ASAP7 hard macro clocked at 1.0625 GHz (941 ps). Each of its eight antennas has a small time-delay network that takes delayed I/Q samples of its own stream and of its two neighbours, so that the block corrects the coupling between adjacent power amplifiers as well as each amplifier's own distortion. Eight copies of one MAC tile (`dpd_tile`, 16 lanes with exact 40-bit accumulation of FP8 E4M3 weights) sit under a top (`dpd_top`) that holds the input stage, feeder, sequencer, weight banks, output stage, capture unit, register file and register-ring node, with 12 SRAMs.

![Routed top](doc/dpd_top_routed.png)

The L-shaped top, routed (run `top-route-8`). The eight tiles stand in three columns, the SRAM banks beside each tile's weight pins, the input buffer at the south end of the spine and the capture memories along the east edge. The northeast notch is kept free for the transmit framer.

## Targets and results

Figures come from the runs named beside them; `runs/runs.csv` gives each run's commit, and `runs/NAME.rst` its record. Timing is sign-off's, with extracted parasitics and 5% OCV, unless the run is a placement.

| Target (the specification's) | Limit | Measured | Run (commit) |
|---|---|---|---|
| Compute clock, setup at SS 0.63 V 100 C | 941 ps, slack >= 0 | tile +235.1 ps, top +54.2 ps | tile-route-2 (8380ea2), top-route-8 (f74875a) |
| Hold at FF | slack >= 0 | tile +8.5 ps, top +6.1 ps | tile-route-2, top-route-8 |
| Throughput per antenna | >= 132.8 MSps | 132.84 MSps | bench `workload`, top-route-8 |
| Latency, input port to output port | <= 96 cycles, constant | 94 cycles in every run | bench, top-route-8 |
| Lane stage balance at SS | within 50 ps | 17.8 ps (244.1 to 261.9 ps) | tile-balance-1 |
| Fanout of a register on a `clk` path | <= 32 loads | tile 28, top 31 (placed) | own-checks-1 |
| Tile outline | near square, 54% | 94.554 x 89.100 um, core 1.06:1, 55% placed | tile-balance-1 |
| Top outline | L, 1.3:1, notch 35% x 40% | 463.104 x 356.400 um (1.30:1), notch 35.1% x 40.0% | top-route-8 |
| Plain channels between tiles | <= 12 um | 8.1 um | top-route-8, floorplan check |
| Pin sides, routing layers | as specified | met | floorplan check, sign-off routing |
| SLVT share at each level | <= 25% | tile 3.6%, top 4.9% (placed) | tile-balance-1, top-place-5 |
| Static IR drop | tile 1%, top 2% | tile 0.19%; top 1.26% VDD, 1.14% VSS | tile-route-2, top-route-8 |
| Cells at synthesis | tile 52,000, top 28,000 | tile 26,248, top 23,761 | synthesis logs |
| DRC, LVS | no class beyond a stock block's | both levels pass | tile-route-2, top-route-8 |

## What is closed and what is open

The RTL is frozen at commit `3227825` (see RTL freeze in the specification).

Closed:

- `dpd_tile` is signed off: a whole `signoff run signoff/dpd_tile.toml` on the layout of run tile-route-2 (commit 8380ea2) ended SIGNOFF PASS, with every check passed (function, equivalence, crossings, timing in both modes at SS and FF, layout, drop, DRC and LVS). Its figures are in `runs/signoff.csv`.
- The testbench passes all eight runs on the RTL and on both levels' synthesized netlists, and on the tile's final netlist; coverage is 99.7% of lines and 98.7% of branches; the bench catches 28 of 30 mutants and 18 of 20 in control logic.
- The project's own checks pass: scan shift through every chain of both levels, the four-state reset run, fanout, latency, lane stage balance, outline and pin sides. No constraint limits clock-path slew, so that check has nothing to measure.

- `dpd_top` is signed off: its whole run top-route-8 (commit f74875a, with the tile's views of tile-route-2) ended SIGNOFF PASS, with setup +54.2 ps at SS, hold +6.1 ps at FF and a drop of 1.26% on VDD and 1.14% on VSS. Its figures are in `runs/signoff.csv`.

Open (listed in `signoff/pending`):

- Flat timing across the hierarchy has so far run only on the placed top, where hold at FF missed by 14.8 ps on the SRAM inputs before the clock tree and hold repair; it has to be run on the final top.
- Four surviving mutants change no port under the interface's rules: their reasons are in `tb/README.rst`.
- DRC of the top was sampled on 339 of its 1,692 windows, as sign-off does for a die of that size.

Figures that rest on the SRAMs' typical-only timing views are estimates, derated by 10%.

## Using the repository

You need the tools that the machine provides: the sign-off command `signoff` (the project's sign-off, which no project file copies or wraps), OpenROAD, Yosys, KLayout, Verilator and Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), which also gives their versions and the step that each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-checks, sign-off's lock, design, bench and mutant checks at both levels, the tile and top flows through global placement with their floorplan checks and equivalence, and sign-off's early checks |
| `make` | synthesis, placement, equivalence and floorplan checks of both levels |
| `make final-tile final-top` | both levels to GDS, with netlists, SPEF, LEF and Liberty |
| `make handoff` | the hand-off views in `build/handoff/` |
| `make signoff` | every level rebuilt from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make own-checks` | scan shift, four-state reset, flat timing, latency, fanout, stage balance, outline and clock slew checks |
| `make bench` | the testbench's eight runs in the simulator |

`build/` holds every result and is not committed. The documents are in [doc/](doc/index.rst): the specification, the interface, the microarchitecture, the design review table, the integration notes and the verification guide. `runs/` keeps the table of runs and a record of each run that decided something.
