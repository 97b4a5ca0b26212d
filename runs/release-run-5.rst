release-run-5
=============

``make signoff-stc_partition``, ``make signoff-stc_slice``,
``make signoff-eco-stc_partition``, ``make signoff-eco-stc_slice`` and the
own checks from a clean clone of commit 54dd7cc, 8 threads a level and 4
for the ECO stage. It was run to close the top's slew miss of
``release-run-4``. The clone was brought to 181bf02 before the top was
built (documents and ``signoff/pending`` only), and to 104a5fe and 49bfcd9
while the top was routed. Those two change the partition's bench (section
Partition bench): the benches, the partition's design files and sign-off
configurations, which no stage of the flow reads but synthesis's file list
in ``designs/stc_partition*.json``. Make dates those files as inputs of
synthesis, so their dates in the clone were set back to the clone's start,
and no stage was built again; the ECO tree's copy of the port bench was
refreshed from ``eco/apply.sh``'s output of 49bfcd9. Both partitions were
then signed off again on the same databases, and those are the sign-off
lines below.

Cause and fix
-------------

``release-run-4``'s top missed the slew limit at one wrap link repeater::

    fail slew/func/SS: 1 pins over; worst ring_wb_data_113_repeater_3/A 0.3379 ns (at most 0.32)

The stage that reaches it left repeater 2 in the P1/P2 channel, ran up the
channel on M3 to the north band, along the band on M2 and down the P2/P3
channel on M3: 103 um of M2 and 57 um of M3 instead of about 100 um of M6.
A script of this run's own (not in the repository) summed the guides of
every wrap stage in ``release-run-4``'s global route: 214 of the 1,040
stages had more than 20 um of M2 and M3, 155 of them among the 780 stages
that end at a repeater, up to 180 um. The global router counts 4.0 of M6's
8.9 tracks a GCell over a partition (``doc/specification.rst``, Top
routing), so the rows beside the repeaters, with about four wrap nets a
GCell row and an M6 supply strap every 5.4 um, overflowed in its model,
and its rip-up sent stages to the band, where M2 and M4 add capacity. The
wrap nets are kept out of repair, so the routed repair could not mend them,
and a trial of ``release-run-4`` that freed the worst five for it changed
none of them.

The global route stage now ends by replacing the guides of every wrap
stage with planned ones (commit 54dd7cc, ``flow/stc_slice/wrap_guides.tcl``):
a via stack at each end up to M6, an M6 trunk across the partition in a
GCell row with free tracks, M7 jogs where the trunk's row differs from an
end's, and an M5 jog of up to three rows where a strap covers an end's row.
The planner counts the real M6 and M7 tracks that the supply straps leave in
each GCell (9 M6 tracks in a row clear of the straps, 0 to 4 beside them)
less the other nets' guides, and lets the wrap guides take up to 90% of
them. A first version with a 75% share and trunks within 20 rows of the
repeater planned 955 stages and left 85 with the router's guides; a second,
which leaves an end along its own row before it jogs, left 141 at 75%,
because the rows beside the repeaters were full, and 26 at 90%.

Trial on release-run-4's top
----------------------------

The planner ran on ``release-run-4``'s global route of the top, and the
flow's detailed route, routed repair and sign-off followed in a separate
build directory with ``release-run-4``'s partition views:

==============================================  ==================  ==================
item                                            release-run-4       planned guides
==============================================  ==================  ==================
stages with more than 20 um of M2 and M3        214 of 1,040        7 of 1,040
stages planned                                  none                1,014 of 1,040
detailed route: violations at the end, time     0, 1,316 s          0, 1,436 s
routed repair's reroute                         attempt 1, 0 left   attempt 1, 0 left
worst slew at a wrap repeater's input           337.9 ps            144.6 ps
sign-off slew, worst pin                        337.9 ps (wrap)     306.6 ps (placement
                                                                    buffer ``place1836``)
sign-off setup at SS, hold at FF                +8.86, +3.18 ps     +3.60, +3.31 ps
port skew                                       18.5 ps             22.2 ps
IR drop, worst rail                             0.81%               0.82%
wire length                                     350,370 um          331,334 um
==============================================  ==================  ==================

