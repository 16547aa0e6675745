Flat timing of the final layouts of release-1
=============================================

Run ``release-1`` (commit ``230bff7``, ``runs/release-1.rst``) ran flat timing and boundary timing on its final layouts as own checks of ``make signoff``: the top's routed netlist over the eight tiles' routed netlists, each with its extracted parasitics (``read_spef -path`` for every tile copy) and propagated clocks. Setup was timed at SS and hold at FF in both modes. In the shift mode the scan enable was held at 1 on the scan flops alone, so that the registers behind the clock gates were timed too. Every part passed::

    flat timing: func setup at SS 53.4 ps, met
    flat timing: func hold at FF 10.0 ps, met
    flat timing: shift setup at SS 6094.2 ps, met
    flat timing: shift hold at FF 10.0 ps, met

The worst paths of each mode and corner, from ``build/checks/flat-timing/*/paths.txt`` of the run:

=========  =========  ===========  ==================================================  ==================================================
Mode       Check      Slack        Startpoint                                          Endpoint
=========  =========  ===========  ==================================================  ==================================================
func       setup, SS  53.4 ps      ``u_register_file.check_table[4]``                  ``u_register_file.check_valid``
func       setup, SS  88.0 ps      ``u_feeder.entry_set[5]``                           ``u_register_file.missing_results[15]``
func       hold, FF   10.0 ps      ``ring_in_data[10]`` (port, ``ring_clk``)           ``u_ring_node.flit_data[10]``
func       hold, FF   10.7 ps      ``g_tile[0].u_tile/u_results.iq_low_q[4]``          ``g_tile[0].u_tile/u_results.iq_low_q[2]``
shift      setup, SS  6,094.2 ps   ``ring_in_valid`` (port, ``ring_clk``)              ``u_ring_node.reply_data[29]``
shift      hold, FF   10.0 ps      ``ring_in_data[10]`` (port, ``ring_clk``)           ``u_ring_node.flit_data[10]``
=========  =========  ===========  ==================================================  ==================================================

The top's sign-off, which times the tiles through their views, gave setup 63.0 ps at SS and hold 9.6 ps at FF. The setup figures differ in their reference more than in their paths: flat timing counts the port budgets from the mean clock arrival over every register, the tiles' included, and sign-off over the top's own registers, and sign-off extracts its own parasitics.

Boundary timing compared the worst slack through every tile pin, flat and through the tile's views, in the same sessions. At no pin were the views kinder than flat timing by more than 0.3 ps, once a port path's shift of its budget's reference (up to 2.7 ps) is taken off. Where the views were harsher, by up to 24.5 ps at the ``fd_*`` inputs in setup and 17.7 ps at ``scan_out[0]`` in hold, they are pessimistic and pass. The views therefore need no change.

======  ==========  ===============  ===============  =====================================
Mode    Check       Worst flat       Worst views      Kindest difference (views less flat)
======  ==========  ===============  ===============  =====================================
func    setup, SS   105.2 ps (scan)  103.2 ps         +0.1 ps
func    hold, FF    32.4 ps (rs)     32.5 ps          +0.3 ps
shift   setup, SS   6,328.5 ps       6,327.1 ps       +0.2 ps
shift   hold, FF    32.4 ps (rs)     32.5 ps          +0.3 ps
======  ==========  ===============  ===============  =====================================

The flat setup of the ``fd_*`` group at SS (197.8 ps) lies above the ``scan`` group's in that mode, so the table gives the worst group. Of the 1,936 tile pins, 168 in the functional mode and 160 in shift carry no timed path (tied or unread pins), the same pins in both sessions.
