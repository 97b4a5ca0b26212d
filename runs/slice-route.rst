slice-route
===========

The slice top taken through placement, the clock tree, global and detailed
routing to GDS, on 8 threads. The four partitions are hard blocks. This run
used the partition's abstract and its timing views written from the
partition's clock-tree database (``cts.odb``, estimated parasitics), because
the routed partition was not ready when the top started. The abstract is the
same for the routed partition. Sign-off then timed the top with the views of
the routed partition, whose clock latency differs, and ``make`` rebuilds the
top on those views.

Clock tree
----------

The first tree, with the partitions on the tree builder's macro tree, failed
in hold repair::

    RSZ-0046 Found 1262 endpoints with hold violations.
      0 | ... | -185.427 | -128861.547 | llr_ram_write_data[123]$_DFF_P_/D
    RSZ-0060 Max buffer count reached.

The builder counted the partitions' internal latency (224 to 329 ps in the
view) and delayed the register tree by about 500 ps to match, but it put the
clock gates on the macro tree, so every gated register came 184 ps before
the ungated ones. The partition clock pins now come off the tree before it
is built, like the SRAMs', and are fed from the root by a buffer each.
Delay buffers are then added one at a time, in front of the top's own tree
or of the earliest partition, until every partition pin plus the view's
mean internal latency (276.9 ps) is within 15 ps of the top's mean register
latency.

==================================  ===============  ===============
figure                              first tree       this run
==================================  ===============  ===============
top register latency at SS          351 to 779 ps    506 to 584 ps
partition pins at SS                n/a              254 to 263 ps
delay buffers                       n/a              19
hold after repair                   -122.5 ps        +3.9 ps
setup WNS after repair              n/a              -49.3 ps
==================================  ===============  ===============

Global routing
--------------

The first global route overflowed M6, the only horizontal layer over the
partitions. The wrap link, the drain buses and the load bus all run east
to west there, and they turn north into the short arm at the inner corner::

    M6   661722   269914   40.79%   4 / 0 / 6209
    Total                  16.62%  11 / 6 / 10864

A column of gcells near x = 117 um lacked 85 horizontal tracks. The band
of rows above the partitions grew from 6.48 to 17.28 um, which adds M2 and
M4 tracks along the whole long arm, and M6 and M7 keep 0.1 of their tracks
in reserve instead of 0.3. The global route then ended with no overflow
(M6 at 24.9%). The die grows from 64,009 to 68,563 um2.

In the flow's own view of the constraints, ``scan_en`` had a ``clk`` arrival
that reached the ``pclk`` registers and the partitions through the APB
crossing's bound, which counts the top's 530 ps of clock latency against
it (-372 ps after the tree). Each clock's registers now take ``scan_en``
from that clock's arrival in the flow's view, and the sign-off modes are
unchanged.

After the global route the wrap link missed by 455 ps::

    u_partition_3/ring_next_rd_data[21] (stc_partition)    548.16   804.35
    wire7170/Y (BUFx24_ASAP7_75t_SL)                         63.69   868.04
    u_partition_0/ring_prev_rd_data[21] (stc_partition)    835.21  1703.26
    slack (VIOLATED)                                              -455.42

Most bits of the link reach P0 through one buffer and about 400 um of wire
with a slew of 2.5 ns. repair_design did not rebuffer these nets on the
global route's estimates, and the cause is open.

Detailed routing
----------------

The first detailed route, with no limit on its passes, still had 5,238
violations at the start of its second pass and was stopped, and the top now
stops after its third pass as the partition does. This run::

    [INFO DRT-0199]   Number of violations = 5238.
    [INFO DRT-0199]   Number of violations = 566.
    [INFO DRT-0199]   Number of violations = 371.
    detail_route: routed after 2371 s
    detail_route: setup WNS 122.9 ps, TNS 0.0 ps, hold WNS -46.3 ps (extracted)

Of the 371 violations, 164 are rechecks, 99 end-of-line keep-outs, 51 metal
spacing and 23 shorts, on M2 (156), M3 (129) and M4 (64). Most lie in the
band of rows above the partitions between x = 20 and 180 um, at y = 120 to
140 um, where the partitions' north pins meet the buses, and in the short
arm.

After extraction the wrap link met setup in the flow's report, so the miss
of 455 ps at global routing came from the global route's estimate of those
nets. Sign-off's figures are in ``signoff-first.rst``.

.. image:: slice_routed.png
   :width: 480

==============================  ===============
figure                          this run
==============================  ===============
top cells after routing         13,068
SLVT cells (top)                92 (0.70%)
cells in the whole slice        146,660
wirelength (top)                355,997 um
DRC violations (top)            371
setup WNS at SS (flow)          +122.9 ps
hold WNS (flow)                 -46.3 ps
die                             421.632 x 234.36 um, 68,563 um2
==============================  ===============

The project's own checks on this database passed: the final floorplan
(six-cornered outline, pins on their edges, ``hd_`` pins within 60.84 um of
the inner corner, partitions in ring order with channels of 9.504 um, SRAM
stacks), the SLVT share at the top and over the slice, and the nine scan
chains through the partitions.

Correction
----------

The flow's extracted figures above carry no wire parasitics, because the
flow extracted the wires without writing them to a SPEF and reading it
back (see the correction in ``partition-route-2.rst``). The partition's
timing views, which the top's runs and its sign-off read, were written
the same way. The sign-off figures in ``signoff-first.rst`` come from the
sign-off command's own extraction at each level, but the top's figures
there rest on those partition views.
