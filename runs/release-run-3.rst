release-run-3
=============

``make signoff-stc_partition``, ``make signoff-stc_slice``,
``make signoff-eco-stc_partition``, ``make signoff-eco-stc_slice`` and the
own checks from a clean clone, 8 threads a level and 4 for the ECO stage.
The clone started at commit d714445, and the partition's final stage ran at
commit b16ffd0. It was run to close the partition's hold miss of
``release-run-2`` on the routed database.

The top's routed repair ran at commit 83711da, and the clone ended at
7613706. Those later commits change ``flow/route_changes.tcl`` only behind
settings that the top alone sets, and ``flow/stc_slice/settings.tcl`` only
in those settings, so the partition's final stage and the top's stages
before its routed repair were not run again: their files were given back
the dates of the databases built from them. A build from the last commit
should take the same steps: this follows from the changes and was not run.

Cause and fix
-------------

The routed partition of ``release-run-2`` missed hold at FF by 7.64 ps on
the registers of one clock leaf, whose branch buffer drives it over 40 um.
Its routed clock comes about 11 ps later than global route estimates, so
the miss can only be seen and mended on the routed database. The routed
repair (``eco_repair``) had been switched off because its reroute never
finished: the detailed router stopped with DRT-1231 on the scan enable of
``u_decoder.front_position[29]``, a flop that the repair had not touched,
and the fallback that routed every net again stuck at 272 violations.

Taking off the wires of that pin's own net did not help, since the router
stopped on the same pin again. Taking off every net whose guides come
within 1 um of the cell (184 nets, clock nets kept) let it pass the pin on
the next attempt. The reroute then stuck at 73 violations, and 61 of them
were the doubled spacing of the tree's non-default rule, judged against the
rails at the clock buffers' own pins on M1 and M2, which the router had
accepted when it first routed those nets::

    violation type: Metal Spacing
        srcs: net:clknet_0_u_decoder.u_extrinsic_stage.result_gclk net:VSS
        bbox = (7.4700, 44.2530) - (7.5060, 44.2710) on Layer M1

The reroute therefore takes the non-default rules off the 54 tree nets
first (their wires stay as routed), and where violations remain it takes
off the wires of the nets that they name, widens their guides and routes
them again, at most twice. The three steps are one procedure,
``flow/route_changes.tcl``, which the ECO route and the ECO hold repair now
use as well (commits 2e1547e, d714445 and b16ffd0).

Partition
---------

Detailed routing converged to 0 violations in 2,052 s, as in
``release-run-2``. The routed repair then added 33 cells, and the reroute
ran four times::

    eco_timing: routed setup WNS -25.5 ps, hold WNS -10.0 ps
    eco_timing: 33 cells added in all, 66 nets to route again
    route: non-default rules taken off 54 nets
    route: detailed route stopped: DRT-1231
    route: wires of 184 nets around 1 cells taken off: {u_decoder.front_position\[29\]$_DFF_P_}
    route: routed in attempt 4, 12 nets with violations left
    eco_timing: 258 cells swapped to SLVT, setup WNS 7.2 ps, hold WNS 3.0 ps

The 12 violations left (8 shorts, 3 end-of-line keep-outs and a cut
spacing) lie on two new hold buffers' nets, one in the north-west pin gap
and one in the decoder band. Widening the guides did not move them: both
cleanup routes ended on the same 12 boxes. The written layout does not show
the first short: at (34.28, 99.7) um the DEF has M3 of ``net6255`` only,
and ``_00763_`` runs on M3 at that x only above 105.08 um. Sign-off's
routing, deck and LVS checks found no violation. The cause of the
difference was not traced. A second trial that also took off the 515
signal nets beside the 12 boxes was stopped in its first cleanup route to
free the cores for this run, so whether it reaches 0 is not known.

::

    PASS  slack        36 of 36 items passed, 124 s
    PASS  routing      5 of 5 items passed, 502 s
    SIGNOFF PASS stc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first sign-off failed only because the pending row of the hold miss
was now stale. With the row removed (commit a6d71f9) the partition passed.
A check added to the slice bench in this run (commit ca5da5d) held each
partition's output valids low from the second clk edge of its reset until
its first phase start. It caught one more partition control mutant
(``ring_next_rd_valid`` reset to 1), but sign-off then failed the
``design`` check::

    fail bench/inside: 24 places where the bench reaches inside the design: tb/stc_slice_checker.sv:46 dut.u_partition_0, ...

