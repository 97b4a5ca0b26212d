signoff-second
==============

The whole ``signoff run`` of both levels with ``--record``, on the
databases of ``partition-route-3`` and ``slice-route-3``. ``runs/signoff.csv``
holds the recorded figures.

Partition
---------

``signoff run signoff/stc_partition.toml`` ended so::

    SIGNOFF FAIL stc_partition (not signed off): 18 passed; failed: gatesim,
    structure, clocks; open: routing, ir, drc, lvs, slack, electrical

Gatesim, structure and clocks failed only because their pending rows had
nothing left to hold, and the rows were taken out.

=================  ======  =====================================================
check              result  figure or first finding
=================  ======  =====================================================
bench, coverage    pass    15 of 15 items, 100% of lines and branches
mutants            pass    90% of mutants, 70% of control mutants
gatesim            pass    the bench on both netlists, with the assertions armed
                           after reset
equiv, rtl         pass    with ``scan_en`` at 0
structure          pass
placement, grid    pass    32,141 placed cells, 50.8% utilization
clocks             pass    port skew 22.9 ps (limit 44.4 ps), clock slew 51 ps,
                           latency 282 ps at SS
slack, hold        pass    +1.2 ps at FF, +13.6 ps at SS
slack, setup       open    -72.7 ps at SS, 29 endpoints, TNS 1.07 ns (write masks)
electrical         open    slew 559.9 ps on 33 pins at SS (limit 320 ps)
routing            open    2,303 router violations
drc                open    86 deck violations (M4 bends and spacing, V4)
lvs                open    134 shorts
power              pass    74.9 mW at TT on the workload, 65.6 mW of it in the
                           register files
ir                 open    1.079% on VSS, 0.911% on VDD (limit 0.5%)
sdc, constrained,  pass
exceptions,
crossings
=================  ======  =====================================================

Against ``signoff-first``, hold at FF went from -48.3 ps (661 endpoints) to
+1.2 ps, port skew from 72.2 to 22.9 ps, clock slew at TT from 82.7 to
51 ps, router violations from 4,217 to 2,303, deck violations from 365 to
86 and shorts from 292 to 134. Setup went from -38.0 to -72.7 ps and the
worst slew from 363.7 to 559.9 ps, both on the write-mask paths that the
routed repair stage would have resized.

Slice
-----

``signoff run signoff/stc_slice.toml`` timed the top with the views of the
routed partition, which now hold the partition's wires, and ended so::

    SIGNOFF FAIL stc_slice (not signed off): 20 passed; failed: grid, ir,
    clocks; open: routing, drc, lvs, slack, electrical, levels

=================  ======  =====================================================
check              result  figure or first finding
=================  ======  =====================================================
bench, coverage    pass    16 of 16 items, 100% of lines and branches
mutants            pass    96.7% of mutants, 90% of control mutants
gatesim            pass    24 of 24 items, with the assertions armed after reset
equiv, rtl,        pass
structure
placement          pass    14,165 top cells, 113,254 logic cells on all levels
grid               fail    the 780 wrap-link repeaters have no supply connection
ir                 error   their current cannot be counted, so no drop was
                           computed
clocks             fail    port skew 51.9 ps at SS (limit 44.4 ps), at the
                           ``llr_ram_write_data`` registers
slack, setup       open    -288.9 ps at SS on the wrap link (88 endpoints),
                           -96.2 ps at TT
slack, hold        open    -7.8 ps at FF between corrected-bit counters
                           (4 endpoints)
electrical         open    slew 624.1 ps on 228 pins at SS, at the wrap link's
                           repeaters
routing            open    288 router violations
drc                open    181 deck violations (M4 bends and spacing, M5, V4)
lvs                open    13 shorts
power              pass    339.1 mW
levels             open    the partition's run ended with SIGNOFF FAIL
goals              pass    296 cycles per block (at most 300)
crossings, sdc,    pass
constrained,
exceptions
=================  ======  =====================================================

The repeaters of the wrap link are placed and marked dont_touch in the
placement stage, and global_connect skips cells marked so::

    [WARNING ODB-0383] ring_rd_data_70_repeater_3 is marked do not touch and
    will be skipped in global connections.

Their supply pins stay on no net, which fails the grid check and stops the
drop analysis. ``flow/stc_slice/repeaters.tcl`` now connects them before
it marks them, but the top has not been built again with that change.

Against ``signoff-first``, the top's hold went from -37.2 ps (52
endpoints) to -7.8 ps (4 endpoints), router violations from 205 to 288
and deck violations from 478 to 181. The wrap link's setup went from
-251.3 to -288.9 ps, now with the partition's wires in its views.
