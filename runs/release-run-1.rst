release-run-1
=============

``make signoff-stc_partition``, then ``make signoff-stc_slice``,
``make signoff-eco-stc_partition``, ``make signoff-eco-stc_slice``,
``make signoff-checks`` and ``make signoff-eco-checks``, from a clean clone
with an empty build directory, 8 threads a level and 4 for the ECO stage.
The clone started at commit 6722f11.

The partition, its views and the ECO partition were built and signed off
at 6722f11. The top's routed repair then stopped in the detailed router
(below), and the clone took commit 3bd4da9, which changes only the repair
branch of ``flow/eco_timing.tcl``. The partition does not take that branch
(``eco_repair 0``), so its databases were kept: their dates were set
after the pull so that make did not rebuild them, and the top was built
again from its routed database. Every other input is the same.

Partition
---------

The partition rebuilt bit for bit as ``partition-route-5`` (``final.v``
has the same checksum, 83d021ad), with the same router passes (18,996,
5,151, 4,255, 188, 2, 0) and the same 228 SLVT swaps::

    SIGNOFF PASS stc_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... power_mw=75.463 period_ns=0.8889 setup_slack_ns=0.00125 hold_slack_ns=0.001327 timed_endpoints=22018

The ECO partition rebuilt as ``partition-eco-6`` (44 cells added, 2 swept,
0 moved, 84 nets routed, router passes to 0 in 1,645 s)::

    SIGNOFF PASS stc_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    figures: ... power_mw=75.468 period_ns=0.8889 setup_slack_ns=0.001299 hold_slack_ns=0.001132 timed_endpoints=22034

Top
---

The top was the first built with the grid of commit f2fc91d (M6 pair
centred on the partitions' middle, M7 straps every 2.7 um), the 1.25 hold
derate on the partition views and the routed repair switched on. Global
route had no overflow, with setup +2.6 ps and hold +5.1 ps. Detailed
routing converged (6,416, 590, 277, 10, 6, 6, 0), and the routed database
had setup +9.3 ps and hold -14.0 ps. The routed repair resized 25 cells,
added 10 slew buffers and 186 hold buffers on 138 endpoints, and routed
the 435 changed nets incrementally. The router stopped in its second
pass::

    [ERROR DRT-1231] Pin u_counters.u_corrected_3.high_plus_one\[2\]$_SDFFE_PN0P_/SE does not have access point
    Error: eco_timing.tcl, 165 DRT-1231

The flop had not changed. Two new hold buffers (``hold4911`` and
``hold4915``) stood in the row below it after legalization. How the router
lost the pin's access there was not traced. The repair now also takes the wires off the nets
of every cell within 0.6 um of a new or resized cell in its own row and
the rows beside it (clock nets excepted), and routes every net again on
its guides if the router still stops. The second build took the first
path only::

    eco_timing: 1106 cells beside the changes
    eco_timing: 196 cells added in all, 1642 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco_timing: routed after 1136 s
    eco_timing: setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 0.9 ps (extracted)

The router passes were 3,583, 199, 118 and 0.

.. image:: slice_release.png
   :width: 600

Sign-off of the top
-------------------

The top passes every check but one pin's slew::

            fail slew/func/SS: 1 pins over; worst ring_wb_data_90_repeater_1/A 0.3262 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 45 s
            fail pending/*: nothing fails under the pending row stc_slice:slack: remove the row
    FAIL  ir           2 of 3 items passed, 337 s
            fail pending/*: nothing fails under the pending row stc_slice:ir: remove the row
    FAIL  record       14 of 16 items passed, 0 s
    SIGNOFF FAIL stc_slice (not signed off): 26 passed; failed: ir, slack, record; open: electrical

The failures of ``slack``, ``ir`` and ``record`` are the pending rows and
recorded figures of ``slice-route-5``, which this commit removes and
updates. Setup is +10.1 ps at SS and hold +3.8 ps, the drop is 0.83% on
VSS (at ``clkbuf_partition_1``) and 0.73% on VDD (at ``u_partition_0``,
with each partition's 75.46 mW drawn at its middle), port skew is 28.4 ps
and clock slew 32.9 ps. DRC, LVS, routing, equivalence, crossings, clocks
and mutants (29 of 30 and 17 of 20) pass.

The slew miss is one pin. The net from ``u_partition_0``'s
``ring_prev_wb_data[90]`` output at (2, 87) um to the first wrap repeater
at (106, 107) um carries 35.8 fF of wire, and the routed repair left it
unbuffered. The flow times the partition through its Liberty view, which
gives the output 252.6 ps for 37.5 fF (the same with the flow's and with
sign-off's SS parasitics), below the repair's target of 272 ps (the 15%
slew margin). Sign-off reads the partition's own driver and wires and
finds 326.2 ps at the repeater. The view understates this output's
transition by about 70 ps. The miss stays open in ``signoff/pending``.

The ECO top is the base top's database unchanged (the same checksum) with
the ECO partition's views and GDS. Its sign-off gives the same figures
and the same slew miss. Its ``frozen`` check cannot compare a layout with
itself::

    OPEN  frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself
    SIGNOFF FAIL stc_slice_eco (not signed off): 26 passed; failed: ir, slack; open: frozen, electrical, record

``make signoff-eco-checks`` now compares the two databases byte for byte
in its place. It passed here and failed when given the routed database
for the final one (``differ: byte 115644``).

Own checks
----------

===============================  =========================================
check                            result
===============================  =========================================
scan shift, partition            8 of 8 chains pass
scan shift, slice                9 of 9 chains pass
shift timing, partition          passes, hold +8.5 ps at SS, +1.8 ps at FF
shift timing, slice              passes, hold +21.8 ps at SS, +3.3 ps at FF
four-state power-up              passes
floorplan and SLVT share         pass at both levels
scan chain targets               partition passes, slice fails: chain 8
                                 starts on ``sync_first`` of the APB reset
                                 synchronizer
flat timing, func                SS setup -25.1 ps (25 endpoints, the worst
                                 from ``llr_data`` and ``hd_ready``), hold
                                 +19.5 ps; FF setup +197.5 ps, hold +1.0 ps
flat timing, shift               passes at SS and FF
===============================  =========================================

Every partition hop in flat timing meets setup and hold, the wrap links
included (+24.7 ps setup on the writeback wrap). The setup misses are on
the top's own input ports, which sign-off's top timing passes. The two
scripts' input references were not compared.

Results
-------

===============================  =====================  =====================
figure                           slice-route-5          release-run-1
===============================  =====================  =====================
top setup WNS, SS                +16.7 ps               +10.1 ps
top hold WNS                     -16.5 ps (SS)          +3.8 ps
top slew over 320 ps             23 pins, 436.1 ps      1 pin, 326.2 ps
top IR drop, VSS and VDD         3.33%, 3.21%           0.83%, 0.73%
top port skew                    36.5 ps                28.4 ps
top placed cells                 13,296                 13,784 (2,533 hold
                                                        buffers)
flat timing, SS setup and hold   -20.4 ps, -17.2 ps     -25.1 ps, +19.5 ps
flat timing, FF hold             -13.0 ps               +1.0 ps
shift timing, slice hold         -16.2 ps               +21.8 ps
sign-off, stc_partition          PASS                   PASS
sign-off, stc_partition_eco      (partition-eco-6)      PASS
sign-off, stc_slice              FAIL                   FAIL (one slew pin)
sign-off, stc_slice_eco          not finished           FAIL (same pin,
                                                        frozen not run)
===============================  =====================  =====================
