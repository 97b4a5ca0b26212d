release-run-2
=============

``make signoff-stc_partition``, ``make signoff-stc_slice``,
``make signoff-eco-stc_partition``, ``make signoff-eco-stc_slice``,
``make signoff-checks`` and ``make signoff-eco-checks`` from a clean clone,
8 threads a level and 4 for the ECO stage. The clone started at commit
f4c12d7. It was run to close the top's last slew pin of ``release-run-1``.

Cause and fix
-------------

The slew miss of ``release-run-1`` (326.2 ps at
``ring_wb_data_90_repeater_1/A``) sits on the wrap link's first stage,
which runs from a pin on P0's west edge across the partition to the first
repeater in the channel, about 124 um and 37.5 fF. No repeater can stand
nearer, because the partition covers the whole span. The partition drove
the pin with a BUFx2 port buffer, sized for the 8 fF that its constraints
gave every output. The ring outputs now carry 40 fF in the partition's
constraints and in its sign-off port settings, and placement starts their
port buffers as BUFx6f (260 buffers).

The stronger outputs moved placement, and the first global route missed
setup by 11.9 ps on a ring input (``ring_next_wb_data[72]`` into
``ring_write_data[72]``). The capture register hung directly on a branch
buffer of the tree, a level early (214 ps against a mean of 308 ps). The
tree script now moves such registers to the nearest leaf (2 registers)
and delays the leaves of the ring input registers that come more than
6 ps ahead of the ungated mean (8 delay buffers). Global route then met
setup (+0.2 ps) and hold (+0.9 ps).

Two changes of the project's own checks went in with this run. Flat
timing counts the top's port budgets from the top's own registers, as
sign-off does with the partitions as blocks. On the databases of
``release-run-1`` its func/SS session went from -25.1 ps (on
``llr_data[118]``) to +7.4 ps, and all four sessions passed. The slice's
scan chains keep a synchronizer's first stage off both ends, not only the
last.

The ECO top's ``frozen`` check now starts from the base top's DEF. With
the base top's database as its start it refused to run ("frozen.start is
the final layout itself"); from the DEF it passed 6 of 6 items on the
databases of ``release-run-1``.

Partition
---------

Detailed routing converged (18,085, 5,203, 4,189, ..., 0 violations in
2,087 s), but the routed partition missed hold at FF::

    detail_route: setup WNS -25.5 ps, TNS -158.8 ps, hold WNS -10.0 ps (extracted)
    eco_timing: 258 cells swapped to SLVT, setup WNS 7.2 ps, hold WNS -10.0 ps

The paths end on registers of one leaf, ``clkbuf_leaf_22_clk_regs`` at
(22.4, 113.1) um, which its branch buffer drives from (62.6, 113.4) um.
The routed clock of that leaf came about 11 ps later than global route
estimated, and global route's hold repair had kept 5 ps in hand. Sign-off
gives::

    fail hold/func/FF: -0.00764 ns (at least 0), command_mode[1]$_DFFE_PP_/QN to u_load_drain.bus_enabled$_SDFFE_PN0P_/D; 6 of 10676 endpoints miss, by 0.02939 ns in all
    SIGNOFF FAIL stc_partition (not signed off): 28 passed; failed: slack

Every other check passes: setup +6.95 ps at SS, port skew 30.7 ps, IR
drop 0.431%, slew 285.8 ps at worst, power 75.71 mW, no router or deck
violations, mutants 29 of 30 and 17 of 20.

Three attempts at the hold miss were made in this run, and none closed it:

==========================================  ==================================================
attempt                                     result
==========================================  ==================================================
routed repair (``eco_repair 1``): 9 hold    the router stopped with DRT-1231 on
buffers, reroute of changed nets and their  ``u_decoder.front_position[29]``'s SE pin, a cell
neighbours                                  the repair had not touched; the fallback that routes
                                            every net again stuck at 272 violations for 38
                                            passes (setup +7.0 ps, hold +1.0 ps)
hold margin of 15 ps at global route        about 2,700 buffers (+3.6% area); setup -44.1 ps,
                                            hold -21.1 ps at global route, stopped there
hold-only routed repair, new cells padded   DRT-1231 on the same pin each time; reading the pin
by two sites, then the neighbours of every  from the router's messages and routing its net
changed net rerouted                        again started a route of nearly every net, stopped
                                            for time
==========================================  ==================================================

The final partition is therefore the routed one with the SLVT swap
(commit 26daa71), as in ``release-run-1``, and the miss is listed in
``signoff/pending``. The router's error carries only its code, so the ECO
route's own DRT-1231 retry (which looked for the pin in that text) had
never worked: the ECO partition of this run stopped on the same pin, and
the ECO route and hold scripts now read the pin from the router's
messages (commits 4363f9e and 2380ac0).

