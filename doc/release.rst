Releases
========

Each release is a commit of the main branch, and its layouts are those of one ``make signoff`` from a clean clone with an empty build folder. To rebuild a release, check out its commit in a clean clone next to the locked files and run ``make signoff`` and then ``make handoff``. The layouts are repeatable: the same commit gives the same final DEF files in any build folder. Since release 1.3 the locked limits take power and drop over the workload's full-rate stream, and the commits of releases 1.0 to 1.2 hold copies of the limits that take them over the whole run. A clean run of one of those commits next to the current locked files therefore fails sign-off's lock check, while ``make final-tile final-top`` still rebuilds its layouts.

=======  ==============  =====================  =================
Release  Commit          Layouts from run       Commit of the run
=======  ==============  =====================  =================
1.0      ``b476944``     ``release-1``          ``230bff7``
1.1      ``d7079b3``     ``release-2``          ``31935af``
1.2      ``4534794``     ``release-5``          ``965a98d``
1.3      ``b954870``     ``release-6``          ``b023890``
1.4      ``e3e070f``     ``release-8``          ``f8639f6``
1.5      ``b35b0ee``     ``release-9``          ``4e9a2f3``
=======  ==============  =====================  =================

Release 1.5
-----------

Release 1.5 is commit ``b35b0ee``. It carries the layouts of run ``release-9``, one ``make signoff`` from a clean clone of commit ``4e9a2f3`` with an empty build folder (``runs/release-9.rst``), in which both levels ended SIGNOFF PASS, with the rows of ``signoff/pending`` accepted by sign-off's lock check, and every own check passed. It lays out one mend of the top's RTL (``runs/rtl-mend-2.rst``, commit ``3dbbd97``): a waiting weight word now holds the start of every block of fewer than four groups whose oldest group has waited 38 cycles or less, so that a word lands, and a whole set loads, at every phase of a steady stream below the full rate. The worst wait from take to block start is 40 cycles, and L stays 94. Sign-off gives the top setup at SS +49.8 ps and hold at FF +14.8 ps, with 2,008 hold cells, and 162.54 mW over the stream, within the goal of 163.57 mW. The tile is that of releases 1.1 to 1.4. Between ``4e9a2f3`` and the release only the reference model and its tests, the top unit bench and its simulator script, documents, records and pictures have changed.

Hand-off views of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in a second clean clone of ``4e9a2f3`` wrote these files to ``build/handoff/`` and printed their sums. Its final DEF files equal those of the run, and its constraints read back within 1 ps at both levels. The tile's views equal those of release 1.4:

.. code-block:: text

    78cb418d76405993c23f5d34937d3284c21ef786536f2cd747373a24d045b283  dpd_top.gds
    f33ad98fdb9553dc020dd9490651795919ce81ffc2b19da86a79483e61ef7625  dpd_top.lef
    5545a21af1478eb71b3f16a8d548d52669326506a725197f92716dbf13029b80  dpd_top_ss.lib
    115bc7b9bbdc0997b66aeccfce8b39c4e12d77c376f81f29464014d42e9de572  dpd_top_ff.lib
    0bd6075c39576ea94b4935c61f5509d3ee709ace4f0e883db0fe553dfd6eee1f  dpd_top.v
    be430c7ebf523c869ae1016d87065a34dcd7220e353156d3c3f11963e41a52d0  dpd_tile.gds
    3d79e8283c22b73211ab5ea53661f83c21242694280f734b69705ffd65845372  dpd_tile.lef
    1a946129b58ccb24180c16b3adedccd2593673d794f00c3b79a5c012940089eb  dpd_tile_ss.lib
    36ba2830d0c2584a7af5c5920eccb195db61ce844a4f0696a3bf1e646d54054b  dpd_tile_ff.lib
    5a26d4f1158a4ecc0d38916bb8c1b0456826ecd9eaa45f2b5660b0031e632109  dpd_tile.v
    855d3866cbb0c5310e510ad2e7bfe6ac62d62362b4e58859dbce62411659e178  dpd_top.spef
    2af7762c45de59465a9799f6b8d25facee6ffe4bb5233acf8ad21a7f10bf4ad7  dpd_tile.spef
    c1596e5164287733e14ce2ec768a4fcc5682dd93508030c369b5f76b53ab9b15  dpd_tile.func.sdc
    ef4e6a2351a64df9ef8f3fb63d328131afb158299db915a323312bcc3dd3b2b3  dpd_tile.shift.sdc
    c84546ee5b66c5e273d0104e64345dd0bec3e6547dcf6aeef33312ee15b9b831  dpd_top.func.sdc
    ac748e9df3023e26a7de88c41d440b202f9e556b0d5fd29348eccf1838417b60  dpd_top.shift.sdc

