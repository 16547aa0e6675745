Top route: first whole sign-off run
===================================

Run ``top-route-2`` is the layout of commit ``54e185d`` with the two fixes of ``top-route-1``, signed off whole with the bump feed points of ``5e7b436``. The run took 55 minutes, 40 of them in DRC. Timing, electrical limits, parasitics, routing, grid, placement, macros, crossings and LVS passed::

    PASS  slack        48 of 48 items passed, 1411 s
    PASS  lvs          7 of 7 items passed, 542 s
    figures: ... setup_slack_ns=0.077952 hold_slack_ns=0.004134 ...
    SIGNOFF FAIL dpd_top (not signed off): 15 passed; failed: design, bench, coverage, mutants,
      gatesim, equiv, rtl, power, ir, drc, clocks, levels, goals, record

The failures fall into five causes.

The bench, coverage, mutants, gate simulation, power, drop and goals checks could not run, because the commit did not yet hold the top's testbench package. It has been committed since.

Equivalence and the RTL check found four tile inputs that differ from the RTL::

    fail macros: 4 of 2648 macro inputs differ from the synthesised netlist: g_tile[4].u_tile/scan_in[0],
      g_tile[4].u_tile/scan_in[1], g_tile[0].u_tile/scan_in[0], g_tile[0].u_tile/scan_in[1]

Scan stitching puts the top's own flops of chains 0 to 3 in front of the first tile of each chain, so these pins are rewired on purpose. They are now listed under ``[[inserted]]`` with the scan ports. The design check wanted the tile among the design description's macros, where it now stands.

The clock check found 148 register clock pins over the 60 ps limit at TT::

    fail slew/func/TT: 92.451 ps (at most 60), u_weight_fetch.g_bank[5].used_copy[3]$_DFF_P_/CLK; 148 of 7307 pins over

These were the registers of the six leaves that a memory had joined after the tree, whose wire to the memory's pin slowed the leaf's edges. Each memory now gets a buffer of its own beside its leaf, fed from the net above it. The banks then arrive 10 to 15 ps after the registers' mean clock arrival at SS, where they arrived 22 to 49 ps after it.

DRC found one rule that stock blocks do not break::

    fail rule/M7.W.5: 1132 of 'Min. vertical width of M7 : 44nm' at (305.24, 149.57) in dpd_top ... stock blocks have none

The stacked vias that join each tile's M6 straps to M8 used the kit's wide power cut between M6 and M7. As one cut across the 0.288 um strap, it leaves a bar of M7 0.288 um wide and only 32 nm high. The grid now leaves the wide cuts out of these stacks, and the vias are plain cuts with their own enclosure. The checked windows held 95,951 markers of the rules that stock blocks break too.

The levels check needs the tile's own whole run, which did not exist yet, and the record check needs a row written by ``--record``.

=======================  =================
Figure (sign-off)        ``top-route-2``
=======================  =================
Setup at SS              77.9 ps
Hold at FF               4.1 ps
Clock skew               68.2 ps
Port skew                15.2 ps
Clock slew at TT         92.5 ps
DRC beyond stock rules   1,132 (M7.W.5)
=======================  =================

DRC ran on 339 of the die's 1,692 windows.
