Top hold buffers: memories clocked ahead of the registers
=========================================================

Run ``top-route-8`` (commit ``f74875a``) held 6,521 hold buffers in the top. The Specification expected most of them at the fakeram inputs, which need 50 ps of hold. ``make hold-buffers-top`` (``scripts/hold_buffers.tcl`` and ``scripts/hold_buffers.py``) follows each hold buffer of the final top forward to the endpoints that it reaches, and back to the start of its paths, and finds the stage whose database first holds it. In ``top-route-8`` the memory inputs took 1,559, the top's registers 4,838 and the tiles' inputs 23::

    Endpoint class           cts     grt     drt     eco   Total
    memory inputs           1395     164       0       0    1559
    tile inputs                0      23       0       0      23
    top scan inputs (SI)    1120     650       0       0    1770
    top register data       1803    1265       0       0    3068
    no endpoint              101       0       0       0     101
    Total                   4419    2102       0       0    6521

Of the 3,068 at register data, 1,804 sit behind input ports, whose minimum delay of 0 ps counts from the registers' mean clock arrival, 968 between registers and 296 behind tile outputs. The memories were clocked 2 to 18 ps after the registers' mean at FF, and the capture memories 95 to 101 ps after it.

Cause and fix
-------------

The memories are now hung on the registers' tree at least 50 ps ahead of the registers' mean at FF (``sram_clock_lead``), as the Specification derives under Clock trees. Each branch starts with a buffer on a tree net and climbs the tree until it arrives that early. Two more causes came out of the first builds and were fixed in the flow:

* Hold repair at global route with a margin of 3 ps padded every end that met hold narrowly, 3,690 buffers for 112 ends. It now repairs only what misses, and the ECO on the routed database restores a margin of 6 ps.
* A branch that reached the capture unit's clock-gate output loaded the gate with a long wire, 77 ps of slew at SS against the 75 ps limit. Branches now climb only nets that a buffer drives, and the capture memories stay behind their gate, 35 to 58 ps after the mean at FF.

Results
-------

The layout after the change is that of run ``release-1`` (commit ``230bff7``, ``runs/release-1.rst``). The table was taken by ``make hold-buffers-top`` from a build at commit ``b800839`` whose final DEF is identical to the run's::

    Endpoint class           cts     grt     drt     eco   Total
    memory inputs            368       1       0      23     392
    top scan inputs (SI)     713      66       0     588    1367
    top register data       1827     824       0     218    2869
    output ports             145       0       0      70     215
    no endpoint               18       0       0       0      18
    Total                   3071     891       0     899    4861

The 392 left at memory inputs are mostly those of the two capture memories. 1,753 of the buffers at register data still sit behind input ports, which the change does not touch.

==============================  =================  =================
Top                             ``top-route-8``    ``release-1``
==============================  =================  =================
Hold buffers                    6,521              4,861
Cells after layout              37,168             36,107
Setup at SS, flow               47.5 ps            49.6 ps
Setup at SS, sign-off           54.2 ps            63.0 ps
Hold at FF, sign-off            6.1 ps             9.6 ps
Power at the workload           86.0 mW            86.5 mW
==============================  =================  =================

Both levels keep their port budgets: sign-off's slack and clocks checks, which judge the ports against their budgets, pass at both levels in run ``release-1``. The change is kept.

The figures of ``top-route-8`` and ``release-1`` come from different flows as well: ``release-1`` also carries the 75 ps clock-path limit, the sized tree buffers and the tile's new tree. A build of the top with the tile of ``release-1`` and the clock tree and repair margins of commit ``7ff263f``, without the lead, held 5,404 hold buffers and met setup by 45.1 ps on the flow's extraction. The paths into the memories lose the lead at SS, and ``make memory-paths`` on the layout of ``release-1`` gives them at least 153.1 ps of setup slack there (the weight bank of tile 5), and the paths out of the memories at least 465.1 ps. At FF the memory inputs keep 32.7 ps of hold or more.
