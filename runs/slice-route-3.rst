slice-route-3
=============

The top on 8 threads, from synthesis to GDS, on the views of the routed
partition of ``partition-route-3``. These are the first partition views
with the partition's routed wires (written from a SPEF), and the first
routed figures of the top that include its own wires.

Changes
-------

* The flow's changes of ``partition-route-3`` (SPEF, constraints read on
  the parasitics).
* Every level of the top's tree is moved to the middle of its loads before
  legalization, deepest first. The builder spreads the tree over the L's
  bounding box, notch included, and in a probe on the earlier views some
  branches lay 40 to 65 um from their loads. This run moved 12 buffers.
  In that probe the register latency spread went from 499 to 607 ps to 508
  to 601 ps, and setup after the tree from -181.4 to -160.0 ps.

Results
-------

==================================  ===================  ==================
figure                              slice-route-2        this run
==================================  ===================  ==================
partition views                     early, estimated     routed, with SPEF
placed setup WNS                    +39.6 ps             +25.1 ps
register latency after the tree     499 to 607 ps        478.4 to 573.7 ps
(estimates)
hold buffers after the tree         2,962                2,829
setup WNS after the tree            -181.4 ps            -50.6 ps
setup WNS at global route           -307.5 ps            -380.7 ps
global-route overflow               0                    0
violations after pass 1, 2, 3       5,550, 565, 290      6,454, 628, 405
detailed-route time                 2,305 s              2,616 s
setup WNS, routed, with SPEF        n/a                  -288.9 ps
setup TNS, routed, with SPEF        n/a                  -11,994.1 ps
hold WNS, routed, with SPEF         n/a                  -9.5 ps
==================================  ===================  ==================

Wrap link
---------

Every worst path at global routing is on the wrap link, which runs from
``u_partition_0``'s west ring ports to ``u_partition_3``'s east ones (and
back) over the whole long arm::

     1   38.84  180.53  468.42  746.35 v u_partition_0/ring_prev_wb_data[95]
     1   43.49   41.07  253.47  999.82 v ring_wb_data_95_repeater_1/Y (BUFx6f_ASAP7_75t_L)
     1   38.52   51.39  293.02 1292.84 v ring_wb_data_95_repeater_2/Y (BUFx6f_ASAP7_75t_L)
     1   37.04   36.86  194.65 1487.48 v ring_wb_data_95_repeater_3/Y (BUFx6f_ASAP7_75t_L)
                403.50  134.01 1621.49 v u_partition_3/ring_next_wb_data[95]
                        144.30 1240.78   library setup time
                               -380.72   slack (VIOLATED)

The stages take 195 to 293 ps where the plan allows about 60 ps for 100 um
of M6. In the probe on the earlier views, the guides of one stage held
about 96 um of M2 and 112 um of M3 beside 39 um of M6: the global router
takes each stage from its repeater, which stands in a channel at the
height of the ring pins, up the channel on M3 to the band above the
partitions, along it, and down the next channel. M6 over the partitions
is 24% used and M7 2%. The receiving partition's input arc asks for the data 144 ps after its
clock pin. Its input logic (an input buffer, then an AO21 into the
writeback path) takes about 400 ps against 263 ps of internal clock
latency.

After detailed routing, with the top's wires read from a SPEF, the wrap
link misses setup by 288.9 ps (stages of 197 to 230 ps) and hold misses by
9.5 ps between two corrected-bit counters. The routed run of
``slice-route-2`` had no figure with wires. The router left 405
violations, most of them on M2 and M3 (end-of-line keep-outs, metal
spacing).

.. image:: slice_routed_3.png
   :width: 480

Open
----

* The wrap link: the repeaters must stand where the stages can run
  straight on M6 and M7, and the partition's writeback inputs carry
  about 400 ps of logic before their registers.