Release 1.4
-----------

Release 1.4 is commit ``e3e070f``. It carries the layouts of run ``release-8``, one ``make signoff`` from a clean clone of commit ``f8639f6`` with an empty build folder (``runs/release-8.rst``), in which both levels ended SIGNOFF PASS, with the rows of ``signoff/pending`` accepted by sign-off's lock check, and every own check passed. It lays out two mends of the top's RTL (``runs/rtl-mend-1.rst``): the ring node's reset register and the output pins' reset from the compute tree's root register (commit ``fe7b39d``), and a block start held for one cycle for a waiting weight word (commit ``de2fe23``). Sign-off gives the top setup at SS +52.7 ps and hold at FF +14.5 ps, with 2,157 hold cells, and 162.92 mW over the stream, within the goal of 163.57 mW. The tile is that of releases 1.1 to 1.3. Between ``f8639f6`` and the release only documents, records and pictures have changed.

The attempt before it, run ``release-7`` at commit ``158f59e``, failed sign-off's crossing check at the top, because scan chain 4 ended on a synchronizer's first stage (mended in ``f8639f6``).

Hand-off views of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in a second clean clone of ``f8639f6`` wrote these files to ``build/handoff/`` and printed their sums. Its final DEF files equal those of the run, and its constraints read back within 1 ps at both levels:

.. code-block:: text

    46262e09bb146daa4e7207305f803a8cf5a54c589a812c20ffe9ab71b121d90f  dpd_top.gds
    f33ad98fdb9553dc020dd9490651795919ce81ffc2b19da86a79483e61ef7625  dpd_top.lef
    d187456302062a8efd5c4b7613bc12092a68113adab2c0d4de85f6a6d639c7d4  dpd_top_ss.lib
    e48289d0883b9fc80d6e805e036c36c6408bbb60e1b446f057983f186e854784  dpd_top_ff.lib
    4c19db340cdaa58e16071e527eda0ab56bc1dc1f6ec33176d64f08cc0821a5c3  dpd_top.v
    be430c7ebf523c869ae1016d87065a34dcd7220e353156d3c3f11963e41a52d0  dpd_tile.gds
    3d79e8283c22b73211ab5ea53661f83c21242694280f734b69705ffd65845372  dpd_tile.lef
    1a946129b58ccb24180c16b3adedccd2593673d794f00c3b79a5c012940089eb  dpd_tile_ss.lib
    36ba2830d0c2584a7af5c5920eccb195db61ce844a4f0696a3bf1e646d54054b  dpd_tile_ff.lib
    5a26d4f1158a4ecc0d38916bb8c1b0456826ecd9eaa45f2b5660b0031e632109  dpd_tile.v
    2e73a8a37ae996034144b82127e00990b80cc03a4f4c1f5d0733e2a04bc345b3  dpd_top.spef
    2af7762c45de59465a9799f6b8d25facee6ffe4bb5233acf8ad21a7f10bf4ad7  dpd_tile.spef
    c1596e5164287733e14ce2ec768a4fcc5682dd93508030c369b5f76b53ab9b15  dpd_tile.func.sdc
    ef4e6a2351a64df9ef8f3fb63d328131afb158299db915a323312bcc3dd3b2b3  dpd_tile.shift.sdc
    f824404b7eefffae1fd8f3fc06b35f0b49f00f045fc34d6c798a70e67e24a8ba  dpd_top.func.sdc
    1badbdddb5cdbd9cd8a9be1985f1e5ce84fa2042c4b2e7b7534e8d551570bd4e  dpd_top.shift.sdc

