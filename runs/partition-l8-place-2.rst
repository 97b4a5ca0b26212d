partition-l8-place-2
====================

The partition with the reworked decoder, which shares one list datapath
between the two codewords of a pair and keeps only signs after the list
stage. This run is the placement of the continuous integration run on a
clean clone (``make ci``), on 8 threads.

==============================  ===============  ===============  ===============
figure                          l8-place         l4-place         this run
==============================  ===============  ===============  ===============
LIST_SIZE                       8                4                8
synthesized cells               39,156           25,237           28,117
of which the decoder            28,956           14,794           17,405
placed cells                    40,924           25,845           28,539
utilization of the core         52%              52%              53.6%
WNS at SS                       -152.0 ps        +0.5 ps          +5.4 ps
TNS at SS                       -462.3 ns        0                0
SLVT cells                      173              5                3
==============================  ===============  ===============  ===============

The decoder rework cut the decoder at ``LIST_SIZE`` 8 from 28,956 to 17,405
cells, so 8 came nearest the planned 27,000 cells per partition again, and
``LIST_SIZE`` was set back to 8. The worst paths start at the partition's
``rst_n`` port (``column_write_enable`` at +5.4 ps), which drives the
synchronous resets without a boundary register. The worst decoder path is
in the list stage (``metric_correction``, +35 ps).

The flow's own checks passed on this database: no unconstrained endpoint in
the flow and func modes, eight legal macros, every supply pin connected,
utilization 53.6% of 11,239 um2, 762 pins with the 520 ring pins on the west
and east edges, and 16 distinct mask drivers on each register file with two
enable registers on each write path. ``signoff run --early`` gave SIGNOFF
PARTIAL with lock, placement (taps), exceptions, constrained and sdc passed.

.. image:: partition_placed.png
   :width: 480

The picture is of an earlier placement of the same netlist (WNS -10.1 ps,
28,652 cells), drawn by KLayout from its DEF.

Not run: clock tree, routing, hold. Unconstrained endpoints are not judged
in shift mode, where no clock edge passes a clock gate whose SE is held at 1.
