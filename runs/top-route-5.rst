Top route: second whole sign-off run
====================================

Run ``top-route-5`` is the layout of commit ``fb58a12``, with the fixes of ``top-route-2``, the tile's scan inputs left as the RTL has them, and the ECO's 10 ps setup margin. The routed layout came out at -23.4 ps of setup on the flow's extraction, and the ECO repaired it to +10.2 ps. The whole sign-off run took 72 minutes and passed 25 checks, among them the bench, coverage, mutants, gate simulation, equivalence, DRC, LVS, timing and the goals::

    PASS  drc          3 of 3 items passed, 4308 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL dpd_top (not signed off): 25 passed; failed: crossings, ir, levels

Three checks failed.

The crossing check found chain 4 ending on the first stage of the acknowledge synchronizer::

    fail synchroniser/u_ring_node.request_toggle: ... stage 1 of 2 (u_ring_node.u_acknowledge_sync.u_toggle_sync.first_stage)
      must feed one flip-flop of its own clock and nothing else, and feeds scan_out[4], ...

Scan stitching keeps a chain from ending on such a stage, but looked only at the cell driving the flop's D pin. Here the toggle reaches the stage through an inverter, because the scan flops have only QN. The test now looks back through buffers and inverters.

The drop check found both rails over the top's 2% share, worst at the memories::

    fail drop/VDD: 4.5704 % (at most 2), 32 mV at u_weight_fetch.g_bank[7].u_bank.u_ram (107.416, 55.728)
    fail drop/VSS: 6.6756 % (at most 2), 46.7 mV at u_input_stage.u_buffer_low.u_ram (147.736, 44.064)

The standard cells lost up to 17 mV on VDD and 23 mV on VSS, and the tiles up to 10 and 18 mV. A drop estimate of the final top, fed at the same bumps, was then added to the flow (``make drop-top``), and grid settings were judged by it. Its activity is the timer's default, so it reads higher than sign-off on the cells, and lower on the memories, whose power is fixed.

=====================================  ==========  ==========
Grid (drop estimate, worst of cells)   VDD         VSS
=====================================  ==========  ==========
M5 every 10.8 um, M9 1.2 um, 40 um     55.1 mV     51.1 mV
M5 every 5.4 um                        27.2 mV     49.4 mV
and M9 2.4 um wide                     34.6 mV     25.2 mV
and bumps every 30 um                  19.0 mV     18.4 mV
=====================================  ==========  ==========

With the last grid the memories read 8.8 and 6.4 mV in the estimate, against 20.1 and 49.4 mV at first. Splitting the memories' stacked vias more finely than every 5.4 um left their straps unconnected, so that pitch stays.

The levels check read the tile's own whole run as failed, on its missing record row alone. The tile's whole run has to pass or stand open before the top's can.

=======================  =================
Figure (sign-off)        ``top-route-5``
=======================  =================
Setup at SS              19.0 ps
Hold at FF               8.7 ps
Clock skew               38.1 ps
Port skew                16.5 ps
Clock slew at TT         34.9 ps
Power (workload)         85.9 mW
Drop                     4.57% VDD, 6.68% VSS
Throughput, latency      132.84 MSps, 94 cycles
=======================  =================

DRC ran on 339 of the die's 1,692 windows, and its 97,486 markers lie in rules that stock blocks break too.