Release 1.3
-----------

Release 1.3 is commit ``b954870``. It carries the layouts of run ``release-6``, one ``make signoff`` from a clean clone of commit ``b023890`` with an empty build folder (``runs/release-6.rst``), in which both levels ended SIGNOFF PASS, with the rows of ``signoff/pending`` accepted by sign-off's lock check, and every own check passed. Its locked limits take power and drop over the workload's full-rate stream. Against release 1.2 the top's hold repair pads with the RVT delay cell HB4xp67 to a margin of 13 ps on the routed database, so that sign-off gives hold at FF +11.9 ps (+6.9 ps in release 1.2) with 2,583 hold cells (3,910). Sign-off gives the top 162.92 mW over the stream, within the goal of 163.57 mW that the layouts of release 1.2 drew there (``runs/power-2.rst``). The tile is that of releases 1.1 and 1.2. Between ``b023890`` and the release only documents, records and pictures have changed.

Two attempts came before the run. The one at commit ``ad25a43`` stopped at the top's GDS, since the merge did not read the layouts of the RVT cells (fixed in ``b996fde``), and the one at ``b996fde`` was stopped during the top's sign-off, when trial hold-g showed that the delay cell alone needs fewer hold cells (``runs/hold-slack-1.rst``).

Hand-off views of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in a second clean clone of ``b023890`` wrote these files to ``build/handoff/`` and printed their sums. Its final DEF files equal those of the run, and its constraints read back within 1 ps at both levels:

.. code-block:: text

    95c0557314b7bc85d7c28d30e6ea144b3a54071c158950848bc7b9718cd4479c  dpd_top.gds
    f33ad98fdb9553dc020dd9490651795919ce81ffc2b19da86a79483e61ef7625  dpd_top.lef
    dfc2461085c5f281b7f8e41acb3a6b85edf43fcb5c2cb291c280140f9425b5ea  dpd_top_ss.lib
    751dda881e87d43d57acd11082ba5c1bd231d01153d677d03fb5494e15daefa3  dpd_top_ff.lib
    4dd3cc380949bc50b9bcee103b8b86a08df3428a7ce4e8bd69882b9d4186d77c  dpd_top.v
    be430c7ebf523c869ae1016d87065a34dcd7220e353156d3c3f11963e41a52d0  dpd_tile.gds
    3d79e8283c22b73211ab5ea53661f83c21242694280f734b69705ffd65845372  dpd_tile.lef
    1a946129b58ccb24180c16b3adedccd2593673d794f00c3b79a5c012940089eb  dpd_tile_ss.lib
    36ba2830d0c2584a7af5c5920eccb195db61ce844a4f0696a3bf1e646d54054b  dpd_tile_ff.lib
    5a26d4f1158a4ecc0d38916bb8c1b0456826ecd9eaa45f2b5660b0031e632109  dpd_tile.v
    38d169504020d938426f35007a2086c587b362ee30ffc921cc744abfedecf929  dpd_top.spef
    2af7762c45de59465a9799f6b8d25facee6ffe4bb5233acf8ad21a7f10bf4ad7  dpd_tile.spef
    c1596e5164287733e14ce2ec768a4fcc5682dd93508030c369b5f76b53ab9b15  dpd_tile.func.sdc
    ef4e6a2351a64df9ef8f3fb63d328131afb158299db915a323312bcc3dd3b2b3  dpd_tile.shift.sdc
    b82cbb4f06ab74ee5e3b775ef4bc17765f9e92f3a2d53757372211649ec0d117  dpd_top.func.sdc
    7d135a1d7b0c38b254808a7a05d91dc5aeaa6cc8d8c24d2060f549e5c09f76de  dpd_top.shift.sdc

The tile's views and the top's abstract have the sums of release 1.2. ``make handoff`` also checked both abstracts for supply pins under obstructions.

Open in release 1.3
~~~~~~~~~~~~~~~~~~~

