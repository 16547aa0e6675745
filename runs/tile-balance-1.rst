Tile balance: leakage recovery to a setup floor
===============================================

Run ``tile-balance-1`` rebuilt the tile from synthesis to GDS at commit 1e3ab02 with ``make final-tile``.
The clock-tree stage now recovers leakage after its setup and hold repair. Every path whose setup slack is
above 240 ps is sized down or moved to RVT until it nears that floor. The lane stages were 148 ps apart
because the output shift stage is light mux logic, so it kept far more slack than the adder stages. The
recovery slows it to their level, and the stages now end 17.8 ps apart on the routed tile against the 50 ps
that ``make stage-balance`` allows.

The RVT cells are loaded in every step but barred from all except the recovery. Registers and clock gates
stay LVT, and so does every buffer of the clock tree (249 buffers). The recovery was first run with its logic
rebuilding on, which rebuilt 2,524 cones of logic and left a port path 26 ps under the floor. With pin swaps
and rebuilding off, it changed only sizes and flavours::

    [INFO RSZ-0051] Resized 16982 instances: 317 up, 0 up match, 2030 down, 14635 VT
    cts: 16206 RVT cells after leakage recovery

Fill takes the filler of each flavour, so RVT fillers are now listed as well. The GDS merge finds the
flavours in the DEF and reads the RVT cell layouts::

    gds: flavours L R SL from asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_SL_220121a.gds

Results
-------

Worst setup slack of each lane stage at SS, from ``make stage-balance``. The tree column uses
``TILE_LAYOUT=cts TILE_CLOCK_TREE=1`` and wires estimated from the placement, and the routed column uses
``CHECK_LAYOUT=final``. The routed figures before the change come from run ``tile-route-1``.

============  ==============  ==============  ==============  ==============
Stage         Tree, before    Tree, after     Routed, before  Routed, after
============  ==============  ==============  ==============  ==============
Operand       239.3 ps        238.6 ps        251.0 ps        244.1 ps
Term          229.6 ps        240.1 ps        236.8 ps        244.1 ps
Accumulate    249.9 ps        242.0 ps        254.9 ps        252.0 ps
Output shift  378.0 ps        259.3 ps        384.7 ps        258.4 ps
Window write  248.0 ps        262.6 ps        269.8 ps        261.9 ps
Spread        148.4 ps        24.0 ps         147.8 ps        17.8 ps
============  ==============  ==============  ==============  ==============

==============================  ==============  ==============
Routed tile                     Before          After
==============================  ==============  ==============
Setup at SS, flow               236.8 ps        231.4 ps
Setup at SS, sign-off           241.7 ps        235.1 ps
Hold at FF, sign-off            8.4 ps          8.5 ps
Cells (no fill or taps)         28,789          28,654
Cell area                       4,590.8 um2     4,533.7 um2
Cells by flavour, LVT/RVT/SLVT  98.4/0/1.6%     39.9/56.6/3.6%
Leakage at TT                   44.2 uW         39.0 uW
Router and DRC markers          0               0
==============================  ==============  ==============

The worst path of the routed tile is now an input port path (``wt_data[32]`` into a lane's
``select_high_q``), which is no lane stage. Leakage comes from the timer's power report at TT on the
netlist alone, with the default activity, so only its leakage column is meaningful. Combinational leakage
fell from 18.3 to 13.3 uW, and the registers' 20.5 uW did not change because they stay LVT.

Sign-off ran ``--only slack,electrical``. Both groups passed (30 of 30 and 13 of 13 items), at 235.1 ps setup
and 8.5 ps hold. The other groups were not run on this layout, so equivalence, DRC, LVS, power and drop of
the recovered tile are unchecked.