The 7 stages that kept more than 20 um of M2 and M3 are first stages that
kept the router's guides (20 to 46 um). The stage delays of
``ring_wb_data[113]`` were 62 to 82 ps, and its path from P0 to P3 met
setup by 303.9 ps in the trial's routed report. That sign-off run passed
every group but ``levels`` and ``record``, which had no partition run of
their own in that directory, and ``electrical``, which failed only on the
stale pending row. The row was then removed.

Partition
---------

The partition's databases are the same as ``release-run-4``'s: every log
line of synthesis, placement, the clock tree, routing and the routed repair
came out the same at the same thread count (detailed route: setup -29.7 ps,
TNS -137.6 ps, hold +0.9 ps; the routed repair's reroute stopped once on
DRT-1231 and ended in attempt 4, as before). Sign-off, first at 181bf02 and
then with the partition bench of 49bfcd9::

    SIGNOFF PASS stc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +5.17 ps at SS, hold +2.79 ps at FF and +6.23 ps at SS, port skew
18.7 ps, worst slew 265.3 ps, IR drop 0.431% (3.02 mV), power 75.62 mW,
31,588 placed cells. Equivalence: 4,758 registers, 329 outputs and 1,152
macro inputs proved. With the combined bench, mutants 29 of 30 and 17 of 20,
lines 100%, branches 99.6%, and gate-level simulation passed every run on
the synthesized and the final netlist.

ECO revision
------------

::

    eco: 42 cells added, 2 removed, 0 moved
    eco: hold met, no buffers added

The first sign-off, with the bench of 104a5fe, failed gate-level
simulation (the port bench's ``scan_out`` check on the scan-inserted
netlist) and power (no clock at the idle port bench's partition in the
workload run), and so IR drop and the record; the fixes are in
``runs/mutants.rst``. With 49bfcd9::

    SIGNOFF PASS stc_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

4,762 registers, 329 outputs and 1,152 macro inputs proved equal to the
patched RTL's netlist; no change to the outline, pins, ports or clock tree;
42 added and 0 moved against 200. Setup +3.65 ps at SS, hold +0.50 ps at
FF, mutants 29 of 30 and 18 of 20.

Top
---

The top's synthesis, placement and clock tree came out as in
``release-run-4`` (145 delay buffers in front of early leaves, register
latency 458.9 to 521.8 ps). The global route then planned the wrap
stages::

    global_route: setup WNS 31.4 ps, TNS 0.0 ps, hold WNS 5.0 ps
    wrap_guides: 1014 of 1040 wrap stages given M6 and M7 guides, share 0.9 of the free tracks
    detail_route: setup WNS 4.2 ps, TNS 0.0 ps, hold WNS -17.4 ps (extracted)
    eco_timing: 306 cells added in all, 631 nets to route again
    route: routed in attempt 1, 0 nets with violations left
    eco_timing: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 2.5 ps (extracted)

Detailed routing took 1,315 s and ended with 0 violations (336, 5 and 0
after its last three passes). The routed repair's reroute took 1,214 s in
one attempt. These are the trial's figures on ``release-run-4``'s global
route, as the top's inputs were the same.

.. image:: slice_release_5.png
   :width: 600

