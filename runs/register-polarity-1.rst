Register polarity: inverters behind the QN-only flip-flops
=========================================================

Run ``register-polarity-1`` (commit ``45d9f02``) rebuilt the tile from synthesis to GDS with ``make final-tile``
and the top through placement with ``make place-top``, on the tile's final views of the same build.

Cause
-----

The kit's plain and scan flip-flops have only an inverted output. Synthesis keeps every register of the RTL
under its own name and polarity, so that the duplicated control registers and the reset tree reach the layout,
and it then puts an inverter behind many registers. In ``release-1`` 4,234 of the tile's 26,248 cells and 6,536
of the top's 23,741 were inverters. Letting synthesis choose the polarity was tried first, with these results
on the tile:

* With the register policy ``keep``, or with registers kept, or with ``dont_touch`` on every register, each
  register keeps its polarity whatever the polarity rule says.
* With the policy ``free``, 2,659 registers store the complement, but 1,195 duplicated registers are joined
  (lane copies such as ``select_high_q``, ``clear_q``, ``coarse_*_q`` and the window's ``copy_q``), SLVT
  rises to 28.5%, and the inverters move to the data pins (4,186 remain).
* The policy ``free`` with ``-block`` or a power-up rule keeps all registers and stores none inverted, also
  when the polarities of the free build are given as choices to follow.
* Mapping the polarity-assigned netlist anew as a source gave 24,715 cells, more than the pass alone.

Fix
---

``scripts/register_polarity.py`` runs in both synthesis rules on the mapped netlist. It collapses every chain
of inverters and then chooses, for each register and gate, the form that leaves the fewest signals needing an
inverter: a register may store the complement, a gate may take its inverting twin or its dual (``AO21`` and
``OA21`` with inverted inputs, ``AND2`` and ``NOR2``, a full adder or majority gate with all pins inverted), and
an XOR may absorb an inverted input. The forms come from the Liberty functions of the LVT cells that the kit
allows, so no barred cell is added. Each signal that still needs its complement gets one inverter. Registers
with more than 16 readers keep their polarity and their inverter tree (see Timing). At the top the reset
synchronizers and the ring node keep their registers and the nets at their pins, so the crossings keep their
structure.

A register that stores the complement is renamed ``name$not`` and its QN net takes the RTL name of the
register, which then carries the RTL value. The list of such registers is written to
``synth/inverted_registers.txt``, and ``synth/polarity.txt`` gives the cells by class before and after.

Results
-------

Cells at synthesis, by class. The top counts its own cells; the 20 macros (tiles and SRAMs) are left out.
The top's figures before are those of its mapped netlist on the tile views of this run.

============  ============  ============  ============  ============
Class         Tile before   Tile after    Top before    Top after
============  ============  ============  ============  ============
Inverters     4,234         2,116         6,397         4,143
Flip-flops    5,631         5,631         7,011         7,011
Buffers       2             2             1             1
Clock gates   98            98            1             1
Other logic   16,283        16,283        10,294        10,294
Total         26,248        24,130        23,704        21,450
SLVT share    22.3%         22.4%         2.0%          1.8%
============  ============  ============  ============  ============

1,456 tile registers and 2,507 top registers store the complement. Every register of the RTL is still in
both netlists. The aims of 23,000 cells for the tile and 18,500 for the top were missed. What limits the
pass is logic that reads a signal in both polarities: most of the inverters left feed the inputs of
``AO32x1``, ``OA331x1`` and ``OA332x1`` multiplexers (select and inverted select), which have no dual in the
kit outside the barred ``xp`` cells, and the inverted outputs of the full adders. In an earlier build of the pass
three seeds of its search ended within 28 cells of one another.

Timing
------

The first build let every register take the complement. The tile met setup by 218.2 ps, but the accumulate
stage lost 30 ps because a register that stores the complement drove the readers of its former inverter tree
(``clear_q[0]`` drove 19 loads), and ``make stage-balance`` failed::

    accumulate  640 registers, worst setup slack   218.3 ps at g_group[3].u_group.g_lane[3].u_lane.acc_q[39]$_DFF_P_/D
    shift       320 registers, worst setup slack   270.7 ps at g_group[0].u_group.g_lane[1].u_lane.limit_q$_DFF_P_/D
    MISS  spread 52.4 ps (at most 50 ps)

With the limit of 16 readers the tile has 80 cells more and the stages end 36.1 ps apart::

    accumulate  640 registers, worst setup slack   235.0 ps at g_group[0].u_group.g_lane[2].u_lane.acc_q[39]$not$_DFF_P_/D
    ok    spread 36.1 ps (at most 50 ps)

============================  ==============  ======================
Final tile                    release-1       register-polarity-1
============================  ==============  ======================
Setup slack at SS             235.9 ps        228.9 ps
Hold slack at FF              10.7 ps         10.1 ps
Cell area                     4,577.9 um2     4,506.8 um2
DRC                           0               0
============================  ==============  ======================

Checks
------

Equivalence is proved at both levels in the mode that lets registers pair freely: ``make equivalence-tile``
on the placed tile and ``make equivalence-top`` on the synthesized top, with the tiles and memories compared
at their pins. The synthesis stages that guide the proof end before the pass, so that guide no longer fits,
and the proof pairs each register with its RTL register by name or by behaviour, taking a stored complement
as a pair (tools/README.rst, Settings). The tile took 69 s and the top 23 s.

Sign-off's ``rtl`` and ``equiv`` checks pass on the final tile (5 of 5 items each, all by proof). With the
old names kept, ``rtl`` paired each register with the RTL by name and failed on 4,209 of 5,620 next states.
With ``$not`` on the instance alone it failed on 2,703 registers, 1,559 being left without a partner. With the
RTL name on the QN net it pairs them by their output nets.

Sign-off's ``gatesim``, ``size`` and ``structure`` checks pass on the tile. ``make scan-shift`` passes through
both chains of the final tile and all 5 chains of the placed top (52,055 flops), and ``make fanout`` passes at
both levels (at most 28 and 32 loads). ``make four-state`` passes; it simulates the top RTL, which the pass
does not change.

Not run: the top's layout past placement, so sign-off's ``rtl``, ``equiv`` and ``gatesim`` of the top, and
a whole ``make signoff``.
