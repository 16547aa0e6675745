Top hold buffers: port registers, scan order and estimates
==========================================================

Run ``release-1`` left 4,861 hold buffers in the top (``runs/hold-buffers-1.rst``). ``make hold-buffers-top`` put 1,753 of them behind the sample inputs, 1,367 at the top's scan inputs, 392 at memory inputs and 875 behind memory outputs. Run ``hold-2`` takes the same tile and floorplan and changes only the clock tree, scan and repair stages.

Causes
------

Sample inputs. The minimum input delay of 0 counts from a reference register at the registers' mean clock arrival. Its early clock meets the late clock of the capturing register, and no common path is credited, so on-chip variation alone takes some 26 ps at FF. The pin registers also hung at the end of the tree's slowest branch, about 30 ps after the mean. On the layout of ``release-1``, with its own SPEF at FF::

    241.2  clock network delay (propagated)      reference u_output_stage.result_iq[38]
    286.8  clock network delay (propagated)      u_input_stage.data_q[242]
    333.5  data arrival time                     8 hold buffers
     31.7  slack (MET)

Every one of the 264 pin registers kept at least 31.7 ps of hold slack at the end (median 35.7 ps), so about three buffers a port were more than the routed layout needs. The padding came from the estimates at which hold is repaired. The stage estimates leave the extraction rules out. On the tree's long-wire stages they read the clock slower than extraction does, and they do so more on the branch of the pin registers than on that of the reference. For the path to ``data_q[69]`` the gap between the capturing clock and the reference read 48.9 ps at the clock tree, 73.7 ps at global route and 45.6 ps once extracted. Global route found ``data_q[69]`` 13.2 ps short where the clock tree stage had left 12.2 ps in hand, and padded it again.

Scan inputs. The chains are stitched by place after global placement, so consecutive flops often sit on different leaves. Where a flop is clocked later than the flop before it, the skew is paid in hold buffers at its SI.

Memories. Each memory climbs the tree in steps of one tree buffer until it leads the mean by 50 ps. The last step often went much further (input buffers 86 and 108 ps ahead at FF), and the registers fed by the memories' outputs were then padded for the surplus.

Fixes
-----

* The registers behind ``in_*`` are found by query from the ports. They are moved, leaf by leaf, onto a buffer of their own fed from higher in the tree, so that they are clocked 20 to 30 ps ahead of the mean at FF (``port_register_lead``, ``port_register_window``). Where one step up lands too early, buffers are added at the end of the branch.
* Once the tree stands, the top flops of each chain are stitched again, leaf by leaf. The next leaf or flop is the nearest, counting each ps that it is clocked later than its predecessor as 5 um of wire (``scan_skew_weight``). Every chain keeps its flops, its head and its last flop, so the chain lengths are unchanged.
* Memory branches get buffers at their end when a step lands more than 15 ps beyond the lead (``sram_clock_window``).
* The clock tree and global route stages load the extraction rules before they estimate wires, so their estimates foretell extraction. Hold is then repaired for the skew that the routed tree has.

Results
-------

``make final-top`` and ``make hold-buffers-top``, build of commit ``6b719de``::

    Endpoint class           cts     grt     drt     eco   Total
    memory inputs            188       0       0      43     231
    top scan inputs (SI)      69       0       0     115     184
    top register data        623      42       0    1009    1674
    no endpoint               14       0       0       0      14
    Total                    894      42       0    1167    2103

Of the 1,674 at register data, 361 are behind input ports, 1,208 between registers, 102 behind tile outputs and 3 behind memory outputs.

==================================  ==============  ==============
Top                                 ``release-1``   ``hold-2``
==================================  ==============  ==============
Hold buffers                        4,861           2,103
Behind sample inputs                1,753           361
At top scan inputs (SI)             1,367           184
At memory inputs                    392             231
At output ports                     215             0
Cells after layout                  36,107          33,790
Setup at SS, flow                   49.6 ps         34.1 ps
Hold at FF, flow                    10.1 ps         10.4 ps
==================================  ==============  ==============

``make scan-shift-top TOP_LAYOUT=final TILE_LAYOUT=final`` passed on the restitched chains::

    ok    chains hold 52055 of 52055 scan flops
    scan shift: passed, 5 chains

Open points
-----------

The pin registers now lead the other input-stage registers, which still hang late on the tree, so the line register ``write_data`` reaches 752 of the 1,208 buffers between registers (the output stage's FIFO entries reach 254 and the register file's layer tables 168). Moving the input stage's registers together, with the input buffers ahead of them, should remove most of these. The capture memories stay behind their clock gate, 38.5 and 39.9 ps after the mean at FF, and keep most of the 231 buffers at memory inputs. Setup at SS on the flow fell from 65.9 ps to 34.1 ps (the register file's table check) once the estimates foretold extraction. Sign-off, the timing models and the clock-slew check were not run on this build.
