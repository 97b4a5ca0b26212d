slice-route-5
=============

The top from synthesis to GDS on the views of ``partition-route-5``, on 8
threads, run stage by stage outside make into its own folder while the
partition's sign-off ran, and then copied into ``build/stc_slice``. It took
the views written before the partition's SLVT swap; the stream-out and
sign-off use the partition's final views and GDS, whose abstract is the
same.

Changes
-------

* Repeaters. Two wrap nets share a channel row, so that the repeater rows
  span 25.4 to 42.9 um and 94.8 to 112.3 um above the south edge and stay
  clear of the strip below the partitions and the band above them.
* Global route. M6 keeps no reserve in the top's layer adjustments,
  because over a partition the router counts only 4.0 of its 8.9 tracks a
  GCell (specification, section Top routing).
* Clock tree. The partitions' feed buffers are legalized before they are
  balanced, so that legalization no longer moves them about 50 um after
  their delays were matched.
* The detailed router runs to convergence.
* The partition's ring inputs count hold from 45 ps and ask for less setup
  in their views, because their boundary registers have no hold buffers.

Results
-------

===================================  ====================  ====================
figure                               slice-grt-4           this run
===================================  ====================  ====================
placed setup WNS                     +41.3 ps              +10.9 ps
register latency after the tree      477.1 to 588.0 ps     454.0 to 538.7 ps
hold buffers after the tree          not recorded          2,033
setup WNS at global route            -168.8 ps             +1.4 ps
global-route overflow                0                     0 (M2 14.7%)
router violations by pass            not routed            6,260, 472, 220, 8,
                                                           3, 3, 0 (3,600 s)
setup WNS, routed, with SPEF         not routed            +16.2 ps
hold WNS, routed, with SPEF          not routed            -16.2 ps
===================================  ====================  ====================

The 2,033 hold buffers after the tree were not traced to their paths.

Sign-off
--------

``signoff run signoff/stc_slice.toml`` on this run's GDS, with the views of
``partition-route-5``::

    SIGNOFF FAIL stc_slice (not signed off): 20 passed; failed: grid,
    routing, drc, lvs, clocks, levels, record; open: ir, slack, electrical

Grid, routing, DRC, LVS, clocks and levels failed only because their
pending rows had nothing left to hold, and those rows were taken out.
``record`` failed because ``runs/signoff.csv`` held the figures of
``signoff-second``; it now holds this run's.

=====================  ========================  ========================
item                   signoff-second            this run
=====================  ========================  ========================
router violations      288                       0
deck DRC               181                       0 (64,971 stock markers)
LVS                    13 shorts                 pass
supply connection      780 repeaters unpowered   pass
setup, SS              -288.9 ps (wrap link)     +16.7 ps
setup, TT              -96.2 ps                  +155.0 ps
hold                   -7.8 ps at FF             -16.5 ps at SS, -11.7 ps
                                                 at FF (17 endpoints)
slew                   624.1 ps, 228 pins        436.1 ps, 23 pins
port skew              51.9 ps                   36.5 ps (limit 44.4)
clock slew, TT         not recorded              31.1 ps
IR drop (worst rail)   not run                   3.33% (VSS), 3.21% (VDD)
power, TT              339.1 mW                  341.0 mW
placed cells, top      14,165                    13,296
=====================  ========================  ========================

The hold misses all run from ``scan_in`` through the top's input buffer
into ``u_partition_0``'s scan inputs, whose view asks for 222.6 ps of hold
at SS. The slew misses are at 23 pins, the worst at ``place2013/Y``
(436.1 ps). A repair run on the routed top (``eco_repair`` on, in a copy of
the flow) added 139 cells and took the wires off 1,426 nets; it was stopped
before its detailed route ended, to give the ECO revision the machine, and
its result is not used.

The drop is worst in the middle of the partitions' height (22.5 mV on VDD
at ``u_partition_1``, 23.3 mV on VSS at ``u_partition_3``), against 3.0 mV
inside the partition alone. How it divides between the top's M6 and M7
straps and their joins to the partitions' M5 straps was not traced.

.. image:: slice_routed_5.png
   :width: 640
