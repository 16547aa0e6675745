Moretonbay-DPD
==============

Moretonbay-DPD is the neural-network predistortion array of an 8T8R radio transmitter, built as an ASAP7 hard macro at 1.0625 GHz from eight MAC tiles and a top. These documents describe it:

=============================================  ================================================================
Document                                       Contents
=============================================  ================================================================
`Specification <specification.rst>`_           the design, its targets, budgets, floorplan, power and test
`Interface <interface.rst>`_                   ports, timing, register map, ring packets and resets
`Microarchitecture <microarchitecture.rst>`_   modules of the top and the buses between them
`Design review <design_review.rst>`_           failing cases found in the plan and how the design covers them
`Integration notes <integration.rst>`_         hand-off views, pins, clocks, resets, power and scan for the chip
`Verification <verification.rst>`_             the testbench, the model and the project's own sign-off checks
`Releases <release.rst>`_                      each release by commit, the run it carries, its hand-off views and checksums
=============================================  ================================================================
