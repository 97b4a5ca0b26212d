release-run-4
=============

``make signoff-stc_partition``, ``make signoff-stc_slice``,
``make signoff-eco-stc_partition``, ``make signoff-eco-stc_slice`` and the
own checks from a clean clone of commit de9c754, 8 threads a level and 4
for the ECO stage. The clone was brought to 0bf613b before the top was
built. That commit changes documents only. It was run to close the top's
slew and port skew misses of ``release-run-3``.

Cause and fix
-------------

``release-run-3``'s top missed the slew limit at the first buffer of P3's
``drain_data[7]`` (325.8 ps) and the port skew limit at the APB address
registers (78.5 ps against 44.4 ps).

The drain bus runs from each partition's drain pins along the band to the
short arm. From P3's pins the top's first repeater stood 122 um away
(28 fF), and the partition drove it with a BUFx2 sized for the 8 fF of the
constraints. Every drain pin of that run reached 230 to 326 ps. The drain
outputs now start with BUFx6f port buffers and are timed with 40 fF in the
partition's constraints and sign-off, as the ring outputs are (commit
e70a14e).

The APB address registers, both reset synchronizers and the core reset
register stand on the south edge beside their pins, on one leaf that hung
129 um below its branch buffer in the short arm. That wire made the branch
77 fF, and every leaf of the top spread over more than 100 ps after the tree
was built. Two steps now follow the tree builder at the top (commit
de9c754). A child more than 75 um from its branch buffer gets a buffer of
its own beside it. Then each register leaf more than 20 ps ahead of the
latest gets a BUFx4 in front, until none is. A script of this run's own
(not in the repository) read the clock arrival of the 491 port registers
that sign-off's audit listed in ``release-run-3``, at SS:

=============================================  ========================  ========================
database                                       spread around the mean    worst register
=============================================  ========================  ========================
``release-run-3`` after CTS (estimated)        62.4 ps                   ``access_address[7]``
the new steps on the same placement, CTS       20.8 ps                   ``access_address[7]``
``release-run-3`` final (routed SPEF)          61.9 ps                   ``access_address[7]``
the new steps, routed trial on the views of    15.7 ps                   ``u_load_engine.beat[7]``
``release-run-3``
=============================================  ========================  ========================

