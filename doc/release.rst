Releases
========

Each release is a commit of the main branch, and its layouts are those of one ``make signoff`` from a clean clone with an empty build folder. To rebuild a release, check out its commit in a clean clone next to the locked files and run ``make signoff`` and then ``make handoff``. The layouts are repeatable: the same commit gives the same final DEF files in any build folder.

=======  ==============  =====================  =================
Release  Commit          Layouts from run       Commit of the run
=======  ==============  =====================  =================
1.0      ``b476944``     ``release-1``          ``230bff7``
=======  ==============  =====================  =================

Release 1.1, with the smaller outline, the register polarity pass and the clock and hold changes, has no release run yet. Its candidate layouts are those of runs ``tile-route-3`` and ``top-route-9`` (``runs/top-route-9.rst``), and the README lists what is closed and open on them.

Release 1.0
-----------

Release 1.0 is commit ``b476944``. It carries the layouts of run ``release-1``, one ``make signoff`` from a clean clone of commit ``230bff7`` with an empty build folder (``runs/release-1.rst``), in which both levels ended SIGNOFF PASS and every own check passed.

The layouts of the release are those of that run. Between ``230bff7`` and the release only documents, records, pictures and report rules that no layout stage reads have changed. Run again at the release commit in the run's own build folder, ``make final-tile final-top`` recomputed the content stamp of every stage, found each equal to the run's, and rebuilt nothing (``runs/release-1.rst``, Release).

Hand-off views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in the run's build folder wrote these files to ``build/handoff/`` and printed their sums:

.. code-block:: text

    225a4077d7ee22381b85d122401660bf8477eaed4b3fce5fff662a812c2c79f9  dpd_top.gds
    e9bb6b34237315f76932ced4c7e603fe5e51cb002056cce185deb33d29afc088  dpd_top.lef
    9bef1b36e8bb0d509779efa509fe3318c593c1d301d0c8eb9be28e3babf85fec  dpd_top_ss.lib
    78c7e47864237573d42045eb3f3cdf74eda6b7a431d674cbdc0bc315279052fb  dpd_top_ff.lib
    b5fb906b4acf1f872c180b786ba81746f5d00786d84d11eda4ef57e44802e4a8  dpd_top.v
    e64fbd625888a25a2991c4d7942b44701eb0488c9b5161c622db9cbf1043eaee  dpd_top_ss.spef
    e64fbd625888a25a2991c4d7942b44701eb0488c9b5161c622db9cbf1043eaee  dpd_top_ff.spef
    48c9116c4c160009e4396460a54cbb162f59262b5df5c4b9f50985f71ac6bc0e  dpd_tile.gds
    5574d465771a4297e01295201965883101078e8ede752d58bdea5f3eeddc6dd7  dpd_tile.lef
    7b2541e2c66c317dc5d14721ab8ead0bba448ec5bcd3184e2a7d18357cfb8057  dpd_tile_ss.lib
    a2efc9e35772d8bce64338cb584336867013a0c37094fdcaf6c93d091481bc2d  dpd_tile_ff.lib
    ca0f65e06a0eb273e7c1b3c9208941e170ad1e7e519f6e2536478a6f2c69c055  dpd_tile.v
    30ca197b0e52e9882ffdde47bd5818d13d8477c6e1ad29ebcf315933555d4f44  dpd_tile_ss.spef
    30ca197b0e52e9882ffdde47bd5818d13d8477c6e1ad29ebcf315933555d4f44  dpd_tile_ff.spef
    c843f745526f3dad14f16d9f412cbc9f5ac59ecf7e7ccf46be6242ad8d91e740  dpd_tile.func.sdc
    383350c45e0775f74f85c670c06f6c3838e4f087052d1c56847cf10e03c59011  dpd_tile.shift.sdc
    3efc9c219f5259c42ef53b3fe48b348a67d8d491d808e9a1837b1956903ee47c  dpd_top.func.sdc
    dd08bb46a9da9ea60aaa759596f45221acf224f56ac5e1fc49ce26ea84b90cd8  dpd_top.shift.sdc

Open in release 1.0
~~~~~~~~~~~~~~~~~~~

* Nothing stands in ``signoff/pending``: run ``release-1`` missed no check.
* The SRAMs have typical-only timing and power views, read at every corner and derated by 10%. Timing through the memories, the models' minimum period and the drop rest on them and are estimates.
* DRC of the top ran on the 339 of its 1,692 windows that sign-off samples for a die of its size.
* Five mutants survive that no port can show under Interface's rules (Surviving mutants in ``tb/README.rst``).
* The top's abstract obstructs M8, M9 and the pad layer over the whole L, so the chip's bumps must be placed by the feed points of the bump plan (Supply feed in the Integration notes).
* 1,753 of the top's 4,861 hold buffers stand behind input ports, whose minimum delay of 0 ps counts from the registers' mean clock arrival (``runs/hold-buffers-1.rst``).