* ``signoff/pending`` holds four rows of the project's own targets, none of them a sign-off check: the synthesis cell aims of release 1.1 (tile 24,130 against 23,000, top 22,198 against 18,500), the top's hold cells against the release 1.1 aim (2,583 against 2,400), and the tiles' clock alignment (9.3 ps after the top's registers at SS and 2.1 ps after them at FF, against 5 ps).
* The weight banks and input buffers stay ungated. Their Liberty charges its clock energy on every edge, so they draw the same power over the stream as over the whole run.
* The capture memories lead the registers by 6.0 and 6.1 ps at FF instead of 50 ps, and their inputs hold 108 hold cells with the other memories'.
* Global routing ends with 843 overflowed gcells, most of them on M6 over the memories. Detailed routing leaves no violation.
* The SRAMs have typical-only timing and power views, read at every corner and derated by 10%. Timing through the memories, the models' minimum period, the power and the drop rest on them and are estimates.
* DRC of the top ran on the 284 of its 1,419 windows that sign-off samples for a die of its size.
* Six mutants survive (Surviving mutants in ``tb/README.rst``).

Release 1.2
-----------

Release 1.2 is commit ``4534794``. It carries the layouts of run ``release-5``, one ``make signoff`` from a clean clone of commit ``965a98d`` with an empty build folder (``runs/release-5.rst``), in which both levels ended SIGNOFF PASS, with the rows of ``signoff/pending`` accepted by sign-off's lock check, and every own check passed. It gates the clocks of the top's registers that hold in most cycles of the workload (commits ``5def2e3`` and ``6e8cfc7``), builds the top's clock tree round its gates, cuts every strap stack over the memories from M4 to M8, and opens both abstracts over their supply pins. Sign-off gives the top 80.166 mW at the workload against 86.206 mW in release 1.1, within the goal of 81.0 mW. Between ``965a98d`` and the release only documents, records and pictures have changed.

Two runs came before it. The candidate ``release-3`` of commit ``2726800`` signed off both levels but failed the own fanout and clock-slew checks (``runs/release-3.rst``), and ``release-4`` of commit ``9b9a321`` failed sign-off's ``equiv`` and ``rtl`` checks at the top on nine reset leaf registers clocked behind a gate, and was stopped (``runs/clock-slew-1.rst``).

Hand-off views of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in a second clean clone of ``965a98d`` wrote these files to ``build/handoff/`` and printed their sums. Its final DEF files equal those of the run, and its constraints read back within 1 ps at both levels. The top's GDS is written without time stamps, so its sum repeats in any build of the commit:

.. code-block:: text

    8beb23b48eae9ca48a58c23ea2985aa5402bbb49777f5d73cff6a6a643cb7cf6  dpd_top.gds
    f33ad98fdb9553dc020dd9490651795919ce81ffc2b19da86a79483e61ef7625  dpd_top.lef
    560319195ad7efde6938f76187a9e5882d8aa8c99d0260f1b4f37e81d7ef5ec9  dpd_top_ss.lib
    847af55ad81678114366b728d8edf3d61373ca34f3307ae839b87d085f86f2e3  dpd_top_ff.lib
    cb46671e2e0a8e4bdbd58e3a89ca6f19eae325f7e575306d70ee2f0b97da7344  dpd_top.v
    be430c7ebf523c869ae1016d87065a34dcd7220e353156d3c3f11963e41a52d0  dpd_tile.gds
    3d79e8283c22b73211ab5ea53661f83c21242694280f734b69705ffd65845372  dpd_tile.lef
    1a946129b58ccb24180c16b3adedccd2593673d794f00c3b79a5c012940089eb  dpd_tile_ss.lib
    36ba2830d0c2584a7af5c5920eccb195db61ce844a4f0696a3bf1e646d54054b  dpd_tile_ff.lib
    5a26d4f1158a4ecc0d38916bb8c1b0456826ecd9eaa45f2b5660b0031e632109  dpd_tile.v
    abde4ba82389a908881de9311d3fb0e0cb7109091d54e051326954ea94c64aa0  dpd_top.spef
    2af7762c45de59465a9799f6b8d25facee6ffe4bb5233acf8ad21a7f10bf4ad7  dpd_tile.spef
    c1596e5164287733e14ce2ec768a4fcc5682dd93508030c369b5f76b53ab9b15  dpd_tile.func.sdc
    ef4e6a2351a64df9ef8f3fb63d328131afb158299db915a323312bcc3dd3b2b3  dpd_tile.shift.sdc
    a9c305fe189187e289a6e5ecbbab5949db63f5150acb7421763bddc2369566c4  dpd_top.func.sdc
    fbe32a63d09733138211cf071feead5e49c663ec3f7c314dc70dfd307ace21ab  dpd_top.shift.sdc