The first sign-off (``make signoff-stc_slice``) passed every group but
``record``, since the wire length had moved beyond the recorded figure::

    fail wire_length_um: 3.3133e+05, recorded as 3.5037e+05 (within 7.01e+03)
    SIGNOFF FAIL stc_slice (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The run again with ``--record``, which refreshed ``runs/signoff.csv``::

    SIGNOFF PASS stc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==================================  ==================================
item                               release-run-4                       release-run-5
=================================  ==================================  ==================================
slew, worst pin at SS              337.9 ps, ``ring_wb_data_113_``     306.6 ps, ``place1836/Y`` (limit
                                   ``repeater_3/A`` (missed)           320 ps)
setup at SS                        +8.86 ps                            +3.60 ps (``llr_data[93]`` into
                                                                       its intake register)
hold at FF, at SS                  +3.18 ps, n/a                       +3.31 ps, +20.2 ps
port skew at SS (clk)              18.5 ps                             22.2 ps (limit 44.4 ps)
IR drop, VDD and VSS               0.81% (worst rail)                  0.73% and 0.82%
power at TT, workload              341.8 mW                            341.9 mW (each partition counted
                                                                       at the 75.62 mW of its own run)
placed top cells                   13,888                              13,920
wire length                        350,370 um                          331,334 um
router and deck violations         0, 0                                0, 0
=================================  ==================================  ==================================

Mutants 29 of 30 and 17 of 20, lines 100%, branches 99.8%, and the
``levels`` check read the partition's PASS.

The script that read the trial's repeater slews, run on this top's final
database and SPEF at SS, gave the same worst wrap repeater input, 144.6 ps
at ``ring_wb_data_54_repeater_1/A`` (``release-run-4``: 337.9 ps).

Own checks
----------

===============================  =========================================
check                            result
===============================  =========================================
scan shift simulation            8 of 8 chains (partition), 9 of 9 (slice)
shift timing (scan_en free)      passes at both levels: FF hold +3.9 ps
                                 (partition), +2.5 ps (slice); 0 scan
                                 registers whose SI has no timed path
four-state power-up              passes, 29 of 29
floorplan and SLVT share         pass at both levels (partition 0.65% SLVT)
scan chain targets               pass at both levels
write-mask structure             passes
flat timing                      FLAT PASS: func SS setup +3.6 ps, hold
                                 +15.5 ps; func FF hold +1.6 ps; shift
                                 passes; wrap link setup +240.6 ps
                                 (writeback) and +330.1 ps (read) at SS,
                                 was +67.1 and +242.4 ps
ECO partition skip bench         passes
ECO scan shift                   8 of 8 (partition), 9 of 9 (slice)
===============================  =========================================

The flow's router ends the partition's routed repair with 51 violations on
33 nets after attempt 4 (20 shorts, 21 end-of-line keep-outs, 4 metal
spacing, 3 end-of-line spacing, 2 cut spacing, 1 cut short), as in
``release-run-4``. Sign-off's routing check (0 rule violations, 0 shorts),
deck DRC (0) and LVS (0 shorts, 0 opens) find none of them. The first
short of the report, on M3 between ``_10538_`` and ``net6040`` at (25.668,
3.847) to (25.686, 4.019) um, has no wire of either net there in the final
DEF (``_10538_``'s M3 runs at x 25.461 um and ``net6040``'s at 24.237 um),
so the report may describe wires that the final database no longer holds.
The other 50 were not looked at. The README's list before this run said
that the router's count was 0 at both levels in ``release-run-4``, which
held for the top only.

ECO top
-------

The ECO top is the base top's database with the ECO partition's views and
GDS. Its first sign-off with ``--record``, which refreshed its rows of
``runs/signoff.csv``::

    SIGNOFF PASS stc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The netlist, placement, clock tree, pins, pin order and outline showed 0
changes from the base top. Setup +3.60 ps at SS, hold +3.31 ps at FF, port
skew 22.2 ps, worst slew 306.6 ps, IR drop 0.85% at the worst rail, power
341.91 mW (341.88 mW in the base revision, from the same workload).

Release
-------

Every level passed, so each was run again with ``--release``, each with
its own ``--out`` under ``build/signoff_release/``:

=========================  =================================================================================
configuration              ``signoff run --release``
=========================  =================================================================================
``stc_partition``          ``SIGNOFF PASS stc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
``stc_slice``              ``SIGNOFF PASS stc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
``stc_partition_eco``      ``SIGNOFF PASS stc_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
``stc_slice_eco``          ``SIGNOFF PASS stc_slice_eco: 31 passed; not applicable: antenna, rebuilt, faults``
=========================  =================================================================================

At a release the mutant bars count each level's own bench only. The
partition's combined bench caught 17 of 20 control mutants (18 of 20 in the
ECO revision), where the slice bench alone caught 13 in ``release-run-3``.

``make handoff`` then wrote the hand-off views of both levels and
revisions to ``build/handoff/`` (GDS, LEF, Liberty at the three corners,
netlist, SPEF and SDC by mode, a manifest and a README each). Release 1.0
is the commit that records this run in the README.
