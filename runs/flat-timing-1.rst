Flat timing 1: the final top against the tile's views at the tile boundary
==========================================================================

Run ``flat-timing-1`` measures the layout of run ``top-route-8`` (commit ``f74875a``): the final top and tile
netlists and SPEF of that run's exported tree, its tile views ``dpd_tile_ss.lib`` and ``dpd_tile_ff.lib``, and
the constraints of that commit. The top signs off with each tile replaced by those views. Here it is timed
twice in every mode, once flat with the eight tiles' netlists and parasitics and once over the views, and the
worst slack through each of the 1,936 tile pins is compared. The comparison ran as::

    make boundary-timing CHECK_LAYOUT=final TILE=build/dpd_top/runs/top-route-8/build/dpd_tile \
      TOP=build/dpd_top/runs/top-route-8/build/dpd_top CHECKS=build/boundary CHECK_THREADS=4 \
      BOUNDARY_CONSTRAINTS=build/dpd_top/runs/top-route-8/constraints

It took 14 minutes on 4 threads, about three of them for each flat session. The constraints were taken from
the exported tree so that the figures belong to the layout's own commit.

Flat timing
-----------

``make flat-timing`` on the same layout met every check. None of the worst paths crosses a tile boundary.

====================  =====================================================  ==============================================================  ===========
Mode and check        Startpoint                                             Endpoint                                                        Slack (ps)
====================  =====================================================  ==============================================================  ===========
func, setup at SS     ``u_register_file.check_table[49]$_DFFE_PP_``          ``u_register_file.check_valid$_DFFE_PP_``                       47.6
func, hold at FF      ``u_output_stage.g_antenna[0].u_fifo.entry[106]``      ``u_output_stage.g_antenna[0].u_fifo.entry[79]``                8.5
shift, setup at SS    ``ring_in_valid``                                      ``u_ring_node.reply_data[28]$_DFFE_PP_``                        6,121.4
shift, hold at FF     ``u_output_stage.g_antenna[0].u_fifo.entry[106]``      ``u_output_stage.g_antenna[0].u_fifo.entry[79]``                8.5
====================  =====================================================  ==============================================================  ===========

Note that the shift figures leave out every register behind a tile's clock gate. The shift constraints hold
``scan_en`` at 1, and a clock gate whose SE is held at 1 passes no clock edge in the timer. The boundary
timing shows the size of the gap: held that way, flat timing reached 1,280 of the 1,936 tile pins in shift
mode, against 1,768 in functional mode. In shift mode the boundary check therefore holds the enable at
the scan flops alone and leaves the gates' enables free. Both sessions then time 1,776 pins.

Boundary comparison
-------------------

Every mode and corner passes. Over the views, no pin is more than 0.5 ps kinder than flat timing once the
port budgets' shift is taken off (see below).

=====================  =======  ==========================================================  =========  =========  =============  ===============
Mode and check         Pins     Worst boundary path (pin, from, to)                         Flat (ps)  Views      Kindest views  Harshest views
                       timed                                                                           (ps)       (ps)           (ps)
=====================  =======  ==========================================================  =========  =========  =============  ===============
func, setup at SS      1,768    ``g_tile[4]`` ``scan_in[0]``, from ``scan_in[2]`` to a      74.7       81.4       +0.3           -29.8
                                lane's ``coarse_low_q[0]`` SI
func, hold at FF       1,768    ``g_tile[3]`` ``sq_rows[1]``, from                          25.6       25.7       +0.5           -16.9
                                ``u_sequencer.sq_rows[13]`` to ``u_control.rows_q[1]``
shift, setup at SS     1,776    ``g_tile[6]`` ``scan_en``, from ``scan_en`` to a lane       6,244.7    6,249.0    +0.3           -29.8
                                gate's SE
shift, hold at FF      1,776    ``g_tile[3]`` ``sq_rows[1]``, as in func                    25.6       25.7       +0.5           -19.8
=====================  =======  ==========================================================  =========  =========  =============  ===============

In shift mode the worst boundary path is the clock gates' enable check on ``scan_en``, which exists only
because the gates' enables are left free. It keeps over 6 ns either way.

Raw, the views were kinder by 6.7 ps on the four scan inputs at the heads of the chains, at ``g_tile[0]`` and
``g_tile[4]``. Their paths start at the top's ``scan_in`` ports, and both sessions agree on every delay of the
path. They differ in where the port budget starts::

    flat    432.8  432.8   clock network delay (propagated)
            425.0  857.8 ^ input external delay
    views   426.3  426.3   clock network delay (propagated)
            425.0  851.3 ^ input external delay

The budgets count from the mean clock arrival at the registers. Flat timing takes the mean over the tiles'
45,048 flops as well, and timing over the views sees only the top's own registers, so in functional mode
the flat budget starts 6.5 ps later at SS and 4.7 ps later at FF (4.0 ps and 0.8 ps in shift mode). The
comparison takes that shift off a pin whose worst path starts or ends at a top port in both sessions, and
reports it. It is not a fault of the views, and ``flow/tile/views.tcl`` needs no change. It does mean that
the top's sign-off counts its input budgets 6.5 ps earlier at SS than the registers' real mean, which
favours input paths and penalizes output paths in setup by that much. The worst such path keeps 74.7 ps flat.

Where the views are harsher, the comparison passes. The largest cases are the ``fd_slot`` inputs of
``g_tile[2]`` at SS (about 700 ps of slack either way) and ``scan_en`` at FF in shift mode, both about 20 to
30 ps harsher over the views.

``make boundary-timing-bad`` gave the check a copy of the slow view whose setup arc at ``sq_start`` is 20 ps
kinder. It failed on all eight tiles::

    FAULT g_tile[0].u_tile/sq_start: views 608.2 ps against 588.1 ps flat, kinder by 20.2 ps
    boundary timing: FAILED, func setup at SS, 8 faults
    PASS: boundary timing with a view 20 ps kinder at sq_start refused the broken input

Not checked
-----------

The typical views were not compared. Paths that neither session times (168 pins in functional mode,
160 in shift mode, the unused ``wt_data`` and ``fd_iq`` bits and, in functional mode, ``scan_en``) are
listed as untimed in both. The memories' timing rests on their typical-only views in both sessions. Flat
timing uses the flow's own SPEF and not sign-off's extraction, so its functional setup (47.6 ps) is not
directly comparable with sign-off's 54.2 ps.
