slice-route-2
=============

The second routed top, on 8 threads, built around the 133.38 um partition.
Its floorplan, placement and clock tree read the partition's early views,
written from the partition's global-route database with estimated
parasitics (``VIEW_DB=build/stc_partition/grt.odb``), because the routed
partition was not ready. ``make`` builds the top on the routed partition's
views, so this run is a preview and was not signed off.

Wrap link
---------

In the first routed top, repair and legalization left single repeaters far
from the wrap wires, and one wrap net had one BUFx24 and 500 um of wire
(setup -251.3 ps at SS in sign-off). ``flow/stc_slice/repeaters.tcl`` now
puts three BUFx6f on every wrap net before global placement, one in each
channel at the height of the net's pins, fixed and kept out of repair::

    repeaters: 260 wrap nets, 129 from u_partition_3 west and 131 from u_partition_0 east
    repeaters: channel u_partition_1/u_partition_2 at x 210.816 um, 260 buffers on 186 rows, at most 0.615 um from its spot
    repeaters: 780 BUFx6f_ASAP7_75t_L fixed, 1040 nets kept from repair

At global routing the wrap stages read 213 to 260 ps each and the wrap link
missed setup by 307.5 ps. After detailed routing, on the flow's extraction
and the early partition views, the worst wrap path (``u_partition_0`` to
``u_partition_3``) met setup at SS with 316.6 ps of slack, and the worst wrap
hold at FF was +45.8 ps (``report_checks -through`` the middle repeaters, on
``routed.odb``). The global route's estimate of these long M6 wires was far
above the extraction, as in the partition.

Results
-------

==================================  ===============  ===============
figure                              slice-route      this run
==================================  ===============  ===============
die, L                              68,563 um2       74,027 um2
bounding box                        421.6 x 234.4    421.6 x 247.3
setup WNS after placement           +2.7 ps          +39.6 ps
hold buffers after the tree         n/a              2,962
setup WNS at global route           n/a              -307.5 ps
violations after pass 1, 2, 3       5,238, 566, 371  5,550, 565, 290
detailed-route time                 2,371 s          2,305 s
setup WNS, extracted                +122.9 ps        +107.8 ps
hold WNS, extracted                 -46.3 ps         -53.3 ps
==================================  ===============  ===============

The worst hold paths run from ``scan_in`` ports into ``u_partition_0``
(-53.3 ps at FF). The repair stage on the routed database found no hold
buffer to remove on a setup path and had not ended when the session closed,
so no final database or GDS of this run exists.

.. image:: slice_routed_2.png
   :width: 480

Open
----

* The top's registers are clocked at 499 to 607 ps, to match the partitions'
  internal latency, and the hold repair put chains of up to 12 buffers on
  the ``llr_data`` inputs (setup -181.4 ps at SS after the tree, on the
  estimates).
* The run must be repeated on the routed partition's views.

Correction
----------

The figures marked extracted above, the wrap link's included, carry no wire
parasitics. The flow extracted the routed wires but never wrote them to a
SPEF and read it back, which is the only way OpenSTA sees them. The
partition's timing views were written the same way, so they too lack the
partition's wires. Both are fixed in ``partition-route-3.rst``.