That script reads 16 ps less than sign-off on ``release-run-3``'s final
database, so it was used only to compare. The routed trial met setup
(+36.8 ps) and hold (+3.1 ps) after the routed repair, whose reroute ended
in one attempt with no violation. The same steps moved the drain bus
registers of the top from 66 ps after the partitions' registers to the
early side of the mean. At global route the worst hold into
``drain_merged_data`` from P1 went from +5.2 ps to +29.1 ps (FF, on
``release-run-3``'s views).

Partition
---------

::

    SIGNOFF PASS stc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +5.17 ps at SS, hold +2.79 ps at FF and +6.23 ps at SS, port
skew 18.7 ps, worst slew 265.3 ps, IR drop 0.431% (3.02 mV), power
75.62 mW, 31,588 placed cells with 205 in SLVT (0.65%). Mutants 29 of 30
and 17 of 20 with the partition port bench.

ECO revision
------------

::

    eco: 42 cells added, 2 removed, 0 moved
    eco: hold met, no buffers added
    SIGNOFF PASS stc_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Sign-off proved 4,762 registers, 329 outputs and 1,152 macro inputs equal to
the patched RTL's netlist, found no change to the outline, pins, ports or
clock tree, and counted 42 added and 0 moved against 200. Setup +3.65 ps,
hold +0.50 ps at FF.

Top
---

The tree steps split one leaf (the south-edge leaf) and put 145 delay
buffers in front of early leaves::

    cts: clkbuf_leaf_54_clk_regs taken off clkbuf_2_3_0_clk_regs onto clkbuf_split_0
    cts: 145 delay buffers in front of early leaves
    global_route: setup WNS 31.4 ps, TNS 0.0 ps, hold WNS 5.0 ps
    detail_route: setup WNS 8.8 ps, TNS 0.0 ps, hold WNS -15.9 ps (extracted)
    eco_timing: 274 cells added in all, 575 nets to route again
    route: routed in attempt 1, 0 nets with violations left
    eco_timing: setup WNS 8.9 ps, TNS 0.0 ps, hold WNS 2.5 ps (extracted)

Detailed routing took 1,316 s and the routed repair's reroute 1,318 s, in
one attempt and with no violation left, where ``release-run-3`` ended at
675.

.. image:: slice_release_4.png
   :width: 600

Sign-off with ``--record``, which refreshed ``runs/signoff.csv``::

    fail slew/func/SS: 1 pins over; worst ring_wb_data_113_repeater_3/A 0.3379 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row stc_slice:clocks: remove the row
    SIGNOFF FAIL stc_slice (not signed off): 27 passed; failed: clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ``clocks`` group failed only on its pending row, which was stale: port
skew passed (``0.018469 ns (at most 0.044445)``, 0 of 489 port registers
over). Setup is +8.86 ps at SS (``llr_data[93]`` into its intake register),
hold +3.18 ps at FF, IR drop 0.81%, power 341.8 mW, 13,888 placed cells,
mutants 29 of 30 and 17 of 20.

The port skew is 18.5 ps (was 78.5 ps) and the drain pins no longer lead
the slew list. One pin misses the slew limit::

    fail slew/func/SS: 1 pins over; worst ring_wb_data_113_repeater_3/A 0.3379 ns (at most 0.32)

It is the input of the wrap link's third repeater on ``ring_wb_data[113]``.
The stage from the second repeater (x = 210.5 um) to the third
(x = 317.3 um) crosses P2. In the routed layout it runs 103.4 um on M2 and
56.8 um on M3, up to the band and along it, where the other stages run on
M6 over the partition (``ring_wb_data_112``: 97.7 um of M6). Its neighbour
``ring_wb_data_114`` took the same way and reached 276.4 ps. The wrap
repeaters and their nets are kept from repair, so the routed repair could
not mend it. A trial that freed the five stages above 272 ps for the
routed repair changed none of them (274 cells added, as without it), and it
was stopped. The miss stays open.

The ECO top is the base top with the ECO partition's views and GDS. Its
first sign-off stopped in ``mutants`` when the simulator's script could
not be started::

    error run: the bench did not start: prlimit: failed to execute .../bench0/test=r1_column,revision=eco.sh: Text file busy

The second, with ``--record``, ran the mutants (29 of 30, 17 of 20) and
failed as the base top does::

    SIGNOFF FAIL stc_slice_eco (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: antenna, rebuilt, faults, record

With the pending rows brought up to date (commit 6c13bdf), both tops were
signed off once more, each with an ``--out`` of its own::

    SIGNOFF OPEN stc_slice (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN stc_slice_eco (not signed off): 30 passed; open: electrical; not applicable: antenna, rebuilt, faults

Everything but the one slew pin passes at both tops.

Own checks
----------

===============================  =========================================
check                            result
===============================  =========================================
scan shift, partition            8 of 8 chains pass
scan shift, slice                9 of 9 chains pass
shift timing, partition          passes, hold +11.4 ps at SS, +3.9 ps at FF
shift timing, slice              passes, hold +21.0 ps at SS, +2.5 ps at FF
four-state power-up              passes, 29 of 29
floorplan and SLVT share         pass at both levels (partition 0.65% SLVT)
scan chain targets               pass at both levels
write-mask structure             passes
flat timing                      FLAT PASS: func SS setup +8.9 ps, hold
                                 +15.5 ps; func FF hold +1.6 ps (inside
                                 the partitions' load path); shift passes;
                                 wrap link setup +67.1 ps (writeback) and
                                 +242.4 ps (read) at SS
ECO partition skip bench         passes
ECO scan shift                   8 of 8 (partition), 9 of 9 (slice)
===============================  =========================================

Flat timing passed for the first time. The drain paths from P1 that missed
hold by 9.2 ps in ``release-run-3`` no longer lead the list, since the top's
drain registers are now clocked on the early side of the mean.

Results
-------

===============================  =====================  =====================
figure                           release-run-3          release-run-4
===============================  =====================  =====================
partition setup, SS              +7.22 ps               +5.17 ps
partition hold, worst corner     +1.26 ps (SS)          +2.79 ps (FF)
partition port skew              32.2 ps                18.7 ps
partition placed cells           31,519                 31,588
ECO cells added, moved           42, 0                  42, 0
ECO equivalence                  6 of 6                 6 of 6
top setup and hold               +27.8 ps, +1.2 ps      +8.9 ps, +3.2 ps
top worst slew                   325.8 ps               337.9 ps (another pin)
top port skew                    78.5 ps                18.5 ps
top router violations, last      675                    0
top IR drop, VSS                 0.81%                  0.81%
flat timing                      FAIL (FF hold -9.2)    PASS (FF hold +1.6)
sign-off, stc_partition          PASS                   PASS
sign-off, ECO partition          PASS                   PASS
sign-off, stc_slice              FAIL (slew, skew)      OPEN (slew)
sign-off, ECO slice              FAIL (slew, skew)      OPEN (slew)
===============================  =====================  =====================

Not done in this run: ``make handoff`` (the hand-off target was last built
from ``release-run-3``), ``signoff run --release`` (the tops fail without
it, and the partition level's control bar is unchanged), and a fix of the
wrap stage's route.
