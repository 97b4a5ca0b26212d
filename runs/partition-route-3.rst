partition-route-3
=================

The third routed partition, on 8 threads, from synthesis to GDS and views.
It is the first run whose routed figures and timing views include the
routed wires.

Changes
-------

* Routed timing is read from a SPEF. The flow used to extract the routed
  wires without writing a SPEF and reading it back, and OpenSTA sees
  extracted wires only that way, so every routed figure of the earlier runs
  and the partition's timing views had pin capacitance alone (see the
  correction in ``partition-route-2.rst``). ``flow/detail_route.tcl`` and
  ``flow/views.tcl`` now write the SPEF and read it back, and the repair
  stage reads the SPEF that routing wrote.
* Global routing and the routed stages read the constraints after the
  parasitics, so that the port delays count from the register nearest the
  mean clock arrival on the same wires.
* Leaf clock buffers more than 10 um from the middle of their registers are
  moved there before legalization. In ``partition-route-2`` eight leaves of
  the load registers' gated branches lay 26 to 46 um away, in the wrong pin
  gap beside a north bank, and clocked those registers up to 111 ps after
  the mean. This run moved 34 leaves, and one lay more than 10 um away
  after legalization.
* Every cell is padded by one site on each side in placement, against the
  end-of-line violations on M2 between neighbouring cells.
* Global routing repairs hold with the tree's margin of 5 ps.
* The repair stage on the routed database is switched off (below).

Results
-------

==================================  ===================  ==================
figure                              partition-route-2    this run
==================================  ===================  ==================
placed setup WNS                    n/a                  +59.3 ps
register latency after the tree     n/a                  304.7 to 351.0 ps
(estimates)
hold buffers after the tree         1,772                2,480
global-route overflow               n/a                  0 (M3 at 54.8%)
hold repair at global route         59 endpoints         329 endpoints, 5
                                                         buffers, 1,017 s
setup WNS at global route           -45.4 ps             -66.7 ps
violations after pass 1, 2, 3       15,767, 3,274,       15,140, 3,017,
                                    2,860                2,529
detailed-route time                 3,384 s              2,565 s
setup WNS, routed, with SPEF        -77.8 ps             -72.7 ps
setup TNS, routed, with SPEF        -480.8 ps            -1,070.0 ps
hold WNS, routed, with SPEF         -20.8 ps             -10.2 ps
==================================  ===================  ==================

The figures of ``partition-route-2`` with a SPEF come from its routed
database, read again after this correction.

Hold after routing now misses at 23 endpoints only, the worst from
``scan_en`` into the register files (-10.2 ps at FF). The worst setup paths run from
the column-mode register of a tile port through two buffers with fanouts
of 82 and 64 into the register files' write masks::

    11   20.05  194.18  152.17  441.08 v g_tile[0].u_tile_port_b.column_mode$_DFFE_PP_/QN
     4   49.59  245.40   59.58  874.81 v place2207/Y (BUFx2_ASAP7_75t_L)
     1    0.59   91.23  236.48 1111.29 ^ _33728_/Y (NAND2x1_ASAP7_75t_L)
                                -72.66   slack (VIOLATED)

A BUFx2 drives 50 fF there once routed, which slew repair on the routed
wires would resize.

The router's violations fell by 11%. The padding did not remove the
end-of-line keep-outs on M2 (891 of 2,529), and the metal spacing on M3
(396) stays. The largest cluster, 226 violations in one 10 um square, now
lies in the north-west pin gap between the first two north banks, where
the load registers stand and their moved leaf buffers went. The rest are
spread over the band and near the west and east edges beside the ring
ports.

Repair on the routed database
-----------------------------

The repair stage ran once more with the SPEF. It found 23 hold endpoints,
inserted 22 hold buffers and 30 cells in all, and routed 321 nets again,
but the detailed router stopped again::

    Error: checkConnectivity break, net ring_prev_rd_data[73]

The stage had extracted the database in memory before editing it, which
drops the router's patches, so nets that it did not touch looked broken to
the router. The stage now reads routing's SPEF instead, but that version
has not run, so its repair is switched off (``eco_repair 0``) and the final
database is the routed one.

.. image:: partition_routed_3.png
   :width: 480

Open
----

* Detailed routing does not converge (2,529 violations after three passes).
* The write-mask paths need slew repair on the routed wires, and the
  repair stage must run through.
* Sign-off figures are in ``signoff-second.rst``.
