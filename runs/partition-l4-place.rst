partition-l4-place
==================

The partition at ``LIST_SIZE`` 4, placed on the same floorplan after the
fixes of ``partition-l8-place``.

==============================  ===============  ===============
figure                          LIST_SIZE 8      LIST_SIZE 4
==============================  ===============  ===============
synthesized cells               39,156           25,237
placed cells                    40,924           25,845
design area                     7,533 um2        5,799 um2 (52%)
WNS at SS                       -152.0 ps        +0.5 ps
TNS at SS                       -462.3 ns        0
SLVT cells                      173 (0.4%)       5 (0.0%)
==============================  ===============  ===============

The worst path left runs from the ``rst_n`` port, which reaches the
synchronous reset logic of every register through buffers::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: phase_count[7]$_SDFFE_PP0P_
                            550.00  550.00 ^ input external delay
          5   28.90  165.32   53.77  605.07 ^ input3480/Y (BUFx2_ASAP7_75t_SL)
                                      0.49   slack (MET)

The partition's ``rst_n`` comes from a register in the top, so the 550 ps
budget is the project's own split of the hop. A register on the partition's
side of ``rst_n`` would give that tree a whole cycle and is the next change
if the clock tree eats the margin.

Not run: clock tree, routing, hold.