The check was withdrawn (commit 6fbcf9d), and both partition levels were
signed off once more on the bench as it was, with ``--record``::

    SIGNOFF PASS stc_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stc_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +7.22 ps at SS, hold +1.26 ps (SS, the worst corner for hold
now) and +3.7 ps at FF, port skew 32.2 ps, worst slew 285.8 ps, IR drop
0.431% (3.02 mV), power 75.71 mW, 31,519 placed cells with 283 in SLVT
(0.90%).

ECO revision
------------

The ECO stage added 42 cells and removed 2 (the two gates that the new
write-enable inputs replace), moved none, and routed in one attempt with
no violation left (980 s). Hold was met without buffers::

    eco: 42 cells added, 2 removed, 0 moved
    route: routed in attempt 1, 0 nets with violations left
    eco: slow setup WNS 6.9 ps, hold WNS 1.5 ps (extracted)
    eco: hold met, no buffers added

Sign-off proved all 4,762 registers, 329 outputs and 1,152 macro inputs
equal to the patched RTL's netlist, found no change to the outline, pins,
ports or clock tree, and counted 42 cells added and 0 moved against 200::

    goals cells_added pass 42 (at most 200)
    goals cells_moved pass 0 (at most 200)
    SIGNOFF PASS stc_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top
---

The top was built on the partition's views of commit b16ffd0 (the final
stage above). Global route met setup (+29.3 ps) and hold (+5.1 ps), and
detailed routing converged in 1,736 s with setup +33.2 ps and hold
-16.1 ps. The routed repair added 189 cells (hold and slew buffers), and
its reroute was run three times:

==========================================  ==================================================
reroute after the repair                    result
==========================================  ==================================================
rules off, wires kept, the 74 nets beside   DRT-1231 on ``u_drain_collector.skid[0][46]``
the stopped pin taken off (commit b16ffd0)  first; then 649 violations for 40 passes (467
                                            shorts, on M2, M4 and M6, most on the load bus
                                            and the partitions' pins); stopped
rules off, every net routed again after     649 violations again after 2,608 s; flow hold
the stop, no cleanup (commit d1faefa)       -10.5 ps; sign-off failed hold, port skew and
                                            slew (below)
rules kept, every net routed again after    DRT-1231 on the same pin; 675 violations after
                                            1,749 s; flow setup +28.0 ps, hold +1.0 ps
the stop, no cleanup (commit 83711da)
==========================================  ==================================================

The second reroute's sign-off::

    fail slew/func/SS: 1 pins over; worst place2047/A 0.3258 ns (at most 0.32)
    fail hold/func/FF: -0.013212 ns (at least 0), u_partition_1/drain_data[48] to drain_merged_data[48]$_DFF_P_/D; 24 of 7496 endpoints miss, by 0.1836 ns in all
    fail port_skew/func/SS/clk: 0.080796 ns (at most 0.044445), u_apb_core.access_address[7]$_DFFE_PP_/CLK at 0.5165, mean 0.4357; 7 of 489 port registers over
    SIGNOFF FAIL stc_slice (not signed off): 26 passed; failed: slack, clocks, electrical

Both reroutes without the tree's non-default rules ended on the same 649
violations, while the reroute of ``release-run-2``, with the rules, ended
at 88, and its top passed hold (+2.7 ps), port skew (43.1 ps) and slew
(305.6 ps). The tree's rules are therefore kept at the top, and the third
reroute is the one that ``release-run-2`` ran.

The third reroute ended far above the 88 of ``release-run-2`` as well, so
the rules are not what left the violations. Sign-off's routing, deck and
LVS checks found none in any of the three (0 shorts, 0 opens, 0 rule
violations), and the cause of the difference was not traced.

.. image:: slice_release.png
   :width: 600

The top fails two checks, on the same pins after the second and the third
reroute, so neither comes from the reroute::

    fail slew/func/SS: 1 pins over; worst place2047/A 0.3258 ns (at most 0.32)
    fail port_skew/func/SS/clk: 0.07851 ns (at most 0.044445), u_apb_core.access_address[7]$_DFFE_PP_/CLK at 0.489, mean 0.4105; 2 of 489 port registers over
    SIGNOFF FAIL stc_slice (not signed off): 27 passed; failed: clocks, electrical

``place2047`` is a BUFx3 at (272.1, 137.7) um in the band, the first
buffer on P3's ``drain_data[7]``. The partition drives its drain outputs
with port buffers sized for 8 fF, as it did the ring outputs before
``release-run-2``. ``access_address[7]`` hangs on
``clknet_leaf_54_clk_regs``, whose 12 registers (the APB address
registers, both reset synchronizers and the core reset register) spread
over 33 um around their leaf buffer, and its clock comes 78.5 ps after the
mean. Both passed in ``release-run-2`` (worst slew 305.6 ps, port skew
43.1 ps), whose top was built on the earlier partition's views, and both
were found too late in this run for an attempt.

Every other check passes: setup +27.75 ps at SS, hold +1.24 ps, IR drop
0.81% (5.66 mV), power 342.0 mW, 13,721 placed cells, ``levels`` (the
partition passes), mutants 29 of 30 and 17 of 20.

The ECO top is the base top with the ECO partition's views and GDS. Its
``frozen`` check found no change to the netlist, placement, tree, pins or
outline, and it fails the same two checks on the same pins::

    SIGNOFF FAIL stc_slice_eco (not signed off): 28 passed; failed: clocks, electrical

Release bars
------------

``signoff run --release`` was run on both partition levels, with an
``--out`` of their own::

    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)
    SIGNOFF FAIL stc_partition (not signed off): 28 passed; failed: mutants
    SIGNOFF PASS stc_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At a release only the design's own bench counts, and the slice bench alone
