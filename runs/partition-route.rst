partition-route
===============

The partition at ``LIST_SIZE`` 8 taken from synthesis through the clock tree,
global and detailed routing to GDS with ``make route gds views
LEVEL=stc_partition``, on 8 threads. It is the first routed partition.

Global routing
--------------

The first global route, on the placement of ``partition-l8-place-2``,
overflowed and did not converge::

    GRT-0101 Running extra iterations to remove overflow.
    total overflow 4,704, of which 3,716 in gcells with no capacity

The overflow sat over the two inner banks of each row. The placer had put
load registers and their clock gates in the pockets of the bank bands
between the two pairs and beside the outer banks. A wire leaves such a
pocket only upward, because the banks block M2 and M4 on both sides. The
floorplan now cuts the rows of the bank bands outside the pin gaps, so no
cell or tap stands there.

With those rows cut and layer adjustments of 0.4 on M2 to M5, the global
router still ran over 30 extra iterations at 25 s each without removing the
overflow, which now lay in the pin gaps. A probe with 0.2 on every layer
routed in 2 minutes with no overflow at 45% usage, so the flow uses 0.2.

==============================  ===============  ===============
figure                          before           this run
==============================  ===============  ===============
rows in the bank bands          whole width      pin gaps only
layer adjustment M2 to M5       0.4              0.2
overflow                        4,704            0
usage M2 / M3 / M4 / M5         n/a              49 / 54 / 44 / 31%
wirelength                      n/a              362,496 um
==============================  ===============  ===============

Clock tree and repair
---------------------

=================================  ==================
figure                             after the tree
=================================  ==================
placed cells                       28,453
clock buffers                      373
hold buffers                       4,300
setup WNS at SS                    +2.5 ps
hold WNS (both corners)            +3.6 ps
design area                        6,414 um2, 57%
=================================  ==================

The eight register files hang on buffers beside their nearest register
leaves. After the global route, setup was +3.2 ps (TNS 0) and hold -54.1 ps
on the global route's estimates, with 1,067 endpoints below 0, the worst at
the ``load_data`` input registers. Their repair legalizes and routes again
after every pass, and it had not ended after 85 minutes. The global route
stage therefore repairs setup alone, and hold stands as measured by
sign-off.

Detailed routing
----------------

The first detailed route ran with the router's default of up to 64 passes
and was stopped after 95 minutes, with 4,800 violations after its third pass
and 4,400 after its fourth. The flow now stops the router after its third
pass (``detail_route_end_iteration``), and this run ended so::

    [INFO DRT-0199]   Number of violations = 18455.
    [INFO DRT-0199]   Number of violations = 5084.
    [INFO DRT-0199]   Number of violations = 4438.
    detail_route: routed after 4108 s
    detail_route: setup WNS 87.6 ps, TNS 0.0 ps, hold WNS -34.0 ps (extracted)

==============================  ==========================================
violation                       count
==============================  ==========================================
end-of-line keep-out            2,116
metal spacing                   843
short                           666
end-of-line spacing             505
cut spacing and cut short       154
recheck                         154
by layer                        M2 2,169, M3 1,178, M4 884, vias 154,
                                M1 29, M5 24
==============================  ==========================================

The violations are spread over the decoder band between the bank rows
(x = 10 to 70 um, y = 30 to 90 um) and are not bunched in the pin gaps.
M2 and M3 were the fullest layers at global routing (49% and 54%), with
0.2 of their tracks in reserve, at 57% utilization after 4,300 hold buffers.
The next run must give the router more room: a larger outline or fewer hold
buffers at the ``load_`` inputs, whose hold budget of 0 ps is the source of
most of them.

The picture shows the routed partition, drawn by KLayout from its DEF.
Wires of the east ring pins run beyond the east edge of the outline, which
the sign-off routing check is expected to report. Their cause has not been
examined.

.. image:: partition_routed.png
   :width: 480

==============================  ===============
figure                          this run
==============================  ===============
cells after routing             33,398
SLVT cells                      27 (0.08%)
wirelength                      297,661 um
vias                            430,719
DRC violations                  4,438
setup WNS at SS (flow)          +87.6 ps
hold WNS (flow)                 -34.0 ps
==============================  ===============

The flow's extracted figures come from one extraction for both corners. The
sign-off figures are in ``signoff-first.rst``.

The project's own checks on this database passed: final floorplan
targets, SLVT share, the eight scan chains (559 and 560 registers, all on
``clk``), and the write-mask structure (16 mask drivers per register file,
two enable registers per write path).

Correction
----------

The flow's extracted figures above carry no wire parasitics, because the
flow extracted the wires without writing them to a SPEF and reading it
back (see the correction in ``partition-route-2.rst``). The partition's
timing views, which the top's runs and its sign-off read, were written
the same way. The sign-off figures in ``signoff-first.rst`` come from the
sign-off command's own extraction at each level, but the top's figures
there rest on those partition views.