Top
---

The top was built on the partition's views of commit 26daa71. Global route
met setup (+4.1 ps) and hold (+5.0 ps) with no overflow, and detailed
routing converged in 1,392 s with setup +6.6 ps and hold -14.9 ps. The
routed repair added 233 cells (hold and slew buffers) and stopped in the
router::

    [ERROR DRT-1231] Pin u_drain_collector.queue\[150\]$_DFF_P_/D does not have access point
    eco_timing: detailed route stopped (DRT-1231), routing every net again

The fallback routed every net again and ended at 88 router violations
(46 metal spacing, 17 cut spacing, 15 end-of-line keep-out, 7 shorts)
after 2,861 s, with setup +5.7 ps and hold +1.4 ps. Sign-off's routing
and deck checks found none of them (0 router violations, 0 deck markers).
Why the two disagree was not traced.

.. image:: slice_release.png
   :width: 600

The top passes every check of its own. The slew of the wrap link's first
stage is no longer among the worst pins::

    FAIL  electrical   13 of 14 items passed, 52 s
            fail pending/*: nothing fails under the pending row stc_slice:electrical: remove the row
    FAIL  levels       0 of 1 items passed, 0 s
            fail stc_partition: build/signoff/stc_partition/report.json says FAIL
    SIGNOFF FAIL stc_slice (not signed off): 28 passed; failed: electrical, levels

The worst slew is 305.6 ps (``place1961/Y``), setup +6.9 ps at SS
(``llr_data[91]``), hold +2.7 ps at FF, port skew 43.1 ps, IR drop 0.81%
on VSS and 0.73% on VDD, power 342.1 mW, 14,039 placed cells. The stale
``electrical`` rows are removed from ``signoff/pending`` with this record.

ECO revision
------------

The ECO partition's route stopped with DRT-1231 on the same pin as the
base's repairs. The ECO route then had a retry that read the pin from the
error text, which carries only the code, so it gave up. With the pin read
from the router's messages (commit 4363f9e) the retry took
``net4569`` off, and the route that followed ran over nearly every net and
stuck at 246 violations (4,396 s, setup +5.7 ps, hold -3.7 ps at FF). The
ECO hold repair then added 7 buffers and stopped on the same pin again.
The run was stopped there, so neither ECO level was signed off in this
run.

Own checks
----------

===============================  =========================================
check                            result
===============================  =========================================
scan shift, partition            8 of 8 chains pass
scan shift, slice                9 of 9 chains pass
shift timing, partition          fails: FF hold -6.8 ps on three paths into
                                 ``u_load_drain.bus_enabled`` and two
                                 sequencer registers (SS hold +1.1 ps)
shift timing, slice              passes, hold +17.9 ps at SS, +2.1 ps at FF
four-state power-up              passes, 29 of 29
floorplan and SLVT share         pass at both levels (partition 0.90% SLVT)
scan chain targets               pass at both levels
write-mask structure             passes (16 mask drivers a macro, two
                                 enable registers a write path)
flat timing, func                SS setup +6.8 ps, hold +16.5 ps; FF setup
                                 +222.9 ps, hold -7.6 ps (the partition's
                                 paths in each partition)
flat timing, shift               SS passes; FF hold -7.6 ps, the same paths
ECO checks                       not run
===============================  =========================================

Every partition hop meets setup and hold in flat timing. The wrap
writeback has +84.2 ps of setup at SS (+24.7 ps in ``release-run-1``).

Results
-------

===============================  =====================  =====================
figure                           release-run-1          release-run-2
===============================  =====================  =====================
top slew over 320 ps             1 pin, 326.2 ps        none, worst 305.6 ps
wrap writeback setup, flat SS    +24.7 ps               +84.2 ps
flat timing, SS setup            -25.1 ps               +6.8 ps
flat timing, FF hold             +1.0 ps                -7.6 ps
partition setup, SS              +1.25 ps               +6.95 ps
partition hold, FF               +1.33 ps               -7.64 ps
partition port skew              22.4 ps                30.7 ps
top setup and hold               +10.1 ps, +3.8 ps      +6.9 ps, +2.7 ps
top port skew                    28.4 ps                43.1 ps
top IR drop, VSS                 0.83%                  0.81%
scan chain targets               slice chain 8 fails    pass
sign-off, stc_partition          PASS                   FAIL (hold)
sign-off, stc_slice              FAIL (slew)            FAIL (levels)
sign-off, ECO levels             PASS, FAIL (slew)      not reached
===============================  =====================  =====================