catches 13 of the partition's 20 control mutants. The tops were not run
with ``--release``, since they fail without it.

Own checks
----------

===============================  =========================================
check                            result
===============================  =========================================
scan shift, partition            8 of 8 chains pass
scan shift, slice                9 of 9 chains pass
shift timing, partition          passes, hold +1.1 ps at SS, +3.0 ps at FF
shift timing, slice              passes, hold +1.0 ps at FF
four-state power-up              passes, 29 of 29
floorplan and SLVT share         pass at both levels (partition 0.90% SLVT)
scan chain targets               pass at both levels
write-mask structure             passes
flat timing                      fails: FF hold -9.2 ps on 20 endpoints,
                                 P1's ``drain_data`` registers into the
                                 top's ``drain_merged_data``; SS setup
                                 +8.6 ps, SS hold +16.6 ps, every ring
                                 hop met
ECO partition skip bench         passes
ECO scan shift                   8 of 8 (partition), 9 of 9 (slice)
===============================  =========================================

Results
-------

===============================  =====================  =====================
figure                           release-run-2          release-run-3
===============================  =====================  =====================
partition setup, SS              +6.95 ps               +7.22 ps
partition hold, worst corner     -7.64 ps (FF)          +1.26 ps (SS)
partition port skew              30.7 ps                32.2 ps
partition placed cells           31,486                 31,519
ECO cells added, moved           not reached            42, 0
ECO equivalence                  not reached            6 of 6
top setup and hold               +6.9 ps, +2.7 ps       +27.8 ps, +1.2 ps
top worst slew                   305.6 ps               325.8 ps
top port skew                    43.1 ps                78.5 ps
top IR drop, VSS                 0.81%                  0.81%
sign-off, stc_partition          FAIL (hold)            PASS
sign-off, ECO partition          not reached            PASS
sign-off, stc_slice              FAIL (levels)          FAIL (slew, skew)
sign-off, ECO slice              not reached            FAIL (slew, skew)
===============================  =====================  =====================

Flat timing reads the drain paths from P1 about 10 ps worse at FF than
sign-off does on the partition's timing view (+1.24 ps at the top). The
difference was not traced.

``make handoff`` then built all four folders (both levels of both
revisions, 566 MB), after one fix: the ECO top's SPEF had no rule, because
the ECO top's build holds only a copy of the base top's database. It now
takes the base top's SPEF (commit 519743c). The views rest on the databases
above, so the slice's views carry its two misses, and every Liberty view
is marked as an estimate in its manifest, because the SRAM models are
typical only.

Not done in this run: an attempt at the top's slew and port skew, and the
second trial of the partition's cleanup route.