The tile's views have the sums of release 1.1 but for ``dpd_tile.lef``, the hand-off abstract that leaves the tile's M6 straps open. The top's abstract has the sum of the candidate's. ``make handoff`` also checked both abstracts for supply pins under obstructions.

Open in release 1.2
~~~~~~~~~~~~~~~~~~~

* ``signoff/pending`` holds six rows of the project's own targets, none of them a sign-off check: the synthesis cell aims of release 1.1 (tile 24,130 against 23,000, top 22,198 against 18,500), the top's hold buffers (3,910 against the release 1.1 aim of 2,400 and the release 1.2 target of 2,595), the tiles' clock alignment (10.0 ps after the top's registers at SS and 2.6 ps after them at FF, against 5 ps), and the top's hold at FF (+6.9 ps in sign-off against the release 1.2 target of +8 ps, +10.2 ps in flat timing).
* The weight banks and input buffers stay ungated, although the whole workload run enables them in 6.1% and 5.3% of its cycles and their Liberty charges its clock energy on every edge (``runs/clock-gating-1.rst``).
* The capture memories lead the registers by 6.0 and 6.1 ps at FF instead of 50 ps, and their inputs hold 111 hold buffers with the other memories'.
* Global routing ends with 838 overflowed gcells (129 in release 1.1), most of them on M6 over the memories. Detailed routing leaves no violation.
* The SRAMs have typical-only timing and power views, read at every corner and derated by 10%. Timing through the memories, the models' minimum period and the drop rest on them and are estimates.
* DRC of the top ran on the 284 of its 1,419 windows that sign-off samples for a die of its size.
* Six mutants survive (Surviving mutants in ``tb/README.rst``). Five no port can show under Interface's rules, and the sixth, the reset term of a table word's gate, is caught by the top unit bench, since the bench is locked.

Release 1.1
-----------

Release 1.1 is commit ``d7079b3``. It has the smaller outline, the register polarity pass and the clock and hold changes, and carries the layouts of run ``release-2``, one ``make signoff`` from a clean clone of commit ``31935af`` with an empty build folder (``runs/release-2.rst``), in which both levels ended SIGNOFF PASS, with the three rows of ``signoff/pending`` accepted by sign-off's lock check, and every own check passed. Its final layouts equal those of runs ``tile-route-3`` and ``top-route-9`` of commit ``22cd755``.

Between ``31935af`` and the release only documents and records have changed. Run again at the release commit in the run's own build folder, ``make final-tile final-top`` found the content stamp of every stage equal to the run's and rebuilt nothing (``runs/release-2.rst``, Release).

