Microarchitecture
=================

Inside ``dpd_top`` the design is split into the modules below, which are joined by the internal buses described here. The behaviour at the ports is specified in Interface.

Modules
-------

===================  ===========================================================================
Module               Contents
===================  ===========================================================================
``dpd_pkg``          constants used by every unit
``dpd_top``          reset synchronizers and reset tree, unit instances, eight ``dpd_tile``
``input_stage``      pin registers, group check, framing and overrun counts, history count,
                     line writes into the input buffer (2 x ``sram_256x128``)
``feeder``           block formation, tap line reads, per-tile feed with slot mask
``sequencer``        set snapshot, block start, layer walk, per-word control, bank read address,
                     free cycles for bank writes, a block start held for a waiting word
``weight_fetch``     eight ``sram_256x64`` banks, posted write buffer
``output_stage``     result collection, sequence tags, valid delay line, output registers
``register_file``    configuration registers and counters, address decode
``capture_unit``     two ``sram_2048x39``, SECDED encode and decode, bit injection, readout
``ring_node``        ring forwarding, request parsing, response insertion, handshake with the
                     compute domain
``dpd_tile``         lanes, window, staging, result rows
``clock_gate``       wrapper of ``ICGx1_ASAP7_75t_L``
``sync_2ff``         two-flop synchronizer
``reset_sync``       reset synchronizer, asynchronous assertion and synchronous release
``sram_*``           wrappers of the kit's fakeram macros
===================  ===========================================================================

Configuration bus
-----------------

The compute side of ``ring_node`` makes one access at a time to ``register_file`` on the configuration bus, in the ``clk`` domain:

====================  =====  ====================  ==========================================
Signal                Width  Driven by             Meaning
====================  =====  ====================  ==========================================
``cfg_req_valid``     1      ``ring_node``         one-cycle request strobe
``cfg_req_write``     1      ``ring_node``         write (1) or read (0)
``cfg_req_address``   16     ``ring_node``         register address
``cfg_req_data``      32     ``ring_node``         write data
``cfg_rsp_valid``     1      ``register_file``     one-cycle response strobe
``cfg_rsp_status``    2      ``register_file``     0 ok, 1 busy, 2 error
``cfg_rsp_data``      32     ``register_file``     read data, zero unless an ok read
====================  =====  ====================  ==========================================

The response comes at least one cycle after the request and within 16 cycles. Request fields are held stable from the strobe until the response. ``register_file`` forwards addresses 0x0010 to 0x001F to ``capture_unit`` on a bus of the same form with the prefix ``cap_``, and returns its response.

Ports of ``ring_node``
----------------------

======================  =========  =====  =================================================
Port                    Direction  Width  Meaning
======================  =========  =====  =================================================
``ring_clk``            in         1
``ring_rst_n``          in         1      ring reset, already synchronized to ``ring_clk``
``ring_in_valid``       in         1
``ring_in_data``        in         32
``ring_out_valid``      out        1
``ring_out_data``       out        32
``clk``                 in         1
``rst_n``               in         1      compute reset from the reset tree, synchronous
``cfg_*``                                 configuration bus, requester side
======================  =========  =====  =================================================

Ports of ``capture_unit``
-------------------------

======================  =========  =====  =================================================
Port                    Direction  Width  Meaning
======================  =========  =====  =================================================
``clk``                 in         1
``rst_n``               in         1      compute reset from the reset tree, synchronous
``scan_en``             in         1      test enable of the unit's clock gate
``taken_valid``         in         1      a group was taken (one cycle per group)
``taken_data``          in         256    the taken group's samples
``released_valid``      in         1      a group's outputs are released (one cycle)
``released_data``       in         256    the released outputs
``cap_*``                                 capture bus, responder side
======================  =========  =====  =================================================

``taken_*`` may lag the input pins by a fixed number of cycles, and ``released_*`` may lag the output pins in the same way. The capture unit relies only on their order.