Hand-off views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` in a second clean clone of ``31935af`` wrote these files to ``build/handoff/`` and printed their sums. One SPEF a level serves SS and FF, since the kit has one set of RC extraction rules:

.. code-block:: text

    493112509cb027ae5c50e47f86fd655280d064de44a38513063d10379d56fa13  dpd_top.gds
    eeb33306c9584c4e51e5b7bbf0b60b77bf8ddda9e2aada9138fce9c9337fad69  dpd_top.lef
    37048dbac80c7e7ff5bf01928d61d5984f6c7e5eaae17e5f69a945ad503f1f98  dpd_top_ss.lib
    06d231289476ae99de6f072c4365eaded10a230c8d13adc2c7d02c3a360cc60d  dpd_top_ff.lib
    bdcf2eb18343e2c4e679cdcb10be8c138d31070912315478e85ec65520ba47b1  dpd_top.v
    be430c7ebf523c869ae1016d87065a34dcd7220e353156d3c3f11963e41a52d0  dpd_tile.gds
    90f0688b0417fd05fb0bd9e8808fda91afad9f9600d2f6da77d13676bb5b4ad1  dpd_tile.lef
    1a946129b58ccb24180c16b3adedccd2593673d794f00c3b79a5c012940089eb  dpd_tile_ss.lib
    36ba2830d0c2584a7af5c5920eccb195db61ce844a4f0696a3bf1e646d54054b  dpd_tile_ff.lib
    5a26d4f1158a4ecc0d38916bb8c1b0456826ecd9eaa45f2b5660b0031e632109  dpd_tile.v
    6cb72a70e6c9c2f1da915dfde886d5efefdb78ceaf3872505cfbafa99b5201c3  dpd_top.spef
    2af7762c45de59465a9799f6b8d25facee6ffe4bb5233acf8ad21a7f10bf4ad7  dpd_tile.spef
    c1596e5164287733e14ce2ec768a4fcc5682dd93508030c369b5f76b53ab9b15  dpd_tile.func.sdc
    ef4e6a2351a64df9ef8f3fb63d328131afb158299db915a323312bcc3dd3b2b3  dpd_tile.shift.sdc
    62bb8be7fb427a465d4020c11c145e497c4b26da6640e329c6735493e88e42f1  dpd_top.func.sdc
    4b50279c3101553b0289a1997efedb236855299028037141c56ba3c83f8097e8  dpd_top.shift.sdc

The sum of ``dpd_top.gds`` holds for the file of that build only. Up to the release the top's GDS was written with the time of writing in the header of the library and of each of its 436 structures, so another build of the same commit gives the same layout under other dates and another sum; the GDS of release 1.0 has the same fault. Since the release the top's GDS is written without time stamps, as the tile's always was. After that change and the shared scan script, both levels were rebuilt in a used build folder and ``make handoff-views`` wrote the other 15 views with the sums above, byte for byte, and ``dpd_top.gds`` with the sum ``6988604f0c648c1546e78ebb0c420114fb593616edf04bfb44af90b5d503d7d5``, whose records differ from those of the hand-off file above only in those 437 dates.

Open in release 1.1
~~~~~~~~~~~~~~~~~~~

* ``signoff/pending`` holds three rows of the project's own, none of them a sign-off check: the synthesis cell aims (tile 24,130 against 23,000, top 21,450 against 18,500) and the top's hold buffers (2,595 against 2,400).
* The SRAMs have typical-only timing and power views, read at every corner and derated by 10%. Timing through the memories, the models' minimum period and the drop rest on them and are estimates.
* DRC of the top ran on the 284 of its 1,419 windows that sign-off samples for a die of its size.
* Five mutants survive that no port can show under Interface's rules (Surviving mutants in ``tb/README.rst``).
* The top's abstract obstructs M8, M9 and the pad layer over the whole L, so the chip's bumps must be placed by the feed points of the bump plan (Supply feed in the Integration notes). After the release the top's abstract leaves M9 and the pad layer open and the tile's hand-off abstract leaves its M6 straps open (Abstracts in the Integration notes).
* Over each memory only the middle stack of three on each strap has a cut between M5 and M6, and the lowest strap pair has no M8 above it (design review D10). The capture memories stay behind their clock gate, with 362 hold buffers at their inputs (D13).
* The tiles' registers are clocked about 11 ps before the top's own, and setup at SS at the top is +35.1 ps against +63.0 ps in release 1.0 (``runs/release-2.rst``, What did not improve).
* The scan flop swap scripts of the two levels (``flow/tile/scan.tcl``, ``flow/top/scan.tcl``) repeat each other. They are left as they are in the release, since any edit to them changes the content stamps of every layout stage after the floorplan. After the release they share ``flow/common/scan.tcl``, which builds the same final layouts.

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
